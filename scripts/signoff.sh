#!/usr/bin/env bash
# both levels' sign-off runs of both revisions and the project's own checks, each step run even
# after a failure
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

# sign-off of both revisions
# After a change that moves the main figures, RECORD=1 writes them to runs/signoff.csv. RELEASE=1
# holds every run to the release bars.
options=()
if [ "${RECORD:-0}" = 1 ]; then
  options+=(--record)
fi
if [ "${RELEASE:-0}" = 1 ]; then
  options+=(--release)
fi

# The two revisions of a level run side by side, and the slices first, because a top's run reads
# its slice's report. Two recording runs would both write runs/signoff.csv, so RECORD=1 runs them
# one after the other.
pair() {
  local level=$1
  mkdir -p build/signoff
  if [ "${RECORD:-0}" = 1 ]; then
    step $level-signoff signoff run signoff/$level.toml --out build/signoff/$level "${options[@]}"
    step $level-eco-signoff signoff run signoff/${level}_eco.toml --out build/signoff/${level}_eco "${options[@]}"
    return
  fi
  signoff run signoff/$level.toml --out build/signoff/$level "${options[@]}" > build/signoff/$level.log 2>&1 &
  local base=$!
  signoff run signoff/${level}_eco.toml --out build/signoff/${level}_eco "${options[@]}" \
    > build/signoff/${level}_eco.log 2>&1 &
  local eco=$!
  wait $base
  local base_status=$?
  wait $eco
  local eco_status=$?
  step $level-signoff bash -c "cat build/signoff/$level.log; exit $base_status"
  step $level-eco-signoff bash -c "cat build/signoff/${level}_eco.log; exit $eco_status"
}
pair gsu_slice
pair gsu

# own checks on the final databases and netlists
step slice-floorplan make check-floorplan-final
step slice-scan make scan-slice-check
step top-scan make scan-top-check
step slice-reset make reset-slice-check
step top-reset make reset-top-check
step flat-timing make flat-timing
step targets make check-targets
step rate make rate
step rate-bad make rate-bad
step powerup-starts make powerup-starts
step powerup-starts-bad make powerup-starts-bad
step request-reset-bad make request-reset-bad
step gate-enable-bad make gate-enable-bad

# own checks of the ECO revision, each with its planted input
step eco-clock-leaves make eco-clock-leaves
step eco-clock-leaves-bad make eco-clock-leaves-bad
step eco-chains make eco-chain-check
step eco-chains-bad make eco-chain-check-bad
step eco-grid make eco-grid-check
step eco-grid-bad make eco-grid-check-bad
step eco-snapshot make eco-snapshot-check
step eco-snapshot-bad make eco-snapshot-check-bad
step eco-slice-scan make scan-slice-check-eco
step eco-top-scan make scan-top-check-eco
step eco-slice-reset make reset-slice-check-eco
step eco-top-reset make reset-top-check-eco
step eco-flat-timing make flat-timing-eco
step eco-targets make check-targets-eco
step eco-targets-bad make check-targets-eco-bad
step eco-powerup-starts make powerup-starts-eco

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
