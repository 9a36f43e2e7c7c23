#!/usr/bin/env bash
# usage: scripts/powerup_starts.sh [base|eco] [--bad]
set -euo pipefail
cd "$(dirname "$0")/.."

revision=base
bad=0
for arg in "$@"; do
  case $arg in
    base | eco) revision=$arg ;;
    --bad) bad=1 ;;
    *) echo "usage: $0 [base|eco] [--bad]" >&2; exit 2 ;;
  esac
done

# The old power-up of the resets test failed from 6 of 100 starts, so a few dozen could miss it.
starts=${POWERUP_STARTS:-100}
jobs=${POWERUP_JOBS:-3}
tests=("+test=resets +seed=1" "+test=resets +seed=2 +test_mode=1" "+test=last +seed=1")
total=$((starts * ${#tests[@]}))

out=build/powerup_starts/$revision
if [ "$bad" -eq 1 ]; then
  out=build/powerup_starts/$revision/bad
fi
log=$out/powerup_starts.log
rm -rf "$out/obj" "$out/runs" "$out/source" "$log"
mkdir -p "$out/runs"
echo "POWERUP STARTS revision $revision, $starts random starts of each test" | tee "$log"

fail_all() {
  echo "POWERUP STARTS FAIL: $1" | tee -a "$log"
  echo "0 passed, $total failed" | tee -a "$log"
  exit 1
}

# design and bench files of the revision
case $revision in
  base) design=design.json config=signoff/gsu.toml ;;
  eco)
    if ! bash scripts/eco_sources.sh > "$out/sources.log" 2>&1; then
      fail_all "the eco sources were not built, see $out/sources.log"
    fi
    design=designs/gsu_eco.json config=signoff/gsu_eco.toml
    ;;
esac

if ! python3 - "$design" "$config" > "$out/bench.env" 2>&1 <<'EOF'
import json, shlex, sys, tomllib
design = json.load(open(sys.argv[1]))
config = tomllib.load(open(sys.argv[2], "rb"))
bench = design["bench"]
# the RTL instantiates the kit's clock gate at every SRAM, which the macro models leave out
models = ["tests/scan/clock_gate.v"] + [m for macro in config.get("macro", []) for m in macro.get("model", [])]
print("bench_top=" + shlex.quote(bench["top"]))
print("timescale=" + shlex.quote(bench["timescale"]))
print("design_files=" + shlex.quote(" ".join(models + design["files"])))
print("bench_files=" + shlex.quote(" ".join(bench["files"])))
print("period=" + shlex.quote(str(design["clocks"][0]["period_ns"])))
EOF
then
  fail_all "$design names no usable bench: $(tail -n 1 "$out/bench.env")"
fi
source "$out/bench.env"

# The planted case runs on a copy of the bench with the power-up of the resets test as it was
# before the fix.
if [ "$bad" -eq 1 ]; then
  mkdir -p "$out/source/tb"
  copied=""
  for file in $bench_files; do
    cp "$file" "$out/source/tb/"
    copied="$copied $out/source/tb/$(basename "$file")"
  done
  bench_files=$copied
  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -d "$out/source" \
      -i "$PWD/tests/cases/powerup_early_rst_n.patch" > "$out/source/patch.log" 2>&1 \
      || grep -qE 'with fuzz|offset -?[0-9]+ line' "$out/source/patch.log"; then
    fail_all "tests/cases/powerup_early_rst_n.patch does not apply cleanly, see $out/source/patch.log"
  fi
fi

includes=$(for file in $design_files $bench_files; do echo "-I$(dirname "$file")"; done | sort -u | tr '\n' ' ')

# shellcheck disable=SC2086
if ! verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -j "$jobs" --Mdir "$out/obj" --top-module "$bench_top" -o bench \
    $includes $design_files $bench_files > "$out/build.log" 2>&1; then
  fail_all "build failed, see $out/build.log"
fi

# every start of every test, $jobs at a time
run_start() {
  local name=$1 entry=$2 start=$3
  local run_log=$out/runs/$name.start$start.log
  local status=0
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/bench" $entry "+period_ns=$period" +verilator+rand+reset+2 "+verilator+seed+$start" \
    > "$run_log" 2>&1 || status=$?
  echo "$status" > "$run_log.status"
}

names=()
for entry in "${tests[@]}"; do
  name=$(echo "${entry#+}" | sed 's/ +/,/g')
  names+=("$name")
  for start in $(seq 1 "$starts"); do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n || true
    done
    run_start "$name" "$entry" "$start" &
  done
done
wait

# A run passes only when it exits with 0 and its last line before Verilator's own closing lines
# (which start with '- ') is BENCH PASS.
passed=0
failed=0
caught=0
for index in "${!tests[@]}"; do
  name=${names[$index]}
  test_passed=0
  for start in $(seq 1 "$starts"); do
    run_log=$out/runs/$name.start$start.log
    problem=""
    if [ ! -f "$run_log" ] || [ ! -f "$run_log.status" ]; then
      problem="no log"
    else
      status=$(cat "$run_log.status")
      if [ "$status" -eq 124 ]; then
        problem="timed out after 300 s"
      elif [ "$status" -ne 0 ]; then
        problem="exit status $status"
      fi
      if grep -qE 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$run_log"; then
        problem="$problem $(grep -m 1 -E 'error:|%Error|%Fatal|Assertion failed' "$run_log" || true)"
        problem="$problem $(grep -m 1 'BENCH FAIL' "$run_log" || true)"
        if grep -q 'BENCH FAIL' "$run_log"; then
          caught=$((caught + 1))
        fi
      elif [ "$(grep -v '^- ' "$run_log" | tail -n 1)" != "BENCH PASS" ]; then
        problem="$problem no BENCH PASS at the end"
      fi
    fi
    if [ -z "$problem" ]; then
      passed=$((passed + 1))
      test_passed=$((test_passed + 1))
    else
      failed=$((failed + 1))
      echo "POWERUP STARTS FAIL ${tests[$index]} +verilator+seed+$start:$problem" | tee -a "$log"
    fi
  done
  echo "${tests[$index]}: $test_passed of $starts starts passed" | tee -a "$log"
done

if [ "$failed" -eq 0 ]; then
  echo "POWERUP STARTS PASS: every run ended in BENCH PASS" | tee -a "$log"
else
  echo "POWERUP STARTS FAIL: $failed runs failed" | tee -a "$log"
fi
echo "$passed passed, $failed failed" | tee -a "$log"

# the planted case must be failed by the bench itself, not by a crash or a time-out
if [ "$bad" -eq 1 ]; then
  if [ "$caught" -gt 0 ]; then
    echo "POWERUP STARTS BAD STIMULUS CAUGHT: $caught runs ended in BENCH FAIL" | tee -a "$log"
    exit 0
  fi
  echo "POWERUP STARTS BAD STIMULUS MISSED: no run ended in BENCH FAIL" | tee -a "$log"
  exit 1
fi

[ "$failed" -eq 0 ]
