#!/usr/bin/env bash
# Shift test on a netlist with used spare flops
set -uo pipefail

if [ $# -lt 3 ] || [ $# -gt 4 ]; then
  echo "usage: $0 NETLIST CHAINS BUILD [USED]"
  exit 2
fi
here="$(cd "$(dirname "$0")" && pwd)"
netlist="$1"
chains="$2"
build="$(mkdir -p "$3" && cd "$3" && pwd)"
used="${4:-}"
cases="$build/cases"
passed=0
failed=0

# plant the cases
rm -rf "$cases"
mkdir -p "$cases"
if ! python3 "$here/plant_used.py" --netlist "$netlist" --chains "$chains" --out "$cases" \
    ${used:+--used "$used"}; then
  echo "cases: the used spare netlists could not be planted"
  echo FAIL
  exit 1
fi

# run one case, and compare its verdict and the line that must give it
while IFS=$'\t' read -r name case_netlist case_chains case_used expected reason change; do
  echo "case $name ($change): expecting $expected with a line like '$reason'"
  options=()
  if [ "$case_used" != "-" ]; then
    options=(--used "$cases/$case_used")
  fi
  if python3 "$here/run_shift.py" --netlist "$cases/$case_netlist" --chains "$cases/$case_chains" \
      --spare 'spare_c*' --build "$build/$name" "${options[@]}" > "$build/$name.log" 2>&1; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  grep -E '^(chains:|error:|used spare|chain [0-9]+ position)' "$build/$name.log" | head -n 8 | sed 's/^/  /'
  if [ "$verdict" != "$expected" ]; then
    echo "case $name: $verdict, expected $expected (log in $build/$name.log)"
    failed=$((failed + 1))
  elif ! grep -qE "$reason" "$build/$name.log"; then
    echo "case $name: $verdict, but without '$reason' (log in $build/$name.log)"
    failed=$((failed + 1))
  else
    echo "case $name: $verdict as expected"
    passed=$((passed + 1))
  fi
done < "$cases/cases.txt"

echo "cases: $passed passed, $failed failed"
if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
  echo PASS
else
  echo FAIL
  exit 1
fi
