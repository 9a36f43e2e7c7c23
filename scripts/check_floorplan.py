# usage: make check-floorplan (CHECK_DB and the SLICE_* settings of flow/Makefile.flow in the environment)

import os
import re
import sys
import tomllib

import odb

# targets of the specification's floorplan
# Utilization is the area of the macros and of every standard cell (taps, endcaps, clock tree and
# repair buffers included, fill and decap left out) over the core area. The width is set by the
# macro row and the height by whole rows, so the nearest core can miss 53% by one row's share
# (0.17 points at 317 rows), and 0.2 points are accepted.
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 0.2
# the design area at RTL freeze (run slice-route-5), from which the outline was derived
FROZEN_AREA_UM2 = 7881.5
ASPECT = 2.0
ASPECT_TOLERANCE = 0.01
CHANNEL_UM = 10.0
MACRO = "fakeram_256x64"
MACROS = 8
BAND_SHARE = 1.0 / 3.0
# An ICGx1 gives some 357 ps of slew on a macro clock pin at SS, so x5 is the weakest allowed.
GATE_STRENGTH = 5
GATE_DISTANCE_UM = 5.0
CHAINS = 4

results = []


def check(name, passed, detail):
    results.append((name, bool(passed), detail))


def setting(name):
    if name not in os.environ:
        raise SystemExit(f"FAIL settings: {name} is not in the environment")
    return os.environ[name]


def um(value):
    return value / dbu


def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def is_port(found, name):
    return isinstance(found, odb.dbBTerm) and found.getName() == name


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def source_through_buffers(net):
    """The port or cell output behind any chain of buffers that drives the net."""
    for _ in range(64):
        if net is None:
            return None
        found = driver(net)
        if found is None or isinstance(found, odb.dbBTerm):
            return found
        inst = found.getInst()
        if not inst.getMaster().getName().startswith("BUF"):
            return found
        net = inst.findITerm("A").getNet()
    return None


database = odb.read_db(odb.dbDatabase.create(), os.environ["CHECK_DB"])
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
with open("signoff/gsu_slice.limits.toml", "rb") as file:
    limits = tomllib.load(file)

# outline
aspect = die.dx() / die.dy()
check("outline", abs(aspect / ASPECT - 1.0) <= ASPECT_TOLERANCE,
      f"die {um(die.dx()):.3f} x {um(die.dy()):.3f} um, width over height {aspect:.4f}")
goal = [item["max"] for item in limits.get("goal", []) if item.get("figure") == "die_area_um2"]
die_area = um(die.dx()) * um(die.dy())
check("outline area", goal and die_area <= goal[0],
      f"die {die_area:.1f} um2, goal at most {goal[0] if goal else 'missing'} um2")

# macros
macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == MACRO]
check("macro count", len(macros) == MACROS, f"{len(macros)} {MACRO}")
halo = float(setting("SLICE_MACRO_HALO"))
check("macro halo setting", halo >= 1.0, f"row keep-out {halo} um around each macro")
channel_setting = float(setting("SLICE_MACRO_CHANNEL"))
check("channel setting", abs(channel_setting - CHANNEL_UM) < 1e-6, f"{channel_setting} um")

m4_tracks = set(block.findTrackGrid(tech.findLayer("M4")).getGridY())
pairs = {}
for inst in macros:
    name = inst.getName()
    box = inst.getBBox()
    status = inst.getPlacementStatus()
    check(f"macro {name} fixed", status in ("FIRM", "LOCKED", "COVER"), status)
    check(f"macro {name} inside core",
          core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
          and core.yMin() <= box.yMin() and box.yMax() <= core.yMax(), "")
    check(f"macro {name} on north edge", core.yMax() - box.yMax() <= 1.0 * dbu,
          f"top {um(box.yMax()):.3f} um, core top {um(core.yMax()):.3f} um")
    pin_edges = set()
    off_track = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        pin = iterm.getBBox()
        pin_edges.add("west" if pin.xMin() == box.xMin() else "east" if pin.xMax() == box.xMax() else "inner")
        if (pin.yMin() + pin.yMax()) // 2 not in m4_tracks:
            off_track += 1
    check(f"macro {name} pins on M4 tracks", off_track == 0, f"{off_track} pins off track")
    digits = "".join(character if character.isdigit() else " " for character in name.split("bank", 1)[-1]).split()
    if "bank" not in name or len(digits) < 2:
        check(f"macro {name} bank and index", False, "the name gives no bank and macro index")
        continue
    bank, index = int(digits[0]), int(digits[1])
    pairs.setdefault(index, {})[bank] = (inst, pin_edges)

for index in sorted(pairs):
    pair = pairs[index]
    if set(pair) != {0, 1}:
        check(f"pair {index}", False, f"banks {sorted(pair)}, one macro of each bank expected")
        continue
    west, west_edges = pair[0]
    east, east_edges = pair[1]
    check(f"pair {index} orientation", west.getOrient() == "MY" and east.getOrient() == "R0",
          f"bank 0 {west.getOrient()}, bank 1 {east.getOrient()}")
    check(f"pair {index} pins face the channel", west_edges == {"east"} and east_edges == {"west"},
          f"bank 0 pins on {sorted(west_edges)} edge, bank 1 on {sorted(east_edges)} edge")
    channel = um(east.getBBox().xMin() - west.getBBox().xMax())
    check(f"pair {index} channel", abs(channel - CHANNEL_UM) < 0.0015, f"{channel:.3f} um")

# keep-outs around macros
margin = int(round(halo * dbu))
macro_boxes = [corners(inst.getBBox()) for inst in macros]
keep_out = [(x0 - margin, y0 - margin, x1 + margin, y1 + margin) for x0, y0, x1, y1 in macro_boxes]
intruders = [inst.getName() for inst in block.getInsts()
             if not inst.getMaster().isBlock() and any(overlap(corners(inst.getBBox()), zone) for zone in keep_out)]
check("macro keep-outs", not intruders, f"{len(intruders)} cells inside, such as {intruders[:3]}"
      if intruders else f"no cell within {halo} um of a macro")
rows_under = [row.getName() for row in block.getRows()
              if any(overlap(corners(row.getBBox()), zone) for zone in macro_boxes)]
check("rows under macros", not rows_under, f"{len(rows_under)} rows")

# utilization
unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
check("placement", not unplaced, f"{len(unplaced)} instances unplaced")
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
           if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
core_area = core.area() / dbu / dbu
frozen = 100.0 * FROZEN_AREA_UM2 / core_area
check("outline utilization", abs(frozen - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
      f"the design area at RTL freeze ({FROZEN_AREA_UM2} um2) fills {frozen:.2f}% of the "
      f"{core_area:.1f} um2 core, target {UTILIZATION_PCT} +/- {UTILIZATION_TOLERANCE_PCT}%")
utilization = 100.0 * area / core.area()
# At placement the clock tree and repair buffers are still to come, so the figure is only bounded
# above there. The routed database is held to the target.
if setting("CHECK_STAGE") == "final":
    check("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
          f"{utilization:.2f}% of the core, target {UTILIZATION_PCT} +/- {UTILIZATION_TOLERANCE_PCT}%")
else:
    check("utilization", utilization <= UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT,
          f"{utilization:.2f}% of the core at placement, at most {UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT}%")

# pins
top_layer = limits["routing"]["top_layer"]
supply_layer = limits["routing"]["top_supply_layer"]
layer_order = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getRoutingLevel() > 0}
span = float(setting("SLICE_PIN_SPAN"))
centre = float(setting("SLICE_PIN_CENTRE")) * dbu
misplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        check(f"supply pins {bterm.getName()}", layers == {supply_layer}, f"on {sorted(layers)}")
        continue
    for pin in bterm.getBPins():
        box = pin.getBBox()
        layer = pin.getBoxes()[0].getTechLayer().getName()
        middle = (box.xMin() + box.xMax()) / 2
        if box.yMin() != die.yMin() or abs(middle - centre) > span * dbu / 2 \
                or layer_order[layer] > layer_order[top_layer]:
            misplaced.append(f"{bterm.getName()} ({um(middle):.2f}, {um(box.yMin()):.2f}) {layer}")
check("pin sides", not misplaced, f"{len(misplaced)} pins off the south edge span, such as {misplaced[:3]}"
      if misplaced else f"every signal pin on the south edge within {span / 2} um of x = {um(centre):.1f} um")
clock = block.findBTerm("clk").getBPins()[0].getBBox()
check("clock pin", abs((clock.xMin() + clock.xMax()) / 2 - centre) <= 1.0 * dbu,
      f"clk at {um((clock.xMin() + clock.xMax()) / 2):.3f} um")

# routing layers
check("top layer setting", setting("SLICE_TOP_LAYER") == top_layer,
      f"flow {setting('SLICE_TOP_LAYER')}, specification {top_layer}")
high = set()
for net in block.getNets():
    for swire in net.getSWires():
        for wire in swire.getWires():
            layer = wire.getTechLayer()
            if not wire.isVia() and layer.getRoutingLevel() > layer_order[supply_layer]:
                high.add(layer.getName())
check("supply layers", not high, f"supply wires on {sorted(high)}" if high else f"up to {supply_layer}")

# reserved band
band = float(setting("SLICE_BAND_DEPTH"))
m6 = tech.findLayer("M6")
obstructed = [obstruction.getBBox() for obstruction in block.getObstructions()
              if obstruction.getBBox().getTechLayer().getName() == "M6"]
covered = any(box.xMin() <= die.xMin() and box.xMax() >= die.xMax() and box.yMin() <= die.yMin()
              and box.yMax() >= die.yMin() + band * dbu for box in obstructed)
check("band blockage", covered, f"M6 obstruction over the {band} um band along the south edge")
straps = [(box.yMin(), box.yMax()) for net in block.getNets() for swire in net.getSWires()
          for box in swire.getWires() if not box.isVia() and box.getTechLayer().getName() == "M6"]
band_top = die.yMin() + band * dbu
pitch = 5.4 * dbu
in_band = [(low, high) for low, high in straps if high > die.yMin() and low < band_top]
check("band straps", len(in_band) >= 2 * int(band * dbu // pitch),
      f"{len(in_band)} M6 supply straps cross the band, {2 * int(band * dbu // pitch)} expected at a {pitch / dbu} um pitch")
tracks = block.findTrackGrid(m6).getGridY()
clearance = m6.getSpacing() + m6.getWidth() // 2
free = [y for y in tracks if y <= die.yMin() + band * dbu
        and not any(low - clearance < y < high + clearance for low, high in straps)]
check("free M6 tracks", len(free) >= BAND_SHARE * len(tracks),
      f"{len(free)} free tracks in the band of {len(tracks)} M6 tracks, at least {len(tracks) * BAND_SHARE:.0f} needed")

# macro clock gates
# Each macro's clock comes from a gate of its own, beside the pin, in the channel that the pin faces.
for inst in block.getInsts():
    if inst.getMaster().getName() != MACRO:
        continue
    name = inst.getName()
    pin = inst.findITerm("clk")
    net = pin.getNet()
    gate = driver(net) if net else None
    cell = gate.getInst().getMaster().getName() if isinstance(gate, odb.dbITerm) else ""
    strength = re.match(r"ICGx(\d+)", cell)
    if not strength or int(strength.group(1)) < GATE_STRENGTH:
        check(f"macro {name} clock gate", False, f"clock pin driven by {cell or 'no cell'}, ICGx{GATE_STRENGTH} or stronger expected")
        continue
    loads = [iterm for iterm in net.getITerms() if iterm != gate]
    pin_box = pin.getBBox()
    gate_box = gate.getBBox()
    distance = um(abs((pin_box.xMin() + pin_box.xMax()) - (gate_box.xMin() + gate_box.xMax())) // 2
                  + abs((pin_box.yMin() + pin_box.yMax()) - (gate_box.yMin() + gate_box.yMax())) // 2)
    macro_box = inst.getBBox()
    gate_inst = gate.getInst().getBBox()
    facing = gate_inst.xMin() >= macro_box.xMax() if pin_box.xMax() == macro_box.xMax() else gate_inst.xMax() <= macro_box.xMin()
    check(f"macro {name} clock gate", len(loads) == 1 and distance <= GATE_DISTANCE_UM and facing,
          f"{cell} {gate.getInst().getName()}, {len(loads)} loads, {distance:.2f} um from the pin, "
          f"{'in' if facing else 'outside'} the channel")

# scan
plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
check("scan flops", not plain, f"{len(plain)} flops without scan, such as {plain[:3]}")
# Spare flops stand unconnected, with every input tied low, until a change takes them.
flops = {inst.getName() for inst in block.getInsts()
         if inst.getMaster().getName().startswith("SDF") and not inst.getName().startswith("spare_")}
loose = [inst.getName() for inst in block.getInsts()
         if inst.getMaster().getName().startswith(("SDF", "ICG")) and not inst.getName().startswith("spare_")
         and not is_port(source_through_buffers(inst.findITerm("SE").getNet()), "scan_en")]
check("scan enables", not loose, f"{len(loose)} SE pins not on scan_en, such as {loose[:3]}")
chained = []
lengths = []
for chain in range(CHAINS):
    members = []
    found = source_through_buffers(block.findBTerm(f"scan_out[{chain}]").getNet())
    while isinstance(found, odb.dbITerm) and found.getMTerm().getName() == "QN" \
            and found.getInst().getName() in flops and len(members) <= len(flops):
        members.append(found.getInst().getName())
        found = source_through_buffers(found.getInst().findITerm("SI").getNet())
    ends = is_port(found, f"scan_in[{chain}]")
    check(f"scan chain {chain}", ends and members,
          f"{len(members)} flops from scan_in[{chain}] to scan_out[{chain}]" if ends
          else f"broken after {len(members)} flops")
    chained += members
    lengths.append(len(members))
check("scan coverage", sorted(chained) == sorted(flops),
      f"{len(set(chained))} of {len(flops)} scan flops in chains, {len(chained) - len(set(chained))} repeated")
check("scan balance", lengths and max(lengths) - min(lengths) <= 1, f"chain lengths {lengths}")

for name, passed, detail in results:
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
failed = sum(1 for _, passed, _ in results if not passed)
print(f"{len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
