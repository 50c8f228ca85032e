#!/bin/bash
# SIGN-OFF OF BOTH LEVELS
# What 'make signoff' runs: both levels from their sources to GDS, the
# sign-off command on each (the engine first, since the top's levels check
# reads its verdict), and the project's own checks of what the command does
# not measure: scan shift and capture, the BIST march at gate level, the
# scan input proof, the four-state reset run, the layout figures, IR drop in
# bist and flat timing; and the hand-off views with their manifest.
#
# Steps run side by side where the machine's 47 GB allow it. The engine's
# detailed route (about 37 GB) runs with only the top's synthesis beside
# it; the engine's sign-off run (about 10 GB) runs beside the top's stages,
# its detailed route (about 21 GB) included. The top's sign-off run runs
# beside the top's scan and BIST simulations; flat timing (three sessions
# of about 8.4 GB) waits for it to end, with IR in bist, the layout figures
# and the hand-off views beside it.
#
# SIGNOFF_ARGS is given to both sign-off runs (default --release: nothing
# may be open; empty, open items read OPEN). Each step's log, exit status,
# wall time and largest process go to build/signoff_make/steps.txt, with the
# machine's peak memory in use sampled every 5 s.
set -u
make_cmd=${MAKE:-make}
args=${SIGNOFF_ARGS---release}
jobs=${SIGNOFF_JOBS:-8}
out=build/signoff_make
rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

(
  peak=0
  while sleep 5; do
    used=$(free -m | awk '/^Mem:/ { print $3 }')
    if [ "$used" -gt "$peak" ]; then
      peak=$used
      echo "$peak" > "$out/peak_used_mb"
    fi
  done
) &
monitor=$!
trap 'kill $monitor 2>/dev/null' EXIT

# step NAME COMMAND...: runs COMMAND with its output in NAME.log and a line
# in steps.txt: name, exit status, wall time, largest process in kB.
step() {
  local name=$1
  shift
  local t0
  t0=$(date +%s)
  /usr/bin/time -f "%M" -o "$out/$name.maxrss" "$@" > "$out/$name.log" 2>&1
  local rc=$?
  printf '%-18s exit %3d %7d s %10s kB\n' "$name" "$rc" "$(( $(date +%s) - t0 ))" \
    "$(tail -1 "$out/$name.maxrss" 2>/dev/null)" >> "$out/steps.txt"
  echo "$(date +%T) $name exit $rc"
  return $rc
}

failed=""
finish() {
  local verdicts=""
  for step_level in engine:ldpc_engine top:ldpc_decoder; do
    verdicts="$verdicts ${step_level#*:}: $(grep -h '^SIGNOFF ' "$out/${step_level%%:*}_signoff.log" 2>/dev/null | tail -1)"
  done
  {
    echo "wall time $(( $(date +%s) - start )) s"
    echo "peak memory in use $(cat "$out/peak_used_mb" 2>/dev/null) MB"
    echo "sign-off runs (${args:-no flags}):$verdicts"
    if [ -n "$failed" ]; then echo "not signed off:$failed"; else echo "signed off"; fi
  } | tee -a "$out/steps.txt"
  [ -z "$failed" ]
  exit $?
}

# 1. The engine to GDS and its views, the top's synthesis beside it.
step top_synth "$make_cmd" LEVEL=top synth &
top_synth=$!
step engine_flow "$make_cmd" LEVEL=engine final views || failed="$failed engine-flow"
wait $top_synth || failed="$failed top-synth"
[ -z "$failed" ] || finish

pids=()
names=()
run_bg() {
  step "$@" &
  pids+=($!)
  names+=("$1")
}
wait_all() {
  for i in "${!pids[@]}"; do
    wait "${pids[$i]}" || failed="$failed ${names[$i]}"
  done
  pids=()
  names=()
}

# 2. The engine's sign-off run beside the top's stages to GDS (route, ECO
# and final), the engine's scan run and the four-state run.
run_bg engine_signoff signoff run signoff/ldpc_engine.toml $args -j "$jobs"
run_bg engine_scan "$make_cmd" LEVEL=engine scan-sim SCAN_CAPTURE=1 SCAN_DB=build/engine/final.odb
run_bg four_state "$make_cmd" four-state
step top_flow "$make_cmd" LEVEL=top final || failed="$failed top-flow"
wait_all
[[ "$failed" != *top-flow* ]] || finish

# 3. The top's sign-off run (it reads the engine's verdict, so after the
# engine's run), with the checks on the top's final netlist beside it.
run_bg top_signoff signoff run signoff/ldpc_decoder.toml $args -j "$jobs"
run_bg top_scan "$make_cmd" LEVEL=top scan-sim SCAN_CAPTURE=1 SCAN_DB=build/top/final.odb ENGINE_DB=build/engine/final.odb
run_bg bist "$make_cmd" bist-sim
run_bg scan_in_proof "$make_cmd" scan-in-proof
wait_all

# 4. Flat timing once the sign-off runs have ended, with IR in bist, the
# layout figures and the hand-off views beside it.
run_bg flat_timing "$make_cmd" -j3 flat-timing FLAT_STAGE=final
run_bg engine_metrics "$make_cmd" LEVEL=engine metrics METRICS_STAGE=final
run_bg top_metrics "$make_cmd" LEVEL=top metrics METRICS_STAGE=final
run_bg ir_bist "$make_cmd" ir-bist METRICS_STAGE=final
run_bg handoff "$make_cmd" handoff
wait_all
finish
