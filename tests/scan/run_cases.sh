#!/usr/bin/env bash
# Shift test on its own small cases
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
cases="$here/../cases/scan_small"
build="${1:-$here/../../build/scan/cases}"
passed=0
failed=0

# run one case, and compare its verdict and the line that must give it
check() {
  local name="$1" netlist="$2" chains="$3" expected="$4" reason="$5"
  shift 5
  echo "case $name: expecting $expected with a line like '$reason'"
  if python3 "$here/run_shift.py" --netlist "$cases/$netlist" --chains "$cases/$chains" \
      --build "$build/$name" "$@" > "$build/$name.log" 2>&1; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  grep -E '^(chains:|error:|chain [0-9]+ position)' "$build/$name.log" | head -n 8 | sed 's/^/  /'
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
}

mkdir -p "$build"
check good scan_small.v scan_small.json PASS '^chains: 16 passed, 0 failed'
check broken scan_small_broken.v scan_small.json FAIL '^chain 5 position 2: holds'
check stale scan_small.v scan_small_stale.json FAIL 'u_chain_2_old'
check fanout scan_small.v scan_small.json FAIL 'over the limit of 4' --fanout-limit 4
check late scan_small_late.v scan_small_late.json FAIL '^chain 3 position 3: holds'
check spare_chained scan_small.v scan_small.json FAIL 'spare flop inputs are not tied low' --spare 'u_chain_2_1'

# take chain 2 for spare flops, and list all, all but the last, or a flop of another chain as used
printf 'u_chain_2_%s sg13g2_sdfrbpq_1 register\n' 0 1 2 3 > "$build/used_all.txt"
head -n 3 "$build/used_all.txt" > "$build/used_part.txt"
{ cat "$build/used_all.txt"; echo 'u_chain_3_0 sg13g2_sdfrbpq_1 register'; } > "$build/used_other.txt"
check used_all scan_small.v scan_small.json PASS '^chains: 16 passed, 0 failed' \
  --spare 'u_chain_2_*' --used "$build/used_all.txt"
check used_part scan_small.v scan_small.json FAIL 'spare flops are in a chain, such as u_chain_2_3' \
  --spare 'u_chain_2_*' --used "$build/used_part.txt"
check used_other scan_small.v scan_small.json FAIL 'used spare u_chain_3_0 is not a spare cell' \
  --spare 'u_chain_2_*' --used "$build/used_other.txt"

echo "cases: $passed passed, $failed failed"
if [ "$failed" -eq 0 ]; then
  echo PASS
else
  echo FAIL
  exit 1
fi
