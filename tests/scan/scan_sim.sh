#!/bin/bash
set -u

level=${LEVEL:-engine}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
here=$(cd "$(dirname "$0")" && pwd)
out=build/scan/$level
cells=$platform/verilog/stdcell

case $level in
  engine)
    design=${SCAN_DB:-build/engine/place.odb}
    top=ldpc_engine
    chains=7
    ;;
  top)
    design=${SCAN_DB:-build/top/place.odb}
    engine_design=${ENGINE_DB:-build/engine/place.odb}
    top=ldpc_decoder
    chains=28
    ;;
  *)
    echo "FAIL: LEVEL must be engine or top, not $level"
    exit 1
    ;;
esac

fail() {
  echo "SCAN SIM FAIL: $1"
  exit 1
}

rm -rf "$out"
mkdir -p "$out"

# NETLISTS AND CHAIN TRACES
trace() {
  local database=$1 directory=$2
  [ -f "$database" ] || fail "$database not found"
  mkdir -p "$directory"
  SCAN_DB=$database SCAN_OUT_DIR=$directory openroad -no_init -exit "$here/trace_chains.tcl" \
    > "$directory/trace.log" 2>&1 || { tail -5 "$directory/trace.log"; fail "chain trace of $database"; }
}

echo "design $design"
trace "$design" "$out"
netlists="$out/$top.v"
engine_args=()
if [ "$level" = top ]; then
  echo "engine $engine_design"
  trace "$engine_design" "$out/engine"
  netlists="$netlists $out/engine/ldpc_engine.v"
  engine_args=(--engine-trace "$out/engine/chains.txt")
fi

# A netlist given in SCAN_NETLIST replaces the level's own in simulation and
# is held to the chains traced in the database.
if [ -n "${SCAN_NETLIST:-}" ]; then
  [ -f "$SCAN_NETLIST" ] || fail "$SCAN_NETLIST not found"
  echo "netlist $SCAN_NETLIST"
  cp "$SCAN_NETLIST" "$out/$top.v"
fi

simulated=()
for netlist in $netlists; do
  python3 "$here/prepare_netlist.py" "$netlist" "${netlist%.v}_sim.v" || fail "netlist preparation of $netlist"
  simulated+=("${netlist%.v}_sim.v")
done

# EXPECTED LENGTHS
python3 "$here/expect_chains.py" --chains $chains --trace "$out/chains.txt" "${engine_args[@]}" \
  --expect "$out/expect.hex" --limit 1400 | tee "$out/lengths.txt"
limit_status=${PIPESTATUS[0]}
[ "$limit_status" -le 1 ] || fail "chain structure"

# SIMULATION
# Two runs, ring_clk a quarter period behind clk and then ahead of it, so
# that each change of clock along a chain is crossed with the capturing
# clock late, which only a lockup latch survives.
iverilog -g2012 -o "$out/sim.vvp" -s scan_shift_tb -DSCAN_TOP=$top -DSCAN_CHAINS=$chains \
  "$here/scan_shift_tb.sv" "${simulated[@]}" tb/fakeregfile_128x64.sv \
  $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_OA_RVT_TT_201020.v \
  $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/empty.v \
  > "$out/compile.log" 2>&1 || { grep -i error "$out/compile.log" | head; fail "compile"; }

vvp -n "$out/sim.vvp" +expect="$out/expect.hex" +ring_skew=2.5 > "$out/sim_ring_late.log" 2>&1 &
late=$!
vvp -n "$out/sim.vvp" +expect="$out/expect.hex" +ring_skew=-2.5 > "$out/sim_ring_early.log" 2>&1 &
early=$!
wait $late
wait $early

# RESULT
# The memory model reports same-word reads and writes, which random shift
# data makes, so only the testbench's own lines are shown.
shift_status=0
for run in ring_late ring_early; do
  echo "== shift with $run"
  grep -E "^chain |passed, |^SCAN SHIFT|^FAIL" "$out/sim_$run.log"
  grep -q "^SCAN SHIFT PASS" "$out/sim_$run.log" || shift_status=1
done

if [ $shift_status -ne 0 ]; then
  echo "SCAN SIM FAIL: shift"
  exit 1
fi
if [ "$limit_status" -ne 0 ]; then
  echo "SCAN SIM FAIL: shift passes, chain length over the limit"
  exit 1
fi
echo "SCAN SIM PASS"
