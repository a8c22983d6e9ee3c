#!/usr/bin/env bash
# Pinout check on copies of a layout with pads moved
set -euo pipefail

def=$1
work=$2
mkdir -p "$work"

# Shift a pad and its bond pad along the side by DX, DY (in DEF units)
move_pad() {
  awk -v pad="$1" -v dx="$2" -v dy="$3" '
    ($2 == pad || $2 == "IO_BOND_" pad) && $1 == "-" && $4 == "+" && $6 == "(" {
      $7 += dx; $8 += dy; $0 = "    " $0
    }
    { print }' "$def"
}

# Give two pads, and their bond pads, each other's places
swap_pads() {
  awk -v first="$1" -v second="$2" '
    function key(name) {
      if (name == first) return second
      if (name == second) return first
      if (name == "IO_BOND_" first) return "IO_BOND_" second
      if (name == "IO_BOND_" second) return "IO_BOND_" first
      return ""
    }
    NR == FNR {
      if ($1 == "-" && $4 == "+" && $6 == "(") { x[$2] = $7; y[$2] = $8 }
      next
    }
    $1 == "-" && $4 == "+" && $6 == "(" && key($2) != "" && (key($2) in x) {
      other = key($2); $7 = x[other]; $8 = y[other]; $0 = "    " $0
    }
    { print }' "$def" "$def"
}

# case name, item that must fail, edit
cases=(
  "moved_pad|centres|move_pad u_pad_b_clk 3000 0"
  "swapped_pads|order|swap_pads u_pad_a_data_0 u_pad_a_data_1"
)

failed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name item edit <<< "$entry"
  echo "pinout cases: $name ($edit), expecting $item to fail"
  $edit > "$work/$name.def"
  if cmp -s "$def" "$work/$name.def"; then
    echo "pinout cases: FAIL $name: the edit changed nothing"
    failed=$((failed + 1))
    continue
  fi
  if PINOUT_DEF="$work/$name.def" openroad -no_splash -threads 1 -exit scripts/check_pinout.tcl \
    > "$work/$name.log" 2>&1; then
    echo "pinout cases: FAIL $name: the check passed a moved pad"
    failed=$((failed + 1))
  elif grep -q "pinout check: FAIL $item:" "$work/$name.log"; then
    echo "pinout cases: ok $name: $(grep "pinout check: FAIL $item:" "$work/$name.log" | head -1)"
  else
    echo "pinout cases: FAIL $name: the check failed, but not on $item"
    tail -n 5 "$work/$name.log"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "PINOUT CASES FAIL: $failed"
  exit 1
fi
echo "PINOUT CASES PASS"
