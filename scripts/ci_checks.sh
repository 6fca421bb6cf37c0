#!/usr/bin/env bash
# Runs every CI step, even after a failure, and ends with one summary line.
set -u
cd "$(dirname "$0")/.."

steps=(
  model-test
  function-tile
  function-top
  check-fourstate
  check-fourstate-fault
  tile-global-place
  early-tile
  check-floorplan
  check-floorplan-fault
  "check-scan-tile SCAN_TILE_ODB=build/dbf_tile/3_4_detail_place.odb"
  "check-scan-tile-fault SCAN_TILE_ODB=build/dbf_tile/3_4_detail_place.odb"
  top-synth
  early-top
)

passed=0
failed=0
failed_steps=()
for step in "${steps[@]}"; do
  echo "=== $step"
  start=$(date +%s)
  # A step may carry make variables after its target.
  if make --no-print-directory $step; then
    passed=$((passed + 1))
    echo "=== $step passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failed_steps+=("$step")
    echo "=== $step FAILED in $(( $(date +%s) - start )) s"
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
