#!/bin/bash
set -u

platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
top_netlist=${TOP_NETLIST:-build/top/final.v}
engine_netlist=${ENGINE_NETLIST:-build/engine/final.v}
fault_engine=${BIST_FAULT_ENGINE:-1}
fault_memory=${BIST_FAULT_MEMORY:-5}
fault_bit=${BIST_FAULT_BIT:-17}
here=$(cd "$(dirname "$0")" && pwd)
out=build/bist
cells=$platform/verilog/stdcell

fail() {
  echo "BIST SIM FAIL: $1"
  exit 1
}

[[ "$fault_engine" =~ ^[0-3]$ ]] || fail "BIST_FAULT_ENGINE must be 0 to 3"
[[ "$fault_memory" =~ ^[0-9]+$ ]] && [ "$fault_memory" -le 26 ] || fail "BIST_FAULT_MEMORY must be 0 to 26"
[[ "$fault_bit" =~ ^[0-9]+$ ]] && [ "$fault_bit" -le 63 ] || fail "BIST_FAULT_BIT must be 0 to 63"

rm -rf "$out"
mkdir -p "$out"

# NETLISTS
# Filler and tap cells are dropped, and LVT and SLVT cells are simulated
# with the RVT model of the same function.
prepare() {
  local source=$1 module=$2 target=$out/$2.v
  [ -f "$source" ] || fail "$source not found"
  echo "netlist $module $source"
  grep -vE '^\s*(FILLER|FILLERxp5|TAPCELL|DECAPx[0-9]+)_ASAP7_75t_[A-Z]+ \S+ \(\);$' "$source" |
    sed -E 's/\b(\w+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g' > "$target" || fail "preparation of $source"
  grep -q "^module $module " "$target" || fail "$source holds no module $module"
}

prepare "$top_netlist" ldpc_decoder
prepare "$engine_netlist" ldpc_engine

engines=$(grep -cE '^\s*ldpc_engine\s' "$out/ldpc_decoder.v")
memories=$(grep -cE '^\s*fakeregfile_128x64\s' "$out/ldpc_engine.v")
echo "$engines engines of $memories memories"
[ "$engines" -eq 4 ] && [ "$memories" -eq 27 ] || fail "expected 4 engines of 27 memories"

# Verilator cannot read the kit's sequential UDP tables or the conditions in
# its specify blocks. The sequential cells come from sequential_cells.sv, and
# the combinational models are taken without their specify blocks.
for library in SIMPLE AO OA INVBUF; do
  model=$cells/asap7sc7p5t_${library}_RVT_TT_201020.v
  [ -f "$model" ] || fail "$model not found"
  sed '/^\s*specify/,/^\s*endspecify/d' "$model"
done > "$out/combinational_cells.v"

# BUILD
command -v verilator > /dev/null || fail "verilator not found"
verilator --binary --timing -j 2 -O1 --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  --top-module bist_tb --Mdir "$out/obj" -o bist_sim -CFLAGS -O1 \
  "$here/bist_tb.sv" "$out/ldpc_decoder.v" "$out/ldpc_engine.v" tb/fakeregfile_128x64.sv \
  "$here/sequential_cells.sv" "$out/combinational_cells.v" \
  > "$out/build.log" 2>&1 || { grep -E "%Error|error:" "$out/build.log" | head; fail "build"; }
[ -x "$out/obj/bist_sim" ] || fail "no simulator built"

# RUNS
# The fault run sticks one bit of one memory at 1 through the memory model's
# own plusargs and expects exactly that engine and memory to be reported.
engine_names=(u_engine_sw u_engine_nw u_engine_se u_engine_ne)
if [ "$fault_memory" -lt 18 ]; then
  instance="g_post[$fault_memory]."
else
  instance="g_msg[$((fault_memory - 18))]."
fi

run() {
  local name=$1
  shift
  local start=$SECONDS
  "$out/obj/bist_sim" +verilator+seed+1 +verilator+rand+reset+2 "$@" > "$out/sim_$name.log" 2>&1
  echo $? > "$out/exit_$name"
  echo "$name run: $((SECONDS - start)) s" >> "$out/times.txt"
}

run clean &
clean=$!
run fault +stuck_mem="${engine_names[$fault_engine]},$instance" +stuck_bit="$fault_bit" +stuck_value=1 \
  +fault_engine="$fault_engine" +fault_memory="$fault_memory" &
fault=$!
wait $clean
wait $fault

# RESULT
status=0
for name in clean fault; do
  echo "== $name run"
  grep -E "^planted|^no planted|^BIST start|^engine |^read |^check failed|^BIST READBACK|%Error|fakeregfile_128x64" "$out/sim_$name.log"
  grep -q "^BIST READBACK PASS" "$out/sim_$name.log" || status=1
  grep -qE "%Error|check failed" "$out/sim_$name.log" && status=1
  [ "$(cat "$out/exit_$name")" = 0 ] || { echo "simulator exit $(cat "$out/exit_$name")"; status=1; }
done
cat "$out/times.txt"

if [ $status -ne 0 ]; then
  echo "BIST SIM FAIL"
  exit 1
fi
echo "BIST SIM PASS"
