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
step slice-signoff signoff run signoff/gsu_slice.toml --out build/signoff/gsu_slice "${options[@]}"
step top-signoff signoff run signoff/gsu.toml --out build/signoff/gsu "${options[@]}"
step slice-eco-signoff signoff run signoff/gsu_slice_eco.toml --out build/signoff/gsu_slice_eco "${options[@]}"
step top-eco-signoff signoff run signoff/gsu_eco.toml --out build/signoff/gsu_eco "${options[@]}"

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

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
