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
# detailed route (about 35 GB) runs with only the top's synthesis beside
# it; the engine's sign-off run runs beside the top's stages up to global
# route, and the top's detailed route (about 19 GB) starts only once it has
# ended; the top's own checks wait for the top's sign-off run, whose
# mutants take about 34 GB.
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
  for level in ldpc_engine ldpc_decoder; do
    verdicts="$verdicts $level: $(grep -h '^SIGNOFF ' "$out/${level#ldpc_}_signoff.log" 2>/dev/null | tail -1)"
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

# 2. The engine's sign-off run beside the top's stages to global route.
step engine_signoff signoff run signoff/ldpc_engine.toml $args -j "$jobs" &
engine_signoff=$!
step top_grt "$make_cmd" LEVEL=top grt || failed="$failed top-flow"
wait $engine_signoff || failed="$failed engine"

# 3. The top's route, ECO and GDS, the engine's scan run and the
# four-state run beside it.
step engine_scan "$make_cmd" LEVEL=engine scan-sim SCAN_CAPTURE=1 SCAN_DB=build/engine/final.odb &
engine_scan=$!
step four_state "$make_cmd" four-state &
four_state=$!
if [[ "$failed" != *top-flow* ]]; then
  step top_flow "$make_cmd" LEVEL=top final || failed="$failed top-flow"
fi
wait $engine_scan || failed="$failed engine-scan"
wait $four_state || failed="$failed four-state"
[[ "$failed" != *top-flow* ]] || finish

# 4. The top's sign-off run, then the checks on the top's final netlist.
step top_signoff signoff run signoff/ldpc_decoder.toml $args -j "$jobs" || failed="$failed top"
pids=()
names=()
run_bg() {
  step "$@" &
  pids+=($!)
  names+=("$1")
}
run_bg top_scan "$make_cmd" LEVEL=top scan-sim SCAN_CAPTURE=1 SCAN_DB=build/top/final.odb ENGINE_DB=build/engine/final.odb
run_bg bist "$make_cmd" bist-sim
run_bg scan_in_proof "$make_cmd" scan-in-proof
run_bg engine_metrics "$make_cmd" LEVEL=engine metrics METRICS_STAGE=final
run_bg top_metrics "$make_cmd" LEVEL=top metrics METRICS_STAGE=final
run_bg ir_bist "$make_cmd" ir-bist METRICS_STAGE=final
run_bg flat_timing "$make_cmd" -j3 flat-timing FLAT_STAGE=final
run_bg handoff "$make_cmd" handoff
for i in "${!pids[@]}"; do
  wait "${pids[$i]}" || failed="$failed ${names[$i]}"
done
finish
