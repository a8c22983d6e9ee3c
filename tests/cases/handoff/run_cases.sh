#!/usr/bin/env bash
# Hand-off Liberty cases
set -u

good=${1:?usage: run_cases.sh GOOD_LIBERTY OUTPUT_FOLDER}
out=${2:?usage: run_cases.sh GOOD_LIBERTY OUTPUT_FOLDER}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)

# write the cases from the good model
test -s "$good" || { echo "handoff cases: FAIL $good is missing"; exit 1; }
rm -rf "$out"
mkdir -p "$out"
python3 "$here/generate.py" "$good" "$out" || { echo "handoff cases: FAIL the generator did not run"; exit 1; }

# run the check on each case
passed=0
failed=0
while read -r name expect pattern; do
  HANDOFF_LIB="$out/$name.lib" sta -no_init -no_splash -threads 1 -exit "$root/scripts/check_handoff_liberty.tcl" \
    > "$out/$name.log" 2>&1
  status=$?
  line=$(grep -E -m 1 "$pattern" "$out/$name.log")
  if [ "$status" -eq "$expect" ] && [ -n "$line" ]; then
    echo "handoff cases: PASS $name exited $status as expected: $line"
    passed=$((passed + 1))
  else
    echo "handoff cases: FAIL $name exited $status, expected $expect and a line matching $pattern"
    grep '^handoff check: \(FAIL\|PASS\)' "$out/$name.log" | tail -n 10
    failed=$((failed + 1))
  fi
done < "$out/expected.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
