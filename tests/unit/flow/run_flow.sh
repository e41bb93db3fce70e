#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/unit_flow"
mkdir -p "$out"
cd "$root"

cell_model="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -f "$cell_model" ]; then
  echo "FAIL: clock gate model $cell_model not found"
  exit 1
fi

python3 tests/unit/flow/gen_vectors.py "$out/vectors" "${FLOW_VECTORS:-400}" "${FLOW_SEED:-1}"
python3 tests/unit/flow/gen_cluster.py "$out/cluster" "${FLOW_SEED:-1}" ${FLOW_FRAMES:-80x32 120x48 80x32}
python3 tests/unit/flow/gen_cluster.py "$out/cluster_wrap" "${FLOW_SEED:-1}" 80x32 120x32 80x48 80x32 120x32 80x32

# FLOW_RTL names another copy of rtl/, for a trial change outside the tree
rtl=${FLOW_RTL:-rtl}
engines=${FLOW_ENGINES:-2}
package="$out/kmc_pkg_$engines.sv"
sed "s/localparam int ENGINES = [0-9]*;/localparam int ENGINES = $engines;/" "$rtl/kmc_pkg.sv" > "$package"

check() {
  grep -v '^- ' "$1" | tail -n 2
  if [ "$(grep -v '^- ' "$1" | tail -n 1)" != "UNIT PASS" ]; then
    status=1
  fi
}

benches=${*:-tb_flow_iteration tb_flow_solve tb_flow_hessian tb_flow_level tb_gridflow_arbiter tb_flow_cluster}
status=0
for bench in $benches; do
  build="$out/${bench}_$engines"
  rm -rf "$build"
  verilator --binary --timing --assert -j 2 --threads 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    $FLOW_VFLAGS --top-module "$bench" -Mdir "$build" -o "$bench" \
    "$package" "$rtl/kmc_flow_pkg.sv" $(sed -n "s@^// rtl: @@p" "tests/unit/flow/$bench.sv" | sed "s@rtl/@$rtl/@g") \
    "$rtl/kmc_clock_gate.sv" "$cell_model" "tests/unit/flow/$bench.sv" \
    > "$build.build.log" 2>&1 || { echo "$bench: build failed, see $build.build.log"; status=1; continue; }
  timeout 600 "$build/$bench" +vectors="$out/vectors" +vectors_cluster="$out/cluster" $FLOW_PLUSARGS \
    > "$build.log" 2>&1 || true
  check "$build.log"

  # The frame counters start just below 2^16, and every frame waits until
  # the one before has left, so each unit loads its frame at a known count.
  if [ "$bench" = tb_flow_cluster ]; then
    timeout 600 "$build/$bench" +vectors_cluster="$out/cluster_wrap" +frame_base=65532 +frame_gap=200 \
      $FLOW_PLUSARGS > "$build.wrap.log" 2>&1 || true
    check "$build.wrap.log"
  fi

  # Pauses in the band writes move the level rows against the early rejoin.
  # Some run must see a level row cancel the rejoin at the decision on the
  # rejoin point itself, or these runs have not tested that decision.
  if [ "$bench" = tb_flow_cluster ] && [ "$engines" -gt 1 ]; then
    seeds=${FLOW_PAUSE_SEEDS:-64}
    passed=0
    rm -f "$build".pause_*.log
    for seed in $(seq 1 "$seeds"); do
      log="$build.pause_$seed.log"
      timeout 600 "$build/$bench" +vectors_cluster="$out/cluster" +band_pause=4 +seed="$seed" \
        $FLOW_PLUSARGS > "$log" 2>&1 || true
      if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "UNIT PASS" ]; then
        passed=$((passed + 1))
      else
        echo "band pauses, seed $seed: $(grep -v '^- ' "$log" | tail -n 2 | head -n 1), see $log"
        grep '^cluster: rejoin' "$log"
        status=1
      fi
    done
    totals=$(sed -n 's/^cluster: rejoin cancelled at \([0-9]*\) decisions.* (\([0-9]*\) with the batch ready, \([0-9]*\) with a batch), \([0-9]*\) at phase 1, \([0-9]*\) at phase 2$/\1 \2 \3 \4 \5/p' \
      "$build".pause_*.log | awk '{ for (i = 1; i <= 5; i++) sum[i] += $i } END { printf "%d %d %d %d %d", sum[1], sum[2], sum[3], sum[4], sum[5] }')
    set -- $totals
    echo "band pauses: $passed of $seeds runs pass"
    echo "band pauses: rejoin cancelled at $1 decisions on the rejoin point ($2 with the batch ready, $3 with a batch), $4 at phase 1, $5 at phase 2"
    if [ "$1" -eq 0 ]; then
      echo "FAIL: no band-pause run cancelled a rejoin at the decision on its rejoin point"
      status=1
    fi
  fi
done
exit $status
