#!/usr/bin/env bash
# usage: scripts/scan_shift.sh slice|top [NETLIST] [FOLDER]
# NETLIST is a database or a Verilog netlist, by default the level's newest stage database.
# The top reads the slice from SLICE_NETLIST, by default the slice's newest stage database.
# SCAN_CHAINS names another stitch list, by default the level's own, and SLICE_CHAINS the slice's
# stitch list for the top, by default the slice's own.
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:?usage: scripts/scan_shift.sh slice|top [NETLIST] [FOLDER]}
case $level in
  slice) build=build/gsu_slice ;;
  top) build=build/gsu ;;
  *) echo "scan_shift.sh: level is slice or top, not $level" >&2; exit 2 ;;
esac
out=${3:-build/checks/scan_$level}
threads=2

fail() {
  echo "FAIL $level scan shift: $*"
  echo "0 passed, 1 failed"
  exit 1
}

newest_database() {
  ls -t "$1"/place/3_place.odb "$1"/cts/4_cts.odb "$1"/route/*.odb "$1"/final/6_final.odb 2>/dev/null | head -1
}

# a database becomes a netlist
verilog_of() {
  local source=$1 target=$2
  case $source in
    *.odb)
      NETLIST_DB=$source NETLIST_OUT=$target openroad -no_init -no_splash -threads $threads -exit \
        tests/scan/write_netlist.tcl > "$target.log" 2>&1 || fail "write_verilog from $source failed, see $target.log"
      ;;
    *.v) cp "$source" "$target" ;;
    *) fail "$source is neither a database nor a netlist" ;;
  esac
  [ -s "$target" ] || fail "no netlist written from $source"
}

rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

source_netlist=${2:-$(newest_database $build)}
[ -n "$source_netlist" ] && [ -f "$source_netlist" ] || fail "no placed database in $build"
chains=${SCAN_CHAINS:-$build/reports/scan_chains.txt}
[ -f "$chains" ] || fail "no stitch list $chains"
echo "$level: netlist from $source_netlist"
verilog_of "$source_netlist" "$out/netlist.v"

prepare=(--level "$level" --netlist "$out/netlist.v" --chains "$chains")
defines=()
if [ "$level" = top ]; then
  slice_source=${SLICE_NETLIST:-$(newest_database build/gsu_slice)}
  [ -n "$slice_source" ] && [ -f "$slice_source" ] || fail "no placed slice database"
  slice_chains=${SLICE_CHAINS:-build/gsu_slice/reports/scan_chains.txt}
  [ -f "$slice_chains" ] || fail "no slice stitch list $slice_chains"
  echo "slice: netlist from $slice_source"
  verilog_of "$slice_source" "$out/slice_netlist.v"
  prepare+=(--slice-netlist "$out/slice_netlist.v" --slice-chains "$slice_chains")
  defines+=(-DTOP_LEVEL)
fi

# cell models and chain table
bash tests/scan/cell_models.sh "$out/cells" || fail "no cell models"
library=("$out/cells/comb_cells.v" "$out/cells/seq_cells.v" tests/scan/clock_gate.v
  sim/fakeram_256x64.v sim/fakeram7_256x32.v)
python3 tests/scan/scan_chains.py prepare "${prepare[@]}" --library "${library[@]}" --out "$out" \
  || fail "the chains could not be traced"
echo "prepared in $((SECONDS - start)) s"

# simulation
sources=(tests/scan/scan_shift_tb.sv "${library[@]}" "$out/stubs.v")
[ "$level" = top ] && sources+=("$out/slice.v")
sources+=("$out/dut.v")
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb \
  -Mdir "$out/obj" -j $threads --build-jobs $threads +incdir+"$out" "${defines[@]}" "${sources[@]}" \
  > "$out/build.log" 2>&1 || fail "Verilator build failed, see $out/build.log"
echo "built in $((SECONDS - start)) s"
timeout 1200 "$out/obj/Vscan_shift_tb" +seed=1 > "$out/shift.log" 2>&1 \
  || fail "simulation failed, see $out/shift.log"
echo "simulated in $((SECONDS - start)) s"

python3 tests/scan/scan_chains.py judge --chains "$out/chains.json" --log "$out/shift.log" | tee "$out/verdict.txt"
exit "${PIPESTATUS[0]}"
