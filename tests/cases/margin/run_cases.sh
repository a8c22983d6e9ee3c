#!/usr/bin/env bash
# Setup margin cases
set -u

out=${1:?usage: run_cases.sh OUTPUT_FOLDER SIGNOFF_RUN}
run=${2:?usage: run_cases.sh OUTPUT_FOLDER SIGNOFF_RUN}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
modes="func bist scan capture"
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"

# Build a run folder with the tiny session in every mode and corner
make_run() {
  for mode in $modes; do
    for corner in $corners; do
      mkdir -p "$out/$1/timing/$mode/$corner"
      cp "$here/session.tsv" "$out/$1/timing/$mode/$corner/sta.tsv"
    done
  done
}

rm -rf "$out"
mkdir -p "$out"
for name in good mangled_slack short_line missing_corner missing_mode no_end; do
  make_run $name
done

# Break one session or folder in each bad run
sed -i 's/\t0\.500000\t/\t0.5o0000\t/' "$out/mangled_slack/timing/bist/typ_1p20V_25C/sta.tsv"
sed -i '/\t0\.600000\t/s/\t[^\t]*$//' "$out/short_line/timing/func/fast_1p32V_m40C/sta.tsv"
rm -r "$out/missing_corner/timing/scan/fast_1p32V_m40C"
rm -r "$out/missing_mode/timing/capture"
sed -i '/^end$/d' "$out/no_end/timing/capture/slow_1p08V_125C/sta.tsv"

# Run the grouping on each case
passed=0
failed=0
while read -r name expect pattern; do
  python3 "$root/scripts/margin_groups.py" "$out/$name" --tsv "$out/$name/worst.tsv" > "$out/$name.log" 2>&1
  status=$?
  line=$(grep -E -m 1 "$pattern" "$out/$name.log")
  if [ "$status" -eq "$expect" ] && [ -n "$line" ]; then
    echo "margin cases: PASS $name exited $status as expected: $line"
    passed=$((passed + 1))
  else
    echo "margin cases: FAIL $name exited $status, expected $expect and a line matching '$pattern'"
    tail -n 5 "$out/$name.log"
    failed=$((failed + 1))
  fi
done <<'EOF'
good 0 ^margin: 72 endpoints under 0.832 ns in 6 groups$
mangled_slack 1 FAIL .*bist/typ_1p20V_25C/sta.tsv:[0-9]+: slack '0.5o0000' is not a number
short_line 1 FAIL .*func/fast_1p32V_m40C/sta.tsv:[0-9]+: slack line does not parse
missing_corner 1 FAIL .*scan/fast_1p32V_m40C/sta.tsv is missing
missing_mode 1 FAIL .*capture/slow_1p08V_125C/sta.tsv is missing
no_end 1 FAIL .*capture/slow_1p08V_125C/sta.tsv stops before its end line
EOF

# Check where the good case put its rows
while read -r slack group; do
  if grep -q -P "^func\tslow_1p08V_125C\t$group\t$slack\t" "$out/good/worst.tsv"; then
    echo "margin cases: PASS good case has its $slack ns row in $group"
    passed=$((passed + 1))
  else
    echo "margin cases: FAIL good case has no $slack ns row in $group"
    failed=$((failed + 1))
  fi
done <<'EOF'
0.700000 recovery
0.600000 crossings
0.500000 lane SRAM reads
0.300000 crossbar and group trees
0.400000 top-two and encoder
0.200000 other
EOF
if grep -q '^margin: other func slow_1p08V_125C 0.200 spare_c00_flop_1/Q to spare_c00_flop_0/D$' "$out/good.log"; then
  echo "margin cases: PASS good case prints its row outside the named groups"
  passed=$((passed + 1))
else
  echo "margin cases: FAIL good case does not print its row outside the named groups"
  failed=$((failed + 1))
fi

# Time a real worst path against a slack 10 ps away from the run's, which must
# fail. The caller gives the slow corner's MARGIN_LIBS, MARGIN_LEFS and MARGIN_DEF.
paths=$out/paths_shifted.tsv
python3 "$root/scripts/margin_groups.py" "$run" --margin 1000 --tsv "$out/paths_all.tsv" > "$out/paths_all.log" 2>&1 \
  || { echo "margin cases: FAIL the grouping of $run did not run"; tail -n 5 "$out/paths_all.log"; exit 1; }
awk -F'\t' 'NR == 1 { print; next }
  $1 == "func" && $2 == "slow_1p08V_125C" && !done { OFS = "\t"; $4 = sprintf("%.6f", $4 + 0.010); print; done = 1 }' \
  "$out/paths_all.tsv" > "$paths"
MARGIN_MODE=func MARGIN_CORNER=slow_1p08V_125C MARGIN_SPEF="$run/parasitics/slow_1p08V_125C.spef" \
  MARGIN_SDC="$root/constraints/tcc_func.sdc" MARGIN_PATHS="$paths" \
  openroad -no_splash -threads "${MARGIN_THREADS:-1}" -exit "$root/scripts/margin_paths.tcl" > "$out/paths_shifted.log" 2>&1
status=$?
line=$(grep -m 1 "^margin paths: FAIL .* in the sign-off run$" "$out/paths_shifted.log")
if [ "$status" -ne 0 ] && [ -n "$line" ]; then
  echo "margin cases: PASS paths_shifted exited $status as expected: $line"
  passed=$((passed + 1))
else
  echo "margin cases: FAIL paths_shifted exited $status, expected a slack disagreement"
  grep '^margin paths:' "$out/paths_shifted.log" | tail -n 5
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
