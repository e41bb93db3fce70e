#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/unit_mbist"
cell_model="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
extra=("$@")   # plusargs added to every run

if [ ! -f "$cell_model" ]; then
  echo "FAIL: clock gate model $cell_model not found"
  exit 1
fi

mkdir -p "$out"
cd "$root"

# BUILD
verilator --binary --timing --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --Mdir "$out/obj" --top-module kmc_mbist_tb -o kmc_mbist_tb \
  "$cell_model" \
  sim/fakeram7_256x256.sv sim/fakeram7_2048x39.sv sim/fakeram_256x128.sv \
  rtl/kmc_clock_gate.sv \
  rtl/kmc_sram_256x256.sv rtl/kmc_sram_2048x39.sv rtl/kmc_sram_256x128.sv \
  rtl/kmc_mbist_collar.sv rtl/kmc_mbist_controller.sv rtl/kmc_mbist.sv \
  tests/unit/mbist/kmc_mbist_tb.sv >"$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/obj/kmc_mbist_tb" ]; then
  tail -20 "$out/build.log"
  echo "FAIL: build, see $out/build.log"
  exit 1
fi

# RUNS
runs=(
  "clean|"
  "level2_stuck1|+sram_fault=g_level[2]. +expect_id=14"
  "band11_stuck0_top|+sram_fault=g_band[11]. +sram_fault_addr=255 +sram_fault_bit=255 +sram_fault_value=0 +expect_id=11"
  "band0_stuck0|+sram_fault=g_band[0]. +sram_fault_addr=17 +sram_fault_bit=3 +sram_fault_value=0 +expect_id=0"
  "gridflow2_stuck1|+sram_fault=g_gridflow[2]. +sram_fault_addr=128 +sram_fault_bit=127 +expect_id=18"
  "level0_stuck0_top|+sram_fault=g_level[0]. +sram_fault_addr=2047 +sram_fault_bit=38 +sram_fault_value=0 +expect_id=12"
  "wtap_all|+sram_fault=g_wtap +sram_fault_addr=100 +sram_fault_bit=200 +expect_id=19"
  "every_macro|+sram_fault=u_collar +expect_id=0"
)

failed=0
for entry in "${runs[@]}"; do
  name=${entry%%|*}
  read -r -a plusargs <<<"${entry#*|}"
  log="$out/$name.log"
  timeout 120 "$out/obj/kmc_mbist_tb" "${plusargs[@]}" "${extra[@]}" >"$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -1)
  cycles=$(sed -n 's/^FIGURE mbist_cycles //p' "$log")
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    echo "PASS  $name  (${cycles:-?} cycles)"
  else
    echo "FAIL  $name  (exit $status, see $log)"
    grep -m 5 'ERROR\|BENCH FAIL' "$log"
    failed=1
  fi
done

exit $failed
