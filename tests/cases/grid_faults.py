# usage: openroad -python -exit tests/cases/grid_faults.py DATABASE FOLDER
# Writes three copies of DATABASE, each with one planted change to the supply grid, and for each the
# lines that the grid check must print for it.

import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_eco_grid as grid  # noqa: E402

source, folder = sys.argv[1:3]
os.makedirs(folder, exist_ok=True)


def load():
    db = odb.dbDatabase.create()
    if not odb.read_db(db, source):
        raise SystemExit(f"FAIL {source} could not be read")
    return db, db.getChip().getBlock()


def supply_boxes(block, net_name, vias):
    boxes = []
    for swire in block.findNet(net_name).getSWires():
        boxes += [(swire, box) for box in swire.getWires() if box.isVia() == vias]
    return boxes


def save(db, name, lines):
    odb.write_db(db, os.path.join(folder, f"{name}.odb"))
    with open(os.path.join(folder, f"{name}.txt"), "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
    print(f"{name}: " + "; ".join(lines))


# the middle VDD strap of its lowest stripe layer, moved across by four times its width
db, block = load()
straps = [(swire, box) for swire, box in supply_boxes(block, "VDD", False) if box.getWireShapeType() == "STRIPE"]
lowest = min(box.getTechLayer().getRoutingLevel() for _, box in straps)
straps = sorted(((s, b) for s, b in straps if b.getTechLayer().getRoutingLevel() == lowest),
                key=lambda item: (item[1].xMin(), item[1].yMin()))
swire, box = straps[len(straps) // 2]
before = grid.wire_record("VDD", box)
vertical = box.getDY() > box.getDX()
step = 4 * min(box.getDX(), box.getDY())
dx, dy = (step, 0) if vertical else (0, step)
moved = odb.dbSBox_create(swire, box.getTechLayer(), box.xMin() + dx, box.yMin() + dy, box.xMax() + dx,
                          box.yMax() + dy, box.getWireShapeType())
after = grid.wire_record("VDD", moved)
odb.dbSBox_destroy(box)
save(db, "strap_moved", [f"  base only: {grid.text(before)}", f"  eco only: {grid.text(after)}"])

# one VSS via between two of its stripe layers removed
db, block = load()
layers = {box.getTechLayer().getName() for _, box in supply_boxes(block, "VSS", False)
          if box.getWireShapeType() == "STRIPE"}


def between_stripes(box):
    via = box.getTechVia() or box.getBlockVia()
    return via.getBottomLayer().getName() in layers and via.getTopLayer().getName() in layers


vias = [(swire, box) for swire, box in supply_boxes(block, "VSS", True) if between_stripes(box)]
if not vias:
    raise SystemExit("FAIL no VSS via between two stripe layers")
vias.sort(key=lambda item: item[1].getViaXY())
swire, box = vias[len(vias) // 2]
removed = grid.via_record("VSS", box)
odb.dbSBox_destroy(box)
save(db, "via_removed", [f"  base only: {grid.text(removed)}"])

# one more box on the VDD supply pin, over its first box shifted by its own height
db, block = load()
bterm = block.findBTerm("VDD")
bpin = bterm.getBPins()[0]
first = bpin.getBoxes()[0]
shift = first.getDY()
added = odb.dbBox_create(bpin, first.getTechLayer(), first.xMin(), first.yMin() + shift, first.xMax(),
                         first.yMax() + shift)
save(db, "pin_added", [f"  eco only: {grid.text(grid.pin_record('VDD', bterm, bpin, added))}"])
