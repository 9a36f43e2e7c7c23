#!/usr/bin/env bash
# usage: scripts/lockstep.sh [base|eco] [--slice-only] [--bad]
set -euo pipefail
cd "$(dirname "$0")/.."

revision=base
levels="slice top"
bad=0
for arg in "$@"; do
  case $arg in
    base | eco) revision=$arg ;;
    --slice-only) levels="slice" ;;
    --bad) bad=1 levels="slice" ;;
    *) echo "usage: $0 [base|eco] [--slice-only] [--bad]" >&2; exit 2 ;;
  esac
done

out=build/lockstep/$revision
if [ "$bad" -eq 1 ]; then
  out=build/lockstep/$revision/bad
fi
log=$out/lockstep.log
rm -rf "$out/reference" "$out/slice" "$out/top" "$log"
mkdir -p "$out/reference/source/rtl/slice" "$out/reference/source/rtl/common" "$out/reference/source/ref"
echo "LOCKSTEP revision $revision" | tee "$log"

# design side
case $revision in
  base)
    slice_design=designs/gsu_slice.json slice_config=signoff/gsu_slice.toml
    top_design=design.json top_config=signoff/gsu.toml
    ;;
  eco)
    if ! bash scripts/eco_sources.sh >> "$log" 2>&1; then
      echo "LOCKSTEP FAIL: the eco sources were not built, see $log" | tee -a "$log"
      exit 1
    fi
    slice_design=designs/gsu_slice_eco.json slice_config=signoff/gsu_slice_eco.toml
    top_design=designs/gsu_eco.json top_config=signoff/gsu_eco.toml
    ;;
esac

# reference side
# The kept reference instantiates the FIFO, query, bank, CLR and status modules and the SRAM wrapper
# by their RTL names. Those files may be restructured too, so the reference side takes them as they
# were when the reference was kept, renamed with a _ref suffix, and the reference top is renamed to
# match. The wrapper has since gained a clock gate whose enable the reference does not drive.
ref_commit=$(git log --diff-filter=A --format=%H -1 -- ref/gsu_slice_ref.sv)
if [ -z "$ref_commit" ] || ! git diff --quiet "$ref_commit" -- ref; then
  echo "LOCKSTEP FAIL: ref/ is not the reference as kept in git" | tee -a "$log"
  exit 1
fi

shared="gsu_slice_cmd_fifo gsu_slice_query gsu_slice_divider gsu_slice_bank gsu_slice_clear gsu_slice_status gsu_sram_256x64"
rename="s/\\b\\(${shared// /\\|}\\)\\b/\\1_ref/g"
source_dir=$out/reference/source

shared_path() {
  case $1 in
    gsu_sram_*) echo "rtl/common/$1.sv" ;;
    *) echo "rtl/slice/$1.sv" ;;
  esac
}

for module in $shared; do
  git show "$ref_commit:$(shared_path "$module")" > "$source_dir/$(shared_path "$module")"
done
cp ref/gsu_slice_ref.sv ref/gsu_slice_accum_ref.sv "$source_dir/ref/"

# The eco change reaches the shared modules through the built slice's own patch, restricted to
# those files, and the reference's accumulate pipeline and top through eco/ref.patch.
if [ "$revision" = eco ]; then
  shared_paths=$(for module in $shared; do shared_path "$module"; done)
  awk -v paths="$shared_paths" '
    BEGIN { split(paths, list, "\n"); for (i in list) wanted["a/" list[i]] = 1 }
    /^diff --git / { keep = ($3 in wanted) }
    keep' eco/rtl.patch > "$source_dir/shared.patch"
  for patch in "$source_dir/shared.patch" eco/ref.patch; do
    status=0
    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -d "$source_dir" -i "$PWD/$patch" \
      >> "$source_dir/patch.log" 2>&1 || status=$?
    if [ "$status" -ne 0 ] || grep -qE 'with fuzz|offset -?[0-9]+ line' "$source_dir/patch.log"; then
      echo "LOCKSTEP FAIL: $patch does not apply cleanly to the reference, see $source_dir/patch.log" | tee -a "$log"
      exit 1
    fi
  done
  grep '^patching file ' "$source_dir/patch.log" | sed 's/^/LOCKSTEP reference /' | tee -a "$log"
fi

if [ "$bad" -eq 1 ]; then
  patch --quiet "$source_dir/ref/gsu_slice_ref.sv" tests/cases/lockstep_late_cmd_ready.patch
fi

for module in $shared; do
  sed "$rename" "$source_dir/$(shared_path "$module")" > "$out/reference/${module}_ref.sv"
done
sed "$rename" "$source_dir/ref/gsu_slice_ref.sv" > "$out/reference/gsu_slice_ref.sv"
cp "$source_dir/ref/gsu_slice_accum_ref.sv" "$out/reference/"

reference_files=$(ls "$out"/reference/*.sv | tr '\n' ' ')

# one level: build the bench with the reference bound to every slice, then run each plusargs entry
failures=0

run_level() {
  local level=$1 design=$2 config=$3
  local dir=$out/$level
  mkdir -p "$dir/runs"

  if ! python3 - "$design" "$config" > "$dir/bench.env" 2>&1 <<'EOF'
import json, shlex, sys, tomllib
design = json.load(open(sys.argv[1]))
config = tomllib.load(open(sys.argv[2], "rb"))
bench = design["bench"]
# the RTL instantiates the kit's clock gate at every SRAM, which the macro models leave out
models = ["tests/scan/clock_gate.v"] + [m for macro in config.get("macro", []) for m in macro.get("model", [])]
print("bench_top=" + shlex.quote(bench["top"]))
print("design_files=" + shlex.quote(" ".join(models + design["files"])))
print("bench_files=" + shlex.quote(" ".join(bench["files"])))
print("period=" + shlex.quote(str(design["clocks"][0]["period_ns"])))
print("plusargs=(" + " ".join(shlex.quote(p) for p in bench["plusargs"]) + ")")
EOF
  then
    echo "LOCKSTEP FAIL $level: $design names no usable bench: $(tail -n 1 "$dir/bench.env")" | tee -a "$log"
    failures=$((failures + 1))
    return
  fi
  local bench_top design_files bench_files period plusargs
  source "$dir/bench.env"

  local includes
  includes=$(for file in $design_files $bench_files; do echo "-I$(dirname "$file")"; done | sort -u | tr '\n' ' ')

  echo "=== $level: build" | tee -a "$log"
  # shellcheck disable=SC2086
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique -j "${LOCKSTEP_JOBS:-4}" --Mdir "$dir/obj" --top-module "$bench_top" -o bench \
      $includes $design_files $bench_files $reference_files tb/gsu_slice_lockstep.sv \
      > "$dir/build.log" 2>&1; then
    echo "LOCKSTEP FAIL $level: build failed, see $dir/build.log" | tee -a "$log"
    failures=$((failures + 1))
    return
  fi

  local index=0 entry name status
  for entry in "${plusargs[@]}"; do
    index=$((index + 1))
    name="$level $entry"
    local run_log=$dir/runs/$index.log
    status=0
    # shellcheck disable=SC2086
    timeout 600 "$dir/obj/bench" $entry "+period_ns=$period" > "$run_log" 2>&1 || status=$?
    {
      echo "=== $name"
      cat "$run_log"
    } >> "$log"

    local problems=""
    [ "$status" -eq 0 ] || problems="$problems exit status $status;"
    # Verilator's own closing lines start with '- '
    if [ "$(grep -v -e '^LOCKSTEP' -e '^- ' "$run_log" | tail -n 1)" != "BENCH PASS" ]; then
      problems="$problems bench did not end with BENCH PASS;"
    fi
    if grep -qE 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$run_log"; then
      problems="$problems bench or assertion error;"
    fi
    local bound summaries clean
    bound=$(grep -c '^LOCKSTEP bound ' "$run_log" || true)
    summaries=$(grep -c '^LOCKSTEP cycles=' "$run_log" || true)
    clean=$(grep -cE '^LOCKSTEP cycles=[1-9][0-9]* mismatches=0 ' "$run_log" || true)
    if [ "$bound" -eq 0 ] || [ "$summaries" -ne "$bound" ]; then
      problems="$problems $summaries summaries for $bound bound slices;"
    fi
    if [ "$clean" -ne "$summaries" ] || grep -q '^LOCKSTEP MISMATCH' "$run_log"; then
      problems="$problems mismatches;"
    fi

    grep '^LOCKSTEP cycles=' "$run_log" | sed "s/^/$level $entry: /" || true
    if [ -n "$problems" ]; then
      echo "LOCKSTEP FAIL $name:$problems" | tee -a "$log"
      failures=$((failures + 1))
    fi
  done
}

for level in $levels; do
  case $level in
    slice) run_level slice "$slice_design" "$slice_config" ;;
    top) run_level top "$top_design" "$top_config" ;;
  esac
done

if [ "$levels" = "slice" ]; then
  echo "LOCKSTEP note: the top bench was not run" | tee -a "$log"
fi

verdict=PASS
[ "$failures" -eq 0 ] || verdict=FAIL
echo "LOCKSTEP $verdict: $failures failed steps" | tee -a "$log"

# the late cmd_ready must be seen as mismatches on that port, and nowhere else
if [ "$bad" -eq 1 ]; then
  if [ "$verdict" = FAIL ] && grep -q 'LOCKSTEP MISMATCH .* port cmd_ready ' "$log" \
      && ! grep 'LOCKSTEP MISMATCH' "$log" | grep -qv ' port cmd_ready '; then
    echo "LOCKSTEP BAD REFERENCE CAUGHT" | tee -a "$log"
    exit 0
  fi
  echo "LOCKSTEP BAD REFERENCE MISSED" | tee -a "$log"
  exit 1
fi

[ "$verdict" = PASS ]
