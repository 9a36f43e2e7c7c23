#!/usr/bin/env bash
# runs every CI step, even after a failure, and closes with the count
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAILED"
  fi
}

# function at both levels
step slice-function signoff run signoff/gsu_slice.toml --only lock,design,bench,coverage,mutants --out build/ci/slice_function
step top-function signoff run signoff/gsu.toml --only lock,design,bench,coverage,mutants --out build/ci/top_function
step top-rate make rate
step top-rate-bad make rate-bad
step top-powerup-starts make powerup-starts
step top-powerup-starts-bad make powerup-starts-bad
step top-request-reset-bad make request-reset-bad
step gate-enable-bad make gate-enable-bad

# eco revision on the RTL
step eco-bench make bench-eco
step eco-status make status-bench
step eco-status-bad make status-bench-bad
step eco-powerup-starts make powerup-starts-eco

# slice flow through placement, with its floorplan and clock-gate checks
step slice-place make slice
step slice-floorplan make check-floorplan
step slice-floorplan-bad make check-floorplan-bad
step slice-clock-gates-bad make check-clock-gates-bad
step slice-scan make scan-slice-check
step slice-scan-bad make scan-slice-check-bad
step slice-reset make reset-slice-check
step slice-reset-bad make reset-slice-check-bad
step slice-early signoff run signoff/gsu_slice.toml --early build/gsu_slice/place/3_place.odb

# top synthesis and its constraints
step top-synth make synth-top
step top-early signoff run signoff/gsu.toml --early build/gsu/synth/1_synth.v
step top-reset make reset-top-check
step top-reset-bad make reset-top-check-bad

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
