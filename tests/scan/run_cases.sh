#!/usr/bin/env bash
# Shift test on its own small cases
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
cases="$here/../cases/scan_small"
build="$here/../../build/scan/cases"
passed=0
failed=0

# run one case and compare its verdict
check() {
  local name="$1" netlist="$2" chains="$3" expected="$4"
  shift 4
  echo "case $name: expecting $expected"
  if python3 "$here/run_shift.py" --netlist "$cases/$netlist" --chains "$cases/$chains" \
      --build "$build/$name" "$@" > "$build/$name.log" 2>&1; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  grep -E '^(chains:|error:)' "$build/$name.log" | sed 's/^/  /'
  if [ "$verdict" = "$expected" ]; then
    echo "case $name: $verdict as expected"
    passed=$((passed + 1))
  else
    echo "case $name: $verdict, expected $expected (log in $build/$name.log)"
    failed=$((failed + 1))
  fi
}

mkdir -p "$build"
check good scan_small.v scan_small.json PASS
check broken scan_small_broken.v scan_small.json FAIL
check stale scan_small.v scan_small_stale.json FAIL
check fanout scan_small.v scan_small.json FAIL --fanout-limit 4

echo "cases: $passed passed, $failed failed"
if [ "$failed" -eq 0 ]; then
  echo PASS
else
  echo FAIL
  exit 1
fi
