#!/usr/bin/env bash
# usage: scripts/request_reset.sh
# The request and core reset bench (tests/reset/request_reset_tb.sv) on the RTL and on a copy with
# the planted request acknowledge fault (tests/cases/request_ack_without_reset.patch), at four pclk
# phases, two of them in test mode. The RTL must pass every run, and the plant must fail every run
# at the check for a command that meets a core reset before the core can take it.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/request_reset
jobs=${REQUEST_RESET_JOBS:-4}
log=$out/request_reset.log
patch_file=tests/cases/request_ack_without_reset.patch
check_text="before the core can take the command"
runs=("+seed=1" "+seed=2 +test_mode=1" "+seed=3" "+seed=4 +test_mode=1")
rm -rf "$out"
mkdir -p "$out"

# the top's design files, with rtl/ taken from the given folder, and the bench
file_list() {
  python3 - "$1" <<'PYTHON'
import json, sys, tomllib
design = json.load(open("design.json"))
config = tomllib.load(open("signoff/gsu.toml", "rb"))
rtl = sys.argv[1]
models = ["tests/scan/clock_gate.v"] + [m for macro in config.get("macro", []) for m in macro.get("model", [])]
files = [rtl + f[len("rtl"):] if f.startswith("rtl/") else f for f in design["files"]]
print(" ".join(models + files + ["tests/reset/request_reset_tb.sv"]))
PYTHON
}

# builds the bench on one RTL folder; prints nothing on success
build_bench() {
  local dir=$1 rtl=$2 files includes
  mkdir -p "$dir"
  if ! files=$(file_list "$rtl" 2> "$dir/files.err"); then
    echo "no file list, see $dir/files.err"
    return
  fi
  includes=$(for file in $files; do echo "-I$(dirname "$file")"; done | sort -u | tr '\n' ' ')
  # shellcheck disable=SC2086
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique -j "$jobs" --Mdir "$dir/obj" --top-module gsu_request_reset_tb -o bench \
      $includes $files > "$dir/build.log" 2>&1; then
    echo "build failed, see $dir/build.log"
  fi
}

# runs one entry; prints PASS, CAUGHT (the check named above failed the run) or FAIL with a reason
run_entry() {
  local dir=$1 entry=$2 name status=0 first_error
  name=$(echo "${entry#+}" | sed 's/ +/,/g')
  # shellcheck disable=SC2086
  timeout 300 "$dir/obj/bench" $entry +period_ns=1.0 > "$dir/$name.log" 2>&1 || status=$?
  first_error=$(grep -m 1 -E 'error:|%Error|%Fatal|Assertion failed' "$dir/$name.log" || true)
  if [ "$status" -eq 0 ] && [ -z "$first_error" ] && [ "$(grep -v '^- ' "$dir/$name.log" | tail -n 1)" = "TEST PASS" ]; then
    echo "PASS"
  elif [ "$status" -eq 0 ] && [[ $first_error == *"$check_text"* ]] && grep -q '^TEST FAIL' "$dir/$name.log"; then
    echo "CAUGHT $first_error"
  elif [ "$status" -eq 124 ]; then
    echo "FAIL timed out, see $dir/$name.log"
  else
    echo "FAIL exit status $status, ${first_error:-no TEST PASS}, see $dir/$name.log"
  fi
}

misses=0
echo "REQUEST RESET planted acknowledge fault, Verilator on the RTL" | tee "$log"

mkdir -p "$out/plant"
cp -r rtl "$out/plant/rtl"
if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -d "$out/plant" -i "$PWD/$patch_file" \
    > "$out/plant/patch.log" 2>&1 || grep -qE 'with fuzz|offset -?[0-9]+ line' "$out/plant/patch.log"; then
  echo "REQUEST RESET FAIL: $patch_file does not apply cleanly, see $out/plant/patch.log" | tee -a "$log"
  exit 1
fi
if diff -r -q rtl "$out/plant/rtl" > /dev/null; then
  echo "REQUEST RESET FAIL: $patch_file changes nothing" | tee -a "$log"
  exit 1
fi

for kind in clean plant; do
  rtl=rtl
  [ "$kind" = plant ] && rtl=$out/plant/rtl
  problem=$(build_bench "$out/$kind" "$rtl")
  if [ -n "$problem" ]; then
    echo "REQUEST RESET FAIL: $kind $problem" | tee -a "$log"
    exit 1
  fi
  for entry in "${runs[@]}"; do
    verdict=$(run_entry "$out/$kind" "$entry")
    echo "$kind $entry: $verdict" | tee -a "$log"
    if [ "$kind" = clean ] && [ "$verdict" != PASS ]; then
      misses=$((misses + 1))
    elif [ "$kind" = plant ] && [[ $verdict != CAUGHT* ]]; then
      echo "REQUEST RESET MISS: the plant was not failed by the check for a command that meets a core reset" | tee -a "$log"
      misses=$((misses + 1))
    fi
  done
done

if [ "$misses" -eq 0 ]; then
  echo "REQUEST RESET PLANT CAUGHT: the plant fails every run at the check and the RTL passes them" | tee -a "$log"
else
  echo "REQUEST RESET FAIL: $misses misses" | tee -a "$log"
  exit 1
fi
