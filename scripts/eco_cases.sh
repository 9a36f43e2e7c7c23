#!/usr/bin/env bash
# usage: scripts/eco_cases.sh
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/eco_cases
sources=build/eco
jobs=${ECO_CASES_JOBS:-3}
cases="counts four forward alternate drain clear reset query"
log=$out/eco_cases.log

rm -rf "$out"
mkdir -p "$out"
if ! bash scripts/eco_sources.sh > "$out/sources.log" 2>&1; then
  echo "ECO CASES FAIL: the eco sources were not built, see $out/sources.log"
  exit 1
fi

# Each variant lists the cases that must fail on it. The base RTL has no replacement, so the case of
# an entry at count 4 passes there and is caught by the replace_at_four fault instead.
variants=(
  "eco||"
  "base|rtl|counts forward alternate drain clear reset query"
  "replace_at_four|tests/cases/eco_replace_at_four.patch|four"
  "conflict_on_replace|tests/cases/eco_conflict_on_replace.patch|counts"
  "forward_dropped|tests/cases/eco_forward_dropped.patch|forward alternate"
  "status_held|tests/cases/gsu_slice_status_held.sv|drain"
  "flag_kept_by_clr|tests/cases/eco_flag_kept_by_clr.patch|clear"
  "flag_without_reset|tests/cases/eco_flag_without_reset.patch|reset"
  "replace_keeps_sums|tests/cases/eco_replace_keeps_sums.patch|query"
)

slice_files="rtl/common/gsu_pkg.sv rtl/common/gsu_clock_gate.sv rtl/common/gsu_sram_256x64.sv
  rtl/slice/gsu_slice_cmd_fifo.sv rtl/slice/gsu_slice_accum.sv rtl/slice/gsu_slice_query.sv rtl/slice/gsu_slice_divider.sv
  rtl/slice/gsu_slice_bank.sv rtl/slice/gsu_slice_clear.sv rtl/slice/gsu_slice_status.sv rtl/slice/gsu_slice.sv"

# PASS, CAUGHT (a bench failure) or ERROR (no verdict) of one run
judge() {
  local run_log=$1 status=$2
  if grep -qE 'BENCH FAIL|%Error|Assertion failed' "$run_log"; then
    if grep -q 'BENCH FAIL' "$run_log" && ! grep -q 'BENCH FAIL.*bench:' "$run_log"; then
      echo CAUGHT
    else
      echo ERROR
    fi
  elif [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$run_log" | tail -n 1)" = "BENCH PASS" ]; then
    echo PASS
  else
    echo ERROR
  fi
}

misses=0
echo "ECO CASES slice bench, +test=replace +seed=1, one case a run" | tee "$log"
for entry in "${variants[@]}"; do
  IFS='|' read -r name change expected <<< "$entry"
  dir=$out/$name
  mkdir -p "$dir"

  # sources of the variant
  cp -r "$sources/rtl" "$dir/rtl"
  case $change in
    "") ;;
    rtl) rm -rf "$dir/rtl" && cp -r rtl "$dir/rtl" ;;
    *.patch)
      if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -d "$dir" -i "$PWD/$change" \
          > "$dir/patch.log" 2>&1; then
        echo "ECO CASES MISS $name: $change does not apply, see $dir/patch.log" | tee -a "$log"
        misses=$((misses + 1))
        continue
      fi
      ;;
    *.sv) cp "$change" "$dir/rtl/slice/gsu_slice_status.sv" ;;
  esac

  files=$(for file in $slice_files; do echo "$dir/$file"; done | tr '\n' ' ')
  # shellcheck disable=SC2086
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique -j "$jobs" --Mdir "$dir/obj" --top-module gsu_slice_tb -o bench \
      -I"$dir/rtl/common" tests/scan/clock_gate.v sim/fakeram_256x64.v $files \
      "$sources/model/gsu_slice_model.sv" "$sources/tb/gsu_slice_tb.sv" \
      > "$dir/build.log" 2>&1; then
    echo "ECO CASES MISS $name: build failed, see $dir/build.log" | tee -a "$log"
    misses=$((misses + 1))
    continue
  fi

  line="$name:"
  for case_name in $cases; do
    run_log=$dir/$case_name.log
    status=0
    timeout 120 "$dir/obj/bench" +test=replace "+case=$case_name" +seed=1 +period_ns=1 > "$run_log" 2>&1 || status=$?
    verdict=$(judge "$run_log" "$status")
    line="$line $case_name=$verdict"
    if [ "$name" = eco ]; then
      wanted=PASS
    elif [[ " $expected " == *" $case_name "* ]]; then
      wanted=CAUGHT
    else
      continue
    fi
    if [ "$verdict" != "$wanted" ]; then
      echo "ECO CASES MISS $name $case_name: $verdict, expected $wanted, see $run_log" | tee -a "$log"
      misses=$((misses + 1))
    elif [ "$verdict" = CAUGHT ]; then
      grep -m 1 'BENCH FAIL' "$run_log" | sed "s/^/  $name $case_name: /" >> "$log"
    fi
  done
  echo "$line" | tee -a "$log"
done

# top: FLAGS bit 8k + 4 and the drop counters read through APB, eco bench on the base RTL
echo "ECO CASES top bench, +test=conflicts +seed=1, base RTL" | tee -a "$log"
dir=$out/top_base
mkdir -p "$dir"
if ! python3 - designs/gsu_eco.json design.json signoff/gsu.toml > "$dir/bench.env" 2>&1 <<'EOF'
import json, shlex, sys, tomllib
eco = json.load(open(sys.argv[1]))
base = json.load(open(sys.argv[2]))
config = tomllib.load(open(sys.argv[3], "rb"))
# the RTL instantiates the kit's clock gate at every SRAM, which the macro models leave out
models = ["tests/scan/clock_gate.v"] + [m for macro in config.get("macro", []) for m in macro.get("model", [])]
print("design_files=" + shlex.quote(" ".join(models + base["files"])))
print("bench_files=" + shlex.quote(" ".join(eco["bench"]["files"])))
EOF
then
  echo "ECO CASES MISS top: no bench files, see $dir/bench.env" | tee -a "$log"
  misses=$((misses + 1))
else
  source "$dir/bench.env"
  # shellcheck disable=SC2086
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique -j "$jobs" --Mdir "$dir/obj" --top-module gsu_tb -o bench \
      -Irtl/common $design_files $bench_files > "$dir/build.log" 2>&1; then
    echo "ECO CASES MISS top: build failed, see $dir/build.log" | tee -a "$log"
    misses=$((misses + 1))
  else
    status=0
    timeout 300 "$dir/obj/bench" +test=conflicts +seed=1 +period_ns=1 > "$dir/conflicts.log" 2>&1 || status=$?
    verdict=$(judge "$dir/conflicts.log" "$status")
    echo "top_base: conflicts=$verdict" | tee -a "$log"
    if [ "$verdict" != CAUGHT ]; then
      echo "ECO CASES MISS top_base conflicts: $verdict, expected CAUGHT" | tee -a "$log"
      misses=$((misses + 1))
    else
      grep -m 1 'BENCH FAIL' "$dir/conflicts.log" | sed 's/^/  top_base conflicts: /' >> "$log"
    fi
  fi
fi

if [ "$misses" -eq 0 ]; then
  echo "ECO CASES PASS: every case passes on the eco RTL and fails where expected" | tee -a "$log"
else
  echo "ECO CASES FAIL: $misses misses" | tee -a "$log"
  exit 1
fi
