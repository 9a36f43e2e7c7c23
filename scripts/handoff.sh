#!/usr/bin/env bash
# usage: scripts/handoff.sh [folder], after both revisions' views and lockstep runs
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/handoff}
rm -rf "$out"
mkdir -p "$out"
missing=0

take() {
  local from=$1 to=$2
  if [ -f "$from" ]; then
    mkdir -p "$(dirname "$out/$to")"
    cp "$from" "$out/$to"
  else
    echo "HANDOFF MISSING $from"
    missing=$((missing + 1))
  fi
}

# each level and revision: layout, abstract, timing views, netlist, parasitics, constraints
for revision in base eco; do
  for level in gsu_slice gsu; do
    build=build/$level
    [ "$revision" = eco ] && build=build/eco/$level
    folder=$revision/$level
    take "$build/final/6_final.gds" "$folder/$level.gds"
    take "$build/views/$level.lef" "$folder/$level.lef"
    take "$build/views/$level.v" "$folder/$level.v"
    for corner in slow typical fast; do
      take "$build/views/${level}_$corner.lib" "$folder/${level}_$corner.lib"
      take "$build/views/${level}_$corner.spef" "$folder/${level}_$corner.spef"
    done
    constraints=flow/constraints
    [ "$revision" = eco ] && constraints=build/eco/flow/constraints
    for mode in func capture shift; do
      take "$constraints/${level}_$mode.sdc" "$folder/constraints/${level}_$mode.sdc"
    done
    if [ "$level" = gsu ]; then
      take "$constraints/gsu_common.sdc" "$folder/constraints/gsu_common.sdc"
    fi
  done
  take "build/lockstep/$revision/lockstep.log" "$revision/lockstep.log"
done

# manifest
(cd "$out" && find . -type f ! -name MANIFEST | sort | xargs md5sum) > "$out/MANIFEST"
echo "$(wc -l < "$out/MANIFEST") files in $out"
if [ "$missing" -ne 0 ]; then
  echo "HANDOFF FAIL: $missing files missing"
  exit 1
fi
echo "HANDOFF PASS"
