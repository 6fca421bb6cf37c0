#!/usr/bin/env bash
# Runs every step, even after a failure, and ends with one summary line.
set -u -o pipefail
cd "$(dirname "$0")/.."

cores=${SIGNOFF_CORES:-8}
flags=${SIGNOFF_FLAGS:-}

# TILE, TOP AND OWN CHECKS
# The tile's run comes first, because the top's levels check reads its verdict.
steps=(
  "make tile-gds tile-views"
  "signoff run signoff/dbf_tile.toml -j $cores --out build/signoff/dbf_tile $flags"
  "make top-gds top-arrivals"
  "signoff run signoff/dbf_top.toml -j $cores --out build/signoff/dbf_top $flags"
  "make check-fourstate"
  "make check-scan-tile"
  "make check-scan-top"
  "make check-floorplan"
  "make flat-timing"
  "make check-targets"
)

mkdir -p build/signoff
passed=0
failed=0
failed_steps=()
for step in "${steps[@]}"; do
  echo "=== $step"
  start=$(date +%s)
  log=build/signoff/step_$(echo "$step" | tr -c 'a-z0-9\n' '_' | cut -c1-60).log
  if $step 2>&1 | tee "$log"; then
    passed=$((passed + 1))
    echo "=== passed in $(( $(date +%s) - start )) s: $step"
  else
    failed=$((failed + 1))
    failed_steps+=("$step")
    echo "=== FAILED in $(( $(date +%s) - start )) s: $step"
  fi
done

grep -h -E '^SIGNOFF ' build/signoff/step_signoff_*.log 2> /dev/null
if [ "$failed" -gt 0 ]; then
  printf 'failed: %s\n' "${failed_steps[@]}"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
