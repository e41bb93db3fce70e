#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out="${XSIM_OUT:-build/xsim}"
rtl="${XSIM_RTL:-rtl}"
case_file="${XSIM_CASE:-tests/cases/smallest/input.hex}"
cell_model="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
cd "$root"

fail() {
  echo "$1"
  echo "XSIM FAIL"
  exit 1
}

for tool in yosys yosys-config iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "missing tool: $tool"
done
simlib="$(yosys-config --datdir)/simlib.v"
for file in "$cell_model" "$simlib" "$case_file" sim/fakeram7_256x256.sv sim/fakeram7_2048x39.sv sim/fakeram_256x128.sv; do
  [ -f "$file" ] || fail "missing file: $file"
done
rm -rf "$out"
mkdir -p "$out"

# ELABORATION
# Icarus 13 cannot elaborate the RTL itself (packed array parameters, element-wise
# assignments to arrays from generate loops), so the RTL is elaborated by read_slang and
# written back as flat Verilog with no optimization. Conditions become multiplexers, which
# pass an unknown select on as X where the RTL's if would take the else branch, so the
# check is no more optimistic than the RTL.
files=$(python3 -c "import json, sys; print(' '.join(f.replace('rtl/', sys.argv[1] + '/', 1) for f in json.load(open('design.json'))['files']))" "$rtl") \
  || fail "cannot read the file list from design.json"

# The macros and the clock gate are black boxes here and take their own models in Icarus.
{
  echo "module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);"
  echo "endmodule"
  for model in sim/fakeram7_256x256.sv sim/fakeram7_2048x39.sv sim/fakeram_256x128.sv; do
    awk '/^module /{keep = 1} keep {print} keep && /\);/{print "endmodule"; exit}' "$model"
  done
} > "$out/black_boxes.sv"

yosys -q -l "$out/elaborate.log" -p "read_slang --no-proc --ignore-assertions --empty-blackboxes --top kawarau_mc $files $out/black_boxes.sv; hierarchy -top kawarau_mc; write_verilog -noattr $out/kawarau_mc_elab.v" \
  >/dev/null 2>&1 || { tail -20 "$out/elaborate.log"; fail "elaboration failed, see $out/elaborate.log"; }
grep -q "^module kawarau_mc(" "$out/kawarau_mc_elab.v" || fail "no kawarau_mc module in $out/kawarau_mc_elab.v"

# BUILD
# The kit model supplies the clock gate, and Yosys's simulation library the cells that
# the elaborated netlist uses.
iverilog -g2012 -o "$out/xsim.vvp" -s kawarau_mc_xsim tests/xsim/kawarau_mc_xsim.sv "$out/kawarau_mc_elab.v" \
  sim/fakeram7_256x256.sv sim/fakeram7_2048x39.sv sim/fakeram_256x128.sv -l "$cell_model" -l "$simlib" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "build failed, see $out/build.log"; }

# RUN
timeout "${XSIM_TIMEOUT:-1200}" vvp -n "$out/xsim.vvp" +case="$case_file" ${XSIM_PLUSARGS:-} > "$out/xsim.log" 2>&1
status=$?
cat "$out/xsim.log"
[ $status -eq 0 ] || fail "vvp ended with status $status"
grep -qx "XSIM PASS" "$out/xsim.log" || exit 1
