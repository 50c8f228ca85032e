#!/bin/bash
set -u

level=${LEVEL:-engine}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
here=$(cd "$(dirname "$0")" && pwd)
out=${SCAN_OUT:-build/scan/$level}
cells=$platform/verilog/stdcell
capture=${SCAN_CAPTURE:-0}

case $level in
  engine)
    design=${SCAN_DB:-build/engine/place.odb}
    top=ldpc_engine
    chains=7
    reference=${REFERENCE_NETLIST:-build/engine/synth.v}
    ;;
  top)
    design=${SCAN_DB:-build/top/place.odb}
    engine_design=${ENGINE_DB:-build/engine/place.odb}
    top=ldpc_decoder
    chains=28
    reference=${REFERENCE_NETLIST:-build/top/synth.v}
    engine_reference=${ENGINE_REFERENCE_NETLIST:-build/engine/synth.v}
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
engine_flops=()
if [ "$level" = top ]; then
  echo "engine $engine_design"
  trace "$engine_design" "$out/engine"
  netlists="$netlists $out/engine/ldpc_engine.v"
  engine_args=(--engine-trace "$out/engine/chains.txt")
  engine_flops=(--engine-flops "$out/engine/flops.txt")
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

models=(tb/fakeregfile_128x64.sv
  $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_OA_RVT_TT_201020.v
  $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/empty.v)

# CAPTURE REFERENCE
# The synthesized netlist has the same flop names and cells as the netlist
# under test but no scan logic. Its chain flops are preset to the values
# that the load shifts in, and one clock edge gives the expected capture.
capture_args=()
if [ "$capture" = 1 ]; then
  mkdir -p "$out/capture"
  python3 "$here/capture_chains.py" load --chains $chains --trace "$out/chains.txt" --flops "$out/flops.txt" \
    "${engine_args[@]}" "${engine_flops[@]}" --netlist "$out/$top.v" --top $top --out "$out/capture" \
    || fail "capture load"

  references=("$reference")
  [ "$level" = top ] && references+=("$engine_reference")
  reference_sim=()
  for netlist in "${references[@]}"; do
    [ -f "$netlist" ] || fail "$netlist not found"
    target="$out/capture/reference_${#reference_sim[@]}.v"
    python3 "$here/prepare_netlist.py" "$netlist" "$target" || fail "netlist preparation of $netlist"
    reference_sim+=("$target")
  done

  iverilog -g2012 -o "$out/capture/reference.vvp" -s scan_capture_reference_tb -I "$out/capture" \
    -DSCAN_TOP=$top -DSCAN_CHAINS=$chains "$here/scan_capture_reference_tb.sv" "${reference_sim[@]}" "${models[@]}" \
    > "$out/capture/reference_compile.log" 2>&1 \
    || { grep -i error "$out/capture/reference_compile.log" | head; fail "reference compile"; }
  vvp -n "$out/capture/reference.vvp" +preset="$out/capture/preset.txt" +reference="$out/capture/reference.txt" \
    > "$out/capture/reference.log" 2>&1
  grep -q "^SCAN CAPTURE REFERENCE DONE" "$out/capture/reference.log" || fail "reference simulation"
  capture_args=(-DSCAN_CAPTURE -I "$out/capture")
fi

# SIMULATION
# Two runs, ring_clk a quarter period behind clk and then ahead of it, so
# that each change of clock along a chain is crossed with the capturing
# clock late, which only a lockup latch survives. The capture run has both
# clocks in phase, as the reference has.
iverilog -g2012 -o "$out/sim.vvp" -s scan_shift_tb -DSCAN_TOP=$top -DSCAN_CHAINS=$chains "${capture_args[@]}" \
  "$here/scan_shift_tb.sv" "${simulated[@]}" "${models[@]}" \
  > "$out/compile.log" 2>&1 || { grep -i error "$out/compile.log" | head; fail "compile"; }

vvp -n "$out/sim.vvp" +expect="$out/expect.hex" +ring_skew=2.5 > "$out/sim_ring_late.log" 2>&1 &
late=$!
vvp -n "$out/sim.vvp" +expect="$out/expect.hex" +ring_skew=-2.5 > "$out/sim_ring_early.log" 2>&1 &
early=$!
if [ "$capture" = 1 ]; then
  vvp -n "$out/sim.vvp" +expect="$out/expect.hex" +ring_skew=0 +load="$out/capture/load.bin" \
    +unload="$out/capture/unload.txt" > "$out/sim_capture.log" 2>&1 &
  wait $!
fi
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

capture_status=0
if [ "$capture" = 1 ]; then
  echo "== capture"
  if grep -q "^SCAN CAPTURE UNLOAD" "$out/sim_capture.log"; then
    python3 "$here/capture_chains.py" compare --plan "$out/capture/plan.json" --preset "$out/capture/preset.txt" \
      --reference "$out/capture/reference.txt" --unload "$out/capture/unload.txt" | tee "$out/capture/compare.txt"
    capture_status=${PIPESTATUS[0]}
  else
    grep "^FAIL" "$out/sim_capture.log"
    echo "SCAN CAPTURE FAIL: no unload"
    capture_status=1
  fi
fi

if [ $shift_status -ne 0 ]; then
  echo "SCAN SIM FAIL: shift"
  exit 1
fi
if [ $capture_status -ne 0 ]; then
  echo "SCAN SIM FAIL: capture"
  exit 1
fi
if [ "$limit_status" -ne 0 ]; then
  echo "SCAN SIM FAIL: shift passes, chain length over the limit"
  exit 1
fi
echo "SCAN SIM PASS"
