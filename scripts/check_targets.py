# usage: make check-targets or check-targets-eco (the TARGETS_* paths and SLICE_BAND_DEPTH in the
# environment, and TARGETS_REVISION=eco for the eco revision)

import json
import math
import os
import sys

import odb

# targets of the specification that sign-off does not measure
SLVT_SHARE_PCT = 32.0
DROP_SUM_PCT = 3.0
BAND_SHARE = 1.0 / 3.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
# cells that the eco revision may add, remove or resize in all at each level
ECO_CHANGED_CELLS = {"gsu_slice": 250, "gsu": 50}
CHANGE_FIGURES = ("cells_added", "cells_removed", "cells_resized")

results = []


def check(name, passed, detail):
    results.append((name, bool(passed), detail))


def setting(name):
    if name not in os.environ:
        raise SystemExit(f"FAIL settings: {name} is not in the environment")
    return os.environ[name]


def readable(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL missing {path}")
    return path


revision = os.environ.get("TARGETS_REVISION", "base")
if revision not in ("base", "eco"):
    raise SystemExit(f"FAIL settings: TARGETS_REVISION is base or eco, not {revision}")

# SLVT share and utilization of each level's final database
for level, variable in (("gsu_slice", "TARGETS_SLICE_DB"), ("gsu", "TARGETS_TOP_DB")):
    db = odb.dbDatabase.create()
    odb.read_db(db, readable(setting(variable)))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    cells = 0
    slvt = 0
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("FILLER", "DECAP")):
            continue
        area += master.getWidth() * master.getHeight()
        if master.isBlock() or master.getName().startswith(PHYSICAL):
            continue
        cells += 1
        if master.getName().endswith("_SL"):
            slvt += 1
    if cells == 0:
        check(f"{level} SLVT share", False, "no standard cells in the database")
        continue
    share = 100.0 * slvt / cells
    check(f"{level} SLVT share", share <= SLVT_SHARE_PCT,
          f"{slvt} of {cells} cells, {share:.1f}% against {SLVT_SHARE_PCT:.0f}%")
    core = block.getCoreArea()
    utilization = 100.0 * area / (core.dx() * core.dy())
    print(f"INFO {level} utilization: {utilization:.1f}% of the core with taps and macros, fill left out")

# sum of both levels' static drops
drops = {}
reports = {}
for level, variable in (("gsu_slice", "TARGETS_SLICE_REPORT"), ("gsu", "TARGETS_TOP_REPORT")):
    with open(readable(setting(variable))) as handle:
        report = json.load(handle)
    reports[level] = (setting(variable), report)
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        check(f"{level} drop", False, f"no ir_drop_pct figure in {setting(variable)}")
        continue
    drops[level] = float(figure)
if len(drops) == 2:
    total = sum(drops.values())
    check("drop sum", total <= DROP_SUM_PCT,
          f"{drops['gsu_slice']:.2f}% in the slice and {drops['gsu']:.2f}% at the top, "
          f"{total:.2f}% against {DROP_SUM_PCT:.1f}%")

# size of the eco change
# Sign-off judges the three figures one by one, and their sum is judged here.
if revision == "eco":
    for level, (path, report) in reports.items():
        figures = report.get("figures", {})
        missing = [name for name in CHANGE_FIGURES
                   if not isinstance(figures.get(name), (int, float)) or isinstance(figures.get(name), bool)]
        if missing:
            check(f"{level} change size", False, f"{', '.join(missing)} missing from the figures of {path}")
            continue
        added, removed, resized = (figures[name] for name in CHANGE_FIGURES)
        total = added + removed + resized
        limit = ECO_CHANGED_CELLS[level]
        check(f"{level} change size", total <= limit,
              f"{added:g} added, {removed:g} removed, {resized:g} resized, {total:g} cells against {limit}")

# free M6 tracks of the slice abstract
# A track in the reserved band is free when no M6 pin or obstruction of the abstract lies within
# the spacing of a minimum-width wire on it.
db = odb.dbDatabase.create()
odb.read_lef(db, readable(setting("TARGETS_TECH_LEF")))
odb.read_lef(db, readable(setting("TARGETS_SLICE_LEF")))
tech = db.getTech()
dbu = tech.getDbUnitsPerMicron()
m6 = tech.findLayer("M6")
master = None
for library in db.getLibs():
    master = library.findMaster("gsu_slice") or master
if master is None:
    check("abstract", False, "gsu_slice is not in the abstract")
else:
    shapes = []
    for obstruction in master.getObstructions():
        if obstruction.getTechLayer() == m6:
            shapes.append((obstruction.yMin(), obstruction.yMax()))
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() == m6:
                    shapes.append((box.yMin(), box.yMax()))
    height = master.getHeight()
    pitch = m6.getPitchY() or m6.getPitch()
    offset = m6.getOffsetY() or m6.getOffset()
    tracks = list(range(offset, height, pitch))
    band = float(setting("SLICE_BAND_DEPTH")) * dbu
    clearance = m6.getSpacing() + m6.getWidth() // 2
    free = [y for y in tracks if y <= band
            and not any(low - clearance < y < high + clearance for low, high in shapes)]
    closed = any(low <= 0 and high >= band for low, high in shapes)
    check("abstract band open", not closed, "an M6 shape of the abstract spans the whole band" if closed
          else "no M6 shape of the abstract spans the band")
    needed = math.ceil(BAND_SHARE * len(tracks))
    check("abstract free M6 tracks", len(free) >= needed,
          f"{len(free)} free tracks in the band of {len(tracks)} M6 tracks, at least {needed} needed")

for name, passed, detail in results:
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
failed = sum(1 for _, passed, _ in results if not passed)
print(f"{len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
