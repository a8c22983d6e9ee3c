#!/usr/bin/env bash
# Floorplan check on deliberately broken copies of a placed layout
set -euo pipefail

def=$1
work=$2
mkdir -p "$work"

# case name, item that must fail, sed edit of the DEF
cases=(
  "turned_sram|macros|s/\(u_core\.u_datapath\.u_align_a\.u_sram\.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( [0-9]* [0-9]* )\) N ;/\1 W ;/"
  "cell_in_keepout|keepout_cells|0,/^    - \([^ ]*\) sg13g2_nand2_1 + PLACED ( [0-9]* [0-9]* ) \([NSFEW]*\) ;/s//    - \1 sg13g2_nand2_1 + PLACED ( 1500000 1500000 ) \2 ;/"
  "pad_on_wrong_side|pad_sides|s/\bu_pad_a_data_0\b/u_pad_out_data_0x/g"
)

failed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name item edit <<< "$entry"
  echo "floorplan cases: $name, expecting $item to fail"
  sed -e "$edit" "$def" > "$work/$name.def"
  if cmp -s "$def" "$work/$name.def"; then
    echo "floorplan cases: FAIL $name: the edit changed nothing"
    failed=$((failed + 1))
    continue
  fi
  if CHECK_DEF="$work/$name.def" openroad -exit scripts/check_floorplan.tcl > "$work/$name.log" 2>&1; then
    echo "floorplan cases: FAIL $name: the check passed a broken layout"
    failed=$((failed + 1))
  elif grep -q "floorplan check: FAIL $item:" "$work/$name.log"; then
    echo "floorplan cases: ok $name: $(grep "floorplan check: FAIL $item:" "$work/$name.log" | head -1)"
  else
    echo "floorplan cases: FAIL $name: the check failed, but not on $item"
    tail -n 5 "$work/$name.log"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "FLOORPLAN CASES FAIL: $failed"
  exit 1
fi
echo "FLOORPLAN CASES PASS"
