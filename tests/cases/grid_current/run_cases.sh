#!/usr/bin/env bash
# Grid current cases
set -u

out=${1:?usage: run_cases.sh OUTPUT_FOLDER}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
python=${PYTHON_EXE:-python3}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef
tech_lef=${GRID_TECH_LEF:-$platform/sg13g2_tech.lef}
pad_lef=${GRID_PAD_LEF:-$platform/bondpad_70x70.lef}

# write the grid and the tables
rm -rf "$out"
mkdir -p "$out"
"$python" "$here/generate.py" "$out" || { echo "grid cases: FAIL the generator did not run"; exit 1; }

# dump the grid's wires
echo "grid cases: dumping the supply wires of grid.def"
if ! GRID_DEF="$out/grid.def" GRID_WIRES="$out/supply_wires.txt" GRID_LEFS="$tech_lef $pad_lef" \
  openroad -no_splash -threads 4 -exit "$root/scripts/dump_supply_wires.tcl" > "$out/dump.log" 2>&1; then
  tail -n 20 "$out/dump.log"
  echo "grid cases: FAIL the dump did not run"
  exit 1
fi
grep '^supply dump' "$out/dump.log"

# run the check on each case
passed=0
failed=0
while read -r name expect; do
  "$python" "$root/scripts/check_grid_current.py" --wires "$out/supply_wires.txt" --ir "$out/$name" \
    --tech-lef "$tech_lef" --net VDD=1.08 --net VSS=0 --supply 1.08 --scale 1.25 --share 0.70 --drop-pct 2 \
    --report "$out/$name/report.json" --results "$out/$name/results" > "$out/$name.log" 2>&1
  status=$?
  verdict=$(grep -h '^GRID CHECK\|grid check: FAIL' "$out/$name.log" | head -n 3 | tr '\n' ' ')
  if [ "$status" -eq "$expect" ]; then
    echo "grid cases: PASS $name exited $status as expected: $verdict"
    passed=$((passed + 1))
  else
    echo "grid cases: FAIL $name exited $status, expected $expect: $verdict"
    tail -n 30 "$out/$name.log"
    failed=$((failed + 1))
  fi
done < "$out/expected.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
