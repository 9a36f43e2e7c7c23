# usage: python3 flow/scripts/abstract_pins.py DRAWN.lef OUT.lef SUPPLY_PIECE_UM

import re
import sys

source, target, piece = sys.argv[1], sys.argv[2], float(sys.argv[3])
lines = open(source).read().split("\n")
rect = re.compile(r"^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;\s*$")


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# pin and obstruction shapes by layer
pins = []
obstructions = []
supplies = set()
pin = None
layer = None
in_obstruction = False
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif pin and words == ["END", pin]:
        pin = None
    elif words == ["OBS"]:
        in_obstruction = True
    elif in_obstruction and words == ["END"]:
        in_obstruction = False
    elif words[:1] == ["LAYER"]:
        layer = words[1]
    elif pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
        supplies.add(pin)
    match = rect.match(line)
    if match:
        box = tuple(float(value) for value in match.groups())
        if in_obstruction:
            obstructions.append((index, layer, box))
        elif pin:
            pins.append((pin, layer, box))

# own wires at the pins
# The writer turns every wire into an obstruction, also the slice's own wire that leaves a signal
# pin on the pin's layer. Left there, it blocks the end of the top's wire at the pin (end-of-line
# keep-out on M5), so each obstruction that overlaps a signal pin on its layer joins that pin.
moved = {}
dropped = set()
for index, layer, box in obstructions:
    for name, pin_layer, pin_box in pins:
        if name not in supplies and pin_layer == layer and overlaps(box, pin_box):
            moved.setdefault((name, layer), []).append(lines[index].strip())
            dropped.add(index)
            break


# supply pins in pieces
# The top's drop analysis draws a macro's current from the middle of each supply pin shape. The
# slice's M6 straps take their current from its M5 straps at every crossing, so each strap is
# written as pieces of one M5 pitch, and the current is spread along it as it is drawn.
def pieces(box):
    x0, y0, x1, y1 = box
    horizontal = x1 - x0 >= y1 - y0
    start, end = (x0, x1) if horizontal else (y0, y1)
    count = max(1, round((end - start) / piece))
    edges = [start + (end - start) * step / count for step in range(count + 1)]
    for low, high in zip(edges, edges[1:]):
        if horizontal:
            yield (low, y0, high, y1)
        else:
            yield (x0, low, x1, high)


split = 0
output = []
pin = None
for index, line in enumerate(lines):
    if index in dropped:
        continue
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    match = rect.match(line)
    if pin in supplies and match:
        indent = line[: len(line) - len(line.lstrip())]
        for box in pieces(tuple(float(value) for value in match.groups())):
            output.append(f"{indent}RECT  {'  '.join(number(value) for value in box)} ;")
            split += 1
        continue
    output.append(line)
    if pin and words[:1] == ["LAYER"]:
        for extra in moved.pop((pin, words[1]), []):
            output.append(f"        {extra}")
    if pin and words == ["END", pin]:
        pin = None

if moved:
    raise SystemExit(f"abstract_pins.py: no port layer found for {sorted(moved)}")
if not dropped or not split:
    raise SystemExit(f"abstract_pins.py: {len(dropped)} pin wires and {split} supply pieces, expected both")
open(target, "w").write("\n".join(output))
print(f"abstract_pins.py: {len(dropped)} pin wires joined to their pins, supply pins written as {split} pieces")
