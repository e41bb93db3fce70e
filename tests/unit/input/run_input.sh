#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/unit_input"
cell_model="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

if [ ! -f "$cell_model" ]; then
  echo "FAIL: clock gate model $cell_model not found"
  exit 1
fi

mkdir -p "$out"
cd "$root"

# KMC_RTL points the build at another copy of the RTL, for example a mutated one.
rtl="${KMC_RTL:-rtl}"

# TWO-ENGINE PACKAGE
# The band arbiter is built for two engines here whatever kmc_pkg sets, because only
# then can the clash run show the two-engine assertion fire. One engine is a subset.
mkdir -p "$out/pkg"
sed 's/localparam int ENGINES = [0-9];/localparam int ENGINES = 2;/' "$rtl/kmc_pkg.sv" >"$out/pkg/kmc_pkg.sv"
if ! grep -q 'localparam int ENGINES = 2;' "$out/pkg/kmc_pkg.sv"; then
  echo "FAIL: could not set ENGINES = 2 in a copy of $rtl/kmc_pkg.sv"
  exit 1
fi

# BUILD
verilator --binary --timing --timescale 1ns/1ps -j 2 --assert \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --Mdir "$out/obj" --top-module kmc_input_tb -o kmc_input_tb \
  "$cell_model" \
  sim/fakeram7_256x256.sv sim/fakeram7_2048x39.sv \
  "$out/pkg/kmc_pkg.sv" "$rtl/kmc_clock_gate.sv" "$rtl/kmc_sram_256x256.sv" "$rtl/kmc_sram_2048x39.sv" \
  "$rtl/kmc_control.sv" "$rtl/kmc_aligner.sv" "$rtl/kmc_band_arbiter.sv" "$rtl/kmc_pyramid.sv" \
  tests/unit/input/kmc_input_tb.sv >"$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/obj/kmc_input_tb" ]; then
  tail -20 "$out/build.log"
  echo "FAIL: build, see $out/build.log"
  exit 1
fi

# RUNS
# The clash and starve runs break the engine schedule on purpose, so each of
# them must fail with the message of its RTL assertion.
status=0
run() {
  local name=$1
  local expect=$2
  shift 2
  timeout 300 "$out/obj/kmc_input_tb" "$@" >"$out/$name.log" 2>&1
  if [ "$expect" = pass ]; then
    if [ "$(grep -E "BENCH (PASS|FAIL)" "$out/$name.log" | tail -1)" = "BENCH PASS" ] \
       && ! grep -qE "Assertion failed|ERROR|%Error" "$out/$name.log"; then
      echo "PASS: $name ($(grep FIGURE "$out/$name.log"))"
      return
    fi
  elif grep -q "$expect" "$out/$name.log"; then
    echo "PASS: $name failed as it must: $(grep -m1 "$expect" "$out/$name.log")"
    return
  fi
  echo "FAIL: $name, see $out/$name.log"
  status=1
}

run seed1 pass +seed=1
run seed2 pass +seed=2
run seed3 pass +seed=3
run between pass +seed=4 +between=1
run clash "two engines address band macro" +seed=1 +clash=1
run starve "aligner waited more than 6 cycles" +seed=1 +starve=1

exit $status
