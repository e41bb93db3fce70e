#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
  echo "FAIL $1"
  echo "ENGINES FAIL"
  exit 1
}

# TOOLS AND FILES
for tool in verilator make python3 timeout; do
  command -v "$tool" >/dev/null || fail "missing tool: $tool"
done
rtl="${ENGINES_RTL:-rtl}"
[ -d "$rtl" ] || fail "missing RTL folder: $rtl"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cell_model="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
memory_models="sim/fakeram7_256x256.sv sim/fakeram7_2048x39.sv sim/fakeram_256x128.sv"
for file in design.json tb/kawarau_mc_tb.sv "$cell_model" $memory_models; do
  [ -f "$file" ] || fail "missing file: $file"
done

# RTL COPY
# The copy keeps the file order of design.json, with ENGINES set in its package.
engines="${ENGINES:-2}"
out="${ENGINES_OUT:-build/engines}"
rm -rf "$out"
mkdir -p "$out/rtl"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  || fail "cannot read the file list from design.json"
copies=""
for file in $files; do
  name=$(basename "$file")
  [ -f "$rtl/$name" ] || fail "missing file: $rtl/$name"
  cp "$rtl/$name" "$out/rtl/$name"
  copies="$copies $out/rtl/$name"
done

package="$out/rtl/kmc_pkg.sv"
[ "$(grep -c 'localparam int ENGINES = [0-9]*;' "$package")" -eq 1 ] \
  || fail "no single ENGINES line in $rtl/kmc_pkg.sv"
sed -i "s/localparam int ENGINES = [0-9]*;/localparam int ENGINES = $engines;/" "$package"
grep -q "localparam int ENGINES = $engines;" "$package" || fail "ENGINES not set to $engines in $package"

# BUILD
# The same Verilator options as the sign-off bench. The memories take the project's own
# models and the clock gate the kit's cell model.
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module kawarau_mc_tb -o bench \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  -I"$root/tb" -I"$out/rtl" $memory_models "$cell_model" $copies tb/kawarau_mc_tb.sv \
  > "$out/verilate.log" 2>&1 || { tail -20 "$out/verilate.log"; fail "verilator failed, see $out/verilate.log"; }
make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "C++ build failed, see $out/build.log"; }
[ -x "$out/obj/bench" ] || fail "no bench binary in $out/obj"

# RUNS
# A rate miss listed in signoff/pending under engines<N>_<test> is reported as open. Any other
# error fails, and so does a listed test that passes, since its row must then go.
pending=signoff/pending
[ -f "$pending" ] || fail "missing file: $pending"
status=0
listed=0
for test in ${ENGINES_TESTS:-rate narrow wide opposed}; do
  log="$out/$test.log"
  start=$SECONDS
  timeout "${ENGINES_TIMEOUT:-900}" "$out/obj/bench" +verilator+seed+1 +test="$test" +period_ns=1 \
    > "$log" 2>&1
  code=$?
  verdict=$(grep -v -e '^- ' -e '^$' "$log" | tail -n 1)
  case "$verdict" in
    "BENCH PASS"|"BENCH FAIL"*) ;;
    *) verdict="no verdict line" ;;
  esac
  [ $code -eq 124 ] && verdict="$verdict, timed out"
  grep -e '^FIGURE' -e '^frames .* and ' -e '^[a-z_]* at ENGINES = ' "$log" | sed "s/^/$test: /"
  echo "$test: $verdict ($((SECONDS - start)) s, ENGINES = $engines)"
  row=$(grep "^engines${engines}_${test} " "$pending")
  others=$(grep '^ERROR' "$log" | grep -v -c 'cycles per 1,000 pixels, more than')
  if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
    if [ -n "$row" ]; then
      echo "FAIL $test passes at ENGINES = $engines, but $pending still lists it"
      status=1
    fi
  elif [ -n "$row" ] && [ $code -eq 0 ] && [ "$verdict" = "BENCH FAIL (1 errors)" ] && [ "$others" -eq 0 ]; then
    echo "OPEN $test at ENGINES = $engines, listed in $pending"
    listed=1
  else
    grep '^ERROR' "$log" | head -5
    echo "FAIL $test at ENGINES = $engines, see $log"
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "ENGINES FAIL"
  exit 1
fi
if [ $listed -ne 0 ]; then
  echo "ENGINES OPEN"
  exit 0
fi
echo "ENGINES PASS"
