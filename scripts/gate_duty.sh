#!/usr/bin/env bash
# usage: scripts/gate_duty.sh
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/gate_duty
jobs=${GATE_DUTY_JOBS:-4}
rm -rf "$out"
mkdir -p "$out"

runs=(
  "slice|designs/gsu_slice.json|signoff/gsu_slice.toml|+test=workload +seed=13"
  "top|design.json|signoff/gsu.toml|+test=workload"
)

failures=0
logs=()
for run in "${runs[@]}"; do
  IFS='|' read -r level design config entry <<< "$run"
  dir=$out/$level
  mkdir -p "$dir"

  python3 - "$design" "$config" > "$dir/bench.env" <<'EOF'
import json, shlex, sys, tomllib
design = json.load(open(sys.argv[1]))
config = tomllib.load(open(sys.argv[2], "rb"))
bench = design["bench"]
models = ["tests/scan/clock_gate.v"] + [m for macro in config.get("macro", []) for m in macro.get("model", [])]
print("bench_top=" + shlex.quote(bench["top"]))
print("files=" + shlex.quote(" ".join(models + design["files"] + bench["files"])))
print("period=" + shlex.quote(str(design["clocks"][0]["period_ns"])))
EOF
  source "$dir/bench.env"
  includes=$(for file in $files; do echo "-I$(dirname "$file")"; done | sort -u | tr '\n' ' ')

  # monitor bound into both SRAM wrappers
  # shellcheck disable=SC2086
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique -j "$jobs" --Mdir "$dir/obj" --top-module "$bench_top" -o bench \
      $includes $files tests/gate/gate_duty_monitor.sv > "$dir/build.log" 2>&1; then
    echo "GATE DUTY FAIL $level: build failed, see $dir/build.log"
    failures=$((failures + 1))
    continue
  fi

  status=0
  # shellcheck disable=SC2086
  timeout 900 "$dir/obj/bench" $entry "+period_ns=$period" > "$dir/run.log" 2>&1 || status=$?
  echo "$status" > "$dir/run.status"
  logs+=("$level|$entry|$dir/run.log")
done

if [ "$failures" -ne 0 ]; then
  echo "GATE DUTY FAIL: $failures builds failed"
  exit 1
fi

# the committed table is renewed only from a passing pair of runs
python3 scripts/gate_duty_summary.py --out "$out/gate-duty.txt" "${logs[@]}"
cp "$out/gate-duty.txt" runs/gate-duty.txt
