#!/bin/bash
set -u

platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
here=$(cd "$(dirname "$0")" && pwd)
out=build/fourstate
mkdir -p "$out"

fail() {
  echo "FOUR STATE FAIL: $1"
  exit 1
}

# RTL FILES
# The design's own list, in its order. FOUR_STATE_REPLACE=FILE=COPY swaps one
# file for a copy.
files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "no file list in design.json"
if [ -n "${FOUR_STATE_REPLACE:-}" ]; then
  original=${FOUR_STATE_REPLACE%%=*}
  copy=${FOUR_STATE_REPLACE#*=}
  echo "$files" | grep -qx "$original" || fail "$original is not in design.json"
  [ -f "$copy" ] || fail "$copy not found"
  echo "$original replaced by $copy"
  files=$(echo "$files" | sed "s|^$original\$|$copy|")
fi

# The clock gate wrapper instantiates the kit's ICG cell, read from the kit.
iverilog -g2012 -o "$out/sim.vvp" -s four_state_tb $files tb/fakeregfile_128x64.sv \
  "$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$here/four_state_tb.sv" \
  > "$out/compile.log" 2>&1 || { grep -i error "$out/compile.log" | head; fail "compile"; }

vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
grep -vE "^VCD|finish called" "$out/sim.log"
grep -q "^FOUR STATE PASS" "$out/sim.log" || exit 1
