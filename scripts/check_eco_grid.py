# usage: openroad -python -exit scripts/check_eco_grid.py LEVEL BASE_DB ECO_DB

import os
import sys
from collections import Counter

import odb

SUPPLY = ("POWER", "GROUND")
SHOWN = 10


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def layer_name(shape):
    layer = shape.getTechLayer()
    return layer.getName() if layer else "-"


def wire_record(net, box):
    return (net, "wire", layer_name(box), box.getWireShapeType(),
            box.xMin(), box.yMin(), box.xMax(), box.yMax())


def via_record(net, box):
    via = box.getTechVia() or box.getBlockVia()
    if via is None:
        return None
    bottom = via.getBottomLayer().getName() if via.getBottomLayer() else "-"
    top = via.getTopLayer().getName() if via.getTopLayer() else "-"
    x, y = box.getViaXY()
    return (net, "via", via.getName(), f"{bottom}-{top}", box.getWireShapeType(),
            x, y, box.xMin(), box.yMin(), box.xMax(), box.yMax())


def pin_record(net, bterm, bpin, box):
    return (net, "pin", bterm.getName(), bpin.getPlacementStatus(), layer_name(box),
            box.xMin(), box.yMin(), box.xMax(), box.yMax())


# every special wire and via of the supply nets, and every box of the supply pins
def grid(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    db = odb.dbDatabase.create()
    if not odb.read_db(db, path):
        fail(f"{path} could not be read")
    block = db.getChip().getBlock()
    shapes = Counter()
    nets = []
    for net in block.getNets():
        if net.getSigType() not in SUPPLY:
            continue
        name = net.getName()
        nets.append(name)
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    record = via_record(name, box)
                    if record is None:
                        fail(f"{path}: a via of {name} has no via definition")
                else:
                    record = wire_record(name, box)
                shapes[record] += 1
    pins = Counter()
    for bterm in block.getBTerms():
        if bterm.getSigType() not in SUPPLY:
            continue
        net = bterm.getNet().getName() if bterm.getNet() else "-"
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                pins[pin_record(net, bterm, bpin, box)] += 1
    return sorted(nets), shapes, pins


def text(record):
    return " ".join(str(field) for field in record)


def main():
    if len(sys.argv) != 4:
        fail("usage: check_eco_grid.py LEVEL BASE_DB ECO_DB")
    level, base_path, eco_path = sys.argv[1:]
    base_nets, base_shapes, base_pins = grid(base_path)
    eco_nets, eco_shapes, eco_pins = grid(eco_path)

    if not base_shapes or not base_pins:
        fail(f"{level} grid: {base_path} has {sum(base_shapes.values())} supply shapes and "
             f"{sum(base_pins.values())} supply pin boxes, nothing to compare")
    if base_nets != eco_nets:
        fail(f"{level} grid: supply nets {' '.join(base_nets)} in the base, {' '.join(eco_nets)} in the eco")

    passed = True
    for what, base, eco in (("supply wiring", base_shapes, eco_shapes), ("supply pins", base_pins, eco_pins)):
        missing = sorted((base - eco).elements())
        added = sorted((eco - base).elements())
        count = sum(base.values())
        if not missing and not added:
            print(f"PASS {level} {what}: {count} shapes on {' '.join(base_nets)}, the same in both databases")
            continue
        passed = False
        print(f"FAIL {level} {what}: {len(missing)} of {count} base shapes missing from the eco, "
              f"{len(added)} eco shapes not in the base")
        for record in missing[:SHOWN]:
            print(f"  base only: {text(record)}")
        for record in added[:SHOWN]:
            print(f"  eco only: {text(record)}")

    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
