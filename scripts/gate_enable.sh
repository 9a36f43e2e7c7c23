#!/usr/bin/env bash
# usage: scripts/gate_enable.sh
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/gate_enable
jobs=${GATE_ENABLE_JOBS:-4}
log=$out/gate_enable.log
rm -rf "$out"
mkdir -p "$out"

# Each plant removes a term of one clock enable, and the run named beside it drives accesses that
# need the term, so gate_covers_access must fire in a wrapper of that enable.
plants=(
  "without_writes|tests/cases/gate_enable_without_writes.patch|slice|+test=workload +seed=13|.dut.u_bank"
  "without_patch_writes|tests/cases/gate_enable_without_patch_writes.patch|top|+test=workload|.u_table.u_patch_"
)

# file lists of a level, with rtl/ taken from the given folder
bench_env() {
  local level=$1 rtl=$2
  local design=design.json config=signoff/gsu.toml
  if [ "$level" = slice ]; then
    design=designs/gsu_slice.json config=signoff/gsu_slice.toml
  fi
  python3 - "$design" "$config" "$rtl" <<'EOF'
import json, shlex, sys, tomllib
design = json.load(open(sys.argv[1]))
config = tomllib.load(open(sys.argv[2], "rb"))
rtl = sys.argv[3]
bench = design["bench"]
models = ["tests/scan/clock_gate.v"] + [m for macro in config.get("macro", []) for m in macro.get("model", [])]
files = [rtl + f[len("rtl"):] if f.startswith("rtl/") else f for f in design["files"]]
print("bench_top=" + shlex.quote(bench["top"]))
print("files=" + shlex.quote(" ".join(models + files + bench["files"])))
print("period=" + shlex.quote(str(design["clocks"][0]["period_ns"])))
EOF
}

# builds and runs one bench; prints PASS, ASSERTED (the gate assertion ended the run) or FAIL
run_bench() {
  local dir=$1 level=$2 rtl=$3 entry=$4
  mkdir -p "$dir"
  if ! bench_env "$level" "$rtl" > "$dir/bench.env" 2> "$dir/bench.err"; then
    echo "FAIL no file list, see $dir/bench.err"
    return
  fi
  local bench_top files period
  source "$dir/bench.env"
  local includes
  includes=$(for file in $files; do echo "-I$(dirname "$file")"; done | sort -u | tr '\n' ' ')

  # shellcheck disable=SC2086
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique -j "$jobs" --Mdir "$dir/obj" --top-module "$bench_top" -o bench \
      $includes $files > "$dir/build.log" 2>&1; then
    echo "FAIL build failed, see $dir/build.log"
    return
  fi

  local status=0
  # shellcheck disable=SC2086
  timeout 600 "$dir/obj/bench" $entry "+period_ns=$period" > "$dir/run.log" 2>&1 || status=$?
  local first_error
  first_error=$(grep -m 1 -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$dir/run.log" || true)
  if [ -z "$first_error" ] && [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$dir/run.log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "PASS"
  elif [[ $first_error == *"Assertion failed"*gate_covers_access* ]]; then
    echo "ASSERTED $first_error"
  elif [ "$status" -eq 124 ]; then
    echo "FAIL timed out, see $dir/run.log"
  else
    echo "FAIL exit status $status, ${first_error:-no BENCH PASS}, see $dir/run.log"
  fi
}

misses=0
echo "GATE ENABLE planted enables, Verilator on the RTL" | tee "$log"

# the unpatched RTL must pass the same runs
for level in slice top; do
  for plant in "${plants[@]}"; do
    IFS='|' read -r name patch plant_level entry _ <<< "$plant"
    [ "$plant_level" = "$level" ] || continue
    verdict=$(run_bench "$out/clean_$name" "$level" rtl "$entry")
    echo "clean $level $entry: $verdict" | tee -a "$log"
    if [ "$verdict" != PASS ]; then
      misses=$((misses + 1))
    fi
  done
done

# each plant on its own copy of the RTL
for plant in "${plants[@]}"; do
  IFS='|' read -r name patch level entry instance <<< "$plant"
  dir=$out/$name
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"
  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -d "$dir" -i "$PWD/$patch" \
      > "$dir/patch.log" 2>&1 || grep -qE 'with fuzz|offset -?[0-9]+ line' "$dir/patch.log"; then
    echo "GATE ENABLE MISS $name: $patch does not apply cleanly, see $dir/patch.log" | tee -a "$log"
    misses=$((misses + 1))
    continue
  fi
  if diff -r -q rtl "$dir/rtl" > /dev/null; then
    echo "GATE ENABLE MISS $name: $patch changes nothing" | tee -a "$log"
    misses=$((misses + 1))
    continue
  fi

  verdict=$(run_bench "$dir" "$level" "$dir/rtl" "$entry")
  echo "$name $level $entry: $verdict" | tee -a "$log"
  if [[ $verdict != ASSERTED* ]]; then
    echo "GATE ENABLE MISS $name: the run was not stopped by gate_covers_access" | tee -a "$log"
    misses=$((misses + 1))
  elif [[ $verdict != *"$instance"* ]]; then
    echo "GATE ENABLE MISS $name: gate_covers_access fired outside the wrappers of $instance" | tee -a "$log"
    misses=$((misses + 1))
  fi
done

if [ "$misses" -eq 0 ]; then
  echo "GATE ENABLE PLANTS CAUGHT: each plant fails gate_covers_access and the RTL passes" | tee -a "$log"
else
  echo "GATE ENABLE FAIL: $misses misses" | tee -a "$log"
  exit 1
fi
