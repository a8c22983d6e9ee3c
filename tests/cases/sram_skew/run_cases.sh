#!/usr/bin/env bash
# SRAM clock skew cases
set -u

def=${1:?usage: run_cases.sh FINAL_DEF SLOW_SPEF OUTPUT_FOLDER}
spef=${2:?usage: run_cases.sh FINAL_DEF SLOW_SPEF OUTPUT_FOLDER}
out=${3:?usage: run_cases.sh FINAL_DEF SLOW_SPEF OUTPUT_FOLDER}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
: "${SKEW_LEFS:?give the LEF files as SKEW_LEFS}" "${SKEW_LIBS:?give the slow corner libraries as SKEW_LIBS}"

# write the cases from the final layout
for file in "$def" "$spef"; do
  test -s "$file" || { echo "sram skew cases: FAIL $file is missing"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"
python3 "$here/generate.py" "$def" "$spef" "$out" || { echo "sram skew cases: FAIL the generator did not run"; exit 1; }

# run the check on each case
passed=0
failed=0
while read -r name case_def case_spef macro fault; do
  log="$out/$name.log"
  echo "sram skew cases: running $name"
  SKEW_DEF="$case_def" SKEW_SPEF="$case_spef" SKEW_CORNER=slow_1p08V_125C SKEW_SDC="$root/constraints/tcc_func.sdc" \
    SKEW_MACROS=6 openroad -no_splash -threads "${SKEW_THREADS:-4}" -exit "$root/scripts/sram_clock_skew.tcl" \
    < /dev/null > "$log" 2>&1
  status=$?
  planted=$(grep -c "^sram skew: FAIL $macro .*$fault" "$log")
  others=$(grep -c "^u_.* PASS$" "$log")
  wrong=$(grep "^sram skew: FAIL u_" "$log" | grep -v -c "^sram skew: FAIL $macro ")
  if [ "$status" -ne 0 ] && [ "$planted" -ge 1 ] && [ "$others" -eq 5 ] && [ "$wrong" -eq 0 ]; then
    echo "sram skew cases: PASS $name exited $status, $macro failed and the other 5 passed"
    grep "^sram skew: FAIL $macro " "$log" | sed 's/^/  /'
    passed=$((passed + 1))
  else
    echo "sram skew cases: FAIL $name exited $status, $planted faults of $macro, $others other SRAMs passed, $wrong faults elsewhere"
    grep -v '^\[' "$log" | sed -n '/^sram skew: /,$p'
    failed=$((failed + 1))
  fi
done < "$out/cases.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq "$(wc -l < "$out/cases.txt")" ]
