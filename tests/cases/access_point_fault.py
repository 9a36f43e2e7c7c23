# usage: openroad -python -exit tests/cases/access_point_fault.py DATABASE OUTPUT INSTANCE/PIN
# Writes a copy of DATABASE in which the routed net of INSTANCE/PIN has one more V1 via, on the
# bottom end of the pin's M1 bar, below the edge of a 7 by 7 global-routing-cell box that crosses
# the bar. The router's first pass then reads the via as a connection to the pin inside a box where
# the pin has no access point, and stops with DRT-1231.

import sys

import odb

source, output, name = sys.argv[1:4]
db = odb.dbDatabase.create()
if not odb.read_db(db, source):
    raise SystemExit(f"FAIL {source} could not be read")
block = db.getChip().getBlock()
tech = db.getTech()

iterm = block.findITerm(name)
if iterm is None:
    raise SystemExit(f"FAIL {name} is no instance pin of {block.getName()}")
net = iterm.getNet()
if net is None or net.getWire() is None:
    raise SystemExit(f"FAIL {name} has no routed net")

# box edges of the router's first pass
grid = block.getGCellGrid()
rows = grid.getGridY()
edges = [rows[index] for index in range(7, len(rows), 7)]

# A bar that ends 2 to 6 nm below an edge keeps every access point above it, as DRT-1231 showed in
# runs retry-slice-1 and retry-top-1.
found = None
for layer, box in iterm.getGeometries():
    if layer.getName() != "M1" or box.dy() < 150:
        continue
    for edge in edges:
        if 2 <= edge - box.yMin() <= 6 and box.yMax() - edge >= 100:
            found = (box, edge)
if found is None:
    raise SystemExit(f"FAIL no M1 bar of {name} ends 2 to 6 nm below a box edge")
box, edge = found
x = (box.xMin() + box.xMax()) // 2
y = edge - 2

encoder = odb.dbWireEncoder()
encoder.append(net.getWire())
encoder.newPath(tech.findLayer("M1"), "ROUTED")
encoder.addPoint(x, y)
encoder.addTechVia(tech.findVia("VIA12"))
encoder.end()
odb.write_db(db, output)
print(f"planted: V1 via of {net.getName()} at ({x / 1000:.3f}, {y / 1000:.3f}) um on {name}, "
      f"{(y - box.yMin()) / 1000:.3f} um above the end of its bar and below the box edge at {edge / 1000:.3f} um")
