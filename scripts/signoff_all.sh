#!/usr/bin/env bash
# Runs every step, even after a failure, and ends with one summary line.
set -u -o pipefail
cd "$(dirname "$0")/.."

flags=${SIGNOFF_FLAGS:-}
mkdir -p build/signoff
summary=build/signoff/steps.txt
: > "$summary"

# One step, logged on its own, with its time and verdict in the summary.
run_step() {
  local step=$1
  local log
  log=build/signoff/step_$(echo "$step" | tr -c 'a-z0-9\n' '_' | cut -c1-60).log
  local start
  start=$(date +%s)
  echo "=== started: $step"
  if $step > "$log" 2>&1; then
    echo "passed $(( $(date +%s) - start )) s: $step" | tee -a "$summary"
  else
    echo "FAILED $(( $(date +%s) - start )) s: $step" | tee -a "$summary"
    tail -n 20 "$log"
    return 1
  fi
}

# Steps of one branch in order, each run even if one before it failed.
run_branch() {
  local status=0
  local step
  for step in "$@"; do
    run_step "$step" || status=1
  done
  return $status
}

# THREADS
# The layout runs take 12 threads, which the reference runs used, and the branch beside each
# takes the rest of the 15 cores. The top's sign-off (about 12 GB) never shares the machine
# with a top layout run.
started=$(date +%s)

# TILE BESIDE THE TOP'S SYNTHESIS AND THE BENCH OF THE PLAN TARGETS
# Neither side step reads the tile's layout: the top is synthesized on the committed stub,
# and check-targets reads the workload log that the second one writes.
run_branch "make top-synth NUM_CORES=2" "make build/targets/workload.log" &
side_branch=$!
run_step "make tile-gds tile-views NUM_CORES=12"
wait $side_branch || true

# TILE SIGN-OFF BESIDE THE TOP'S LAYOUT
# The top's levels check reads the tile's verdict, which is long done when the top's layout
# ends.
run_branch "signoff run signoff/dbf_tile.toml -j 3 --out build/signoff/dbf_tile $flags" \
  "make check-scan-tile" "make check-fourstate" "make check-floorplan" &
tile_branch=$!
run_branch "make top-gds top-arrivals NUM_CORES=12" &
top_branch=$!
wait $tile_branch || true
wait $top_branch || true

# TOP SIGN-OFF BESIDE THE OWN CHECKS
# Flat timing runs two sessions of about 6 GB at a time, and the top's scan check one of 5 GB.
run_branch "signoff run signoff/dbf_top.toml -j 10 --out build/signoff/dbf_top $flags" &
signoff_branch=$!
run_branch "make check-scan-top" "make flat-timing" &
checks_branch=$!
wait $signoff_branch || true
wait $checks_branch || true

# PLAN TARGETS
# These read the sign-off results of both levels.
run_step "make check-targets" || true

grep -h -E '^SIGNOFF ' build/signoff/step_signoff_*.log 2> /dev/null
passed=$(grep -c '^passed' "$summary")
failed=$(grep -c '^FAILED' "$summary")
echo "total $(( $(date +%s) - started )) s" | tee -a "$summary"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
