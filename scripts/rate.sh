#!/usr/bin/env bash
# usage: scripts/rate.sh [PERCENT ...]
set -euo pipefail
cd "$(dirname "$0")/.."

percents=("$@")
if [ ${#percents[@]} -eq 0 ]; then
  percents=(100 75 60 50)
fi

out=build/rate
rm -rf "$out/runs" "$out/rate.txt"
mkdir -p "$out/runs"

# bench of design.json with the rate probe bound in
python3 - design.json signoff/gsu.toml > "$out/bench.env" <<'EOF'
import json, shlex, sys, tomllib
design = json.load(open(sys.argv[1]))
config = tomllib.load(open(sys.argv[2], "rb"))
# the RTL instantiates the kit's clock gate at every SRAM, which the macro models leave out
models = ["tests/scan/clock_gate.v"] + [m for macro in config.get("macro", []) for m in macro.get("model", [])]
print("bench_top=" + shlex.quote(design["bench"]["top"]))
print("files=" + shlex.quote(" ".join(models + design["files"] + design["bench"]["files"])))
print("period=" + shlex.quote(str(design["clocks"][0]["period_ns"])))
EOF
source "$out/bench.env"

# shellcheck disable=SC2086
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -j 2 --Mdir "$out/obj" --top-module "$bench_top" -o bench \
    $files tb/gsu_rate_probe.sv > "$out/build.log" 2>&1; then
  echo "RATE FAIL: build failed, see $out/build.log"
  exit 1
fi

failures=0
for percent in "${percents[@]}"; do
  log=$out/runs/occupancy_$percent.log
  status=0
  timeout 300 "$out/obj/bench" +test=occupancy "+occupancy=$percent" "+period_ns=$period" > "$log" 2>&1 || status=$?
  if ! python3 scripts/rate_summary.py "$log" "$status" >> "$out/rate.txt"; then
    failures=$((failures + 1))
  fi
done

cat "$out/rate.txt"
if [ "$failures" -ne 0 ]; then
  echo "RATE FAIL: $failures of ${#percents[@]} runs"
  exit 1
fi
echo "RATE PASS: ${#percents[@]} runs"
