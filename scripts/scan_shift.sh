#!/usr/bin/env bash
set -euo pipefail

netlist=
chains=
work=build/scan
cut=
threads=3
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --cut) cut=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    *) echo "scan_shift: unknown argument $1" >&2; exit 2 ;;
  esac
done

root=$(cd "$(dirname "$0")/.." && pwd)
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
for file in "$netlist" "$chains" "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v"; do
  if [ ! -s "$file" ]; then
    echo "SCAN SHIFT FAIL: missing $file" >&2
    exit 1
  fi
done
mkdir -p "$work"

# CHAIN LENGTHS
# Counted from the order file that the stitch wrote. Every chain from 0 to 15 must appear.
plusargs=$(awk -F'\t' '
  NR == 1 { if ($1 != "chain" || $2 != "position" || $3 != "instance") bad = 1; next }
  NF != 3 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ { bad = 1; next }
  { count[$1]++ }
  END {
    if (bad) { print "unparsed line" > "/dev/stderr"; exit 1 }
    for (chain = 0; chain < 16; chain++) {
      if (!(chain in count)) { print "chain " chain " missing" > "/dev/stderr"; exit 1 }
      printf "+chain_length_%d=%d ", chain, count[chain]
    }
  }' "$chains") || { echo "SCAN SHIFT FAIL: bad chain order file $chains" >&2; exit 1; }

# NETLIST
# The models exist in the R flavour only. The L and SL cells share its function, so the
# netlist copy names the R cell in their place.
sed -E 's/^ ([A-Za-z0-9]+)_ASAP7_75t_(L|SL) / \1_ASAP7_75t_R /' "$netlist" > "$work/netlist.new.v"

# A cut link takes SI of one stage from a constant, to show that the bench catches it.
if [ -n "$cut" ]; then
  instance=$(awk -F'\t' -v chain="${cut%%:*}" -v position="${cut##*:}" \
    '$1 == chain && $2 == position { print $3 }' "$chains")
  if [ -z "$instance" ]; then
    echo "SCAN SHIFT FAIL: no stage $cut in $chains" >&2
    exit 1
  fi
  INSTANCE="$instance" perl -0pi -e '
    my $name = quotemeta($ENV{INSTANCE});
    s/(\s\\?$name\s*\(.*?\.SI\()[^)]*(\))/${1}1\x27b0$2/s or die "instance not found\n";
  ' "$work/netlist.new.v"
  echo "scan_shift: SI of $instance (chain ${cut%%:*}, position ${cut##*:}) tied low"
fi

# Verilator skips its own run when no source has changed, so an unchanged netlist keeps
# its old copy.
if cmp -s "$work/netlist.new.v" "$work/netlist.v"; then
  rm "$work/netlist.new.v"
else
  mv "$work/netlist.new.v" "$work/netlist.v"
fi

# CELL MODELS
# The models have no delays. Behind a clock buffer, a flop then takes the value that its
# neighbour has just clocked in, so the scan flops get 50 ps from clock to QN.
perl -pe '
  $scan = ($1 =~ /^SDF/) if /^module (\w+)/;
  s/^(\s*)buf \(QN, int_fwire_IQN\);/${1}assign #0.05 QN = int_fwire_IQN;/ if $scan;
' "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/seq.new.v"
if ! grep -q 'assign #0.05 QN' "$work/seq.new.v"; then
  echo "SCAN SHIFT FAIL: no scan flop model found in $models" >&2
  exit 1
fi
if cmp -s "$work/seq.new.v" "$work/seq.v"; then
  rm "$work/seq.new.v"
else
  mv "$work/seq.new.v" "$work/seq.v"
fi

# BUILD
sources=("$root/tests/scan/kmc_scan_shift_tb.sv" "$work/netlist.v" "$root"/sim/*.sv
  "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$work/seq.v")
# The model is compiled without optimisation. At the default -Os each of the large C++
# units took over four minutes, against about a minute for all of them at -O0.
timeout 3600 verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN --top-module kmc_scan_shift_tb --Mdir "$work/obj" -o kmc_scan_shift \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "${sources[@]}" > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  echo "SCAN SHIFT FAIL: build failed, see $work/build.log" >&2
  exit 1
}

# RUN
set +e
timeout 1800 "$work/obj/kmc_scan_shift" $plusargs +verilator+seed+1 | tee "$work/shift.log"
status=${PIPESTATUS[0]}
set -e
if [ "$status" -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$work/shift.log"; then
  echo "SCAN SHIFT FAIL: see $work/shift.log" >&2
  exit 1
fi
