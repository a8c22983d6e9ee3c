#!/usr/bin/env bash
# Planted RTL of release 1.3 against the bench
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 SOURCES BUILD"
  exit 2
fi
here="$(cd "$(dirname "$0")" && pwd)"
sources="$(cd "$1" && pwd)"
build="$(mkdir -p "$2" && cd "$2" && pwd)"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
threads=4
caught=0
missed=0

# build one copy of the sources at -O0, which is quick and slow to run
build_bench() {
  local tree="$1" obj="$2"
  local files
  files=$(sed "s|^rtl/|$tree/rtl/|" "$tree/rtl/files.f")
  verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    +define+FUNCTIONAL --top-module tcc_tb -Mdir "$obj" -o tcc_tb $files \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$tree/model/tcc_model_pkg.sv" "$tree/tb/tcc_tb_pkg.sv" "$tree/tb/tcc_port_driver.sv" \
    "$tree/tb/tcc_output_monitor.sv" "$tree/tb/tcc_ring_driver.sv" "$tree/tb/tcc_ring_monitor.sv" \
    "$tree/tb/tcc_ring_chip_model.sv" "$tree/tb/tcc_pin_assertions.sv" "$tree/tb/tcc_tb.sv" \
    > "$obj.log" 2>&1 \
    && make -j "$threads" -C "$obj" -f Vtcc_tb.mk OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 >> "$obj.log" 2>&1
}

# run one bench run, and give its verdict
run_bench() {
  local obj="$1" test="$2" log="$3"
  timeout 1800 "$obj/tcc_tb" +test="$test" +seed=1 +period_ns=8.3167 > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)" = "BENCH PASS" ] \
      && ! grep -q "BENCH FAIL" "$log"; then
    echo PASS
  else
    echo FAIL
  fi
}

# the sources as they are must pass the runs that the cases use
echo "cases: building the bench on $sources"
if ! build_bench "$sources" "$build/real"; then
  echo "cases: the bench does not build, log in $build/real.log"
  echo FAIL
  exit 1
fi
for test in $(grep -v '^#' "$here/cases.txt" | cut -f2 | tr ' ' '\n' | sort -u); do
  verdict=$(run_bench "$build/real" "$test" "$build/real_$test.log")
  echo "cases: unplanted $test: $verdict"
  if [ "$verdict" != PASS ]; then
    echo "cases: the unplanted sources fail $test, log in $build/real_$test.log"
    echo FAIL
    exit 1
  fi
done

# each planted copy must fail every run that it names
while IFS=$'\t' read -r name tests change; do
  case "$name" in "#"*|"") continue ;; esac
  tree="$build/$name"
  rm -rf "$tree"
  mkdir -p "$tree"
  cp -r "$sources/rtl" "$sources/model" "$sources/tb" "$tree/"
  if ! patch -s -p1 -d "$tree" < "$here/$name.patch"; then
    echo "case $name: the planted change does not apply"
    missed=$((missed + 1))
    continue
  fi
  if ! build_bench "$tree" "$tree/obj"; then
    echo "case $name: the bench does not build, log in $tree/obj.log"
    missed=$((missed + 1))
    continue
  fi
  for test in $tests; do
    verdict=$(run_bench "$tree/obj" "$test" "$tree/$test.log")
    line=$(grep -m1 "BENCH FAIL" "$tree/$test.log" | cut -c1-160)
    if [ "$verdict" = FAIL ]; then
      echo "case $name ($change): $test failed as it must: ${line:-no BENCH FAIL line}"
      caught=$((caught + 1))
    else
      echo "case $name ($change): $test passed, the bench misses it"
      missed=$((missed + 1))
    fi
  done
done < "$here/cases.txt"

echo "cases: $caught runs failed as planted, $missed missed"
if [ $missed -eq 0 ] && [ $caught -gt 0 ]; then
  echo PASS
else
  echo FAIL
  exit 1
fi
