# Each new flop must stand on a chain of the stitch list, wired to its neighbours there, with SE on
# scan_en and CLK on the clock leaf that its spare had in the base.

import os
import sys

import odb

PASSING = ("BUF", "HB", "INV", "CKINV", "CKBUF")
MAX_STAGES = 50


def setting(name):
    if name not in os.environ:
        raise SystemExit(f"FAIL settings: {name} is not in the environment")
    path = os.environ[name]
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL missing {path}")
    return path


def load(path):
    db = odb.dbDatabase.create()
    if not odb.read_db(db, path):
        raise SystemExit(f"FAIL {path} could not be read")
    return db.getChip().getBlock()


def passes(inst):
    return inst.getMaster().getName().startswith(PASSING)


def source(net):
    """The port or cell output behind a net, through buffers and inverters."""
    for _ in range(MAX_STAGES):
        if net is None:
            return "open"
        if net.getBTerms():
            return f"port {net.getBTerms()[0].getName()}"
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return f"{len(drivers)} drivers on {net.getName()}"
        inst = drivers[0].getInst()
        if not passes(inst):
            return f"{inst.getName()}/{drivers[0].getMTerm().getName()}"
        net = pin_net(inst, "A")
    return f"more than {MAX_STAGES} stages"


def reaches_port(net, port):
    seen = set()
    pending = [net]
    while pending and len(seen) < MAX_STAGES * 10:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and passes(inst):
                pending += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
    return False


def pin_net(inst, pin):
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm else None


block = load(setting("CHECK_DB"))
base = load(setting("CHECK_BASE_DB"))

chains = {}
with open(setting("CHECK_CHAINS")) as listing:
    for line in listing:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2 or not fields[0].isdigit():
            raise SystemExit(f"FAIL unreadable stitch list line: {line.strip()}")
        chains.setdefault(int(fields[0]), []).append(fields[1])
places = {}
for chain, members in chains.items():
    for position, name in enumerate(members):
        places.setdefault(name, []).append((chain, position))

flops = []
with open(setting("CHECK_FLOPS")) as listing:
    for line in listing:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2:
            raise SystemExit(f"FAIL unreadable flop line, flop and spare expected: {line.strip()}")
        flops.append(fields)
if not flops:
    raise SystemExit(f"FAIL no flops listed in {os.environ['CHECK_FLOPS']}")

failed = 0
for name, spare in flops:
    inst = block.findInst(name)
    if inst is None:
        print(f"FAIL {name}: no such instance")
        failed += 1
        continue
    faults = []
    notes = []

    # place in the stitch list
    place = places.get(name, [])
    if len(place) != 1:
        faults.append("on no chain of the stitch list" if not place else f"listed {len(place)} times")
    else:
        chain, position = place[0]
        members = chains[chain]
        ahead = f"port scan_in[{chain}]" if position == 0 else f"{members[position - 1]}/QN"
        seen = source(pin_net(inst, "SI"))
        if seen != ahead:
            faults.append(f"scan input from {seen}, the stitch list puts {ahead} ahead of it")
        if position + 1 < len(members):
            follower = block.findInst(members[position + 1])
            seen = source(pin_net(follower, "SI")) if follower else "no such instance"
            if seen != f"{name}/QN":
                faults.append(f"its follower {members[position + 1]} takes its scan input from {seen}")
        elif not reaches_port(pin_net(inst, "QN"), f"scan_out[{chain}]"):
            faults.append(f"last on chain {chain}, but QN does not reach scan_out[{chain}]")
        notes.append(f"chain {chain}, flop {position + 1} of {len(members)}")

    # scan enable
    seen = source(pin_net(inst, "SE"))
    if seen != "port scan_en":
        faults.append(f"SE from {seen}")

    # clock leaf of the spare in the base
    clock = pin_net(inst, "CLK")
    spare_inst = base.findInst(spare)
    spare_clock = pin_net(spare_inst, "CLK") if spare_inst else None
    if spare_clock is None:
        faults.append(f"the base has no clocked spare {spare}")
    elif clock is None or clock.getName() != spare_clock.getName():
        faults.append(f"CLK on {clock.getName() if clock else 'no net'}, "
                      f"{spare} was on {spare_clock.getName()} in the base")
    else:
        notes.append(f"CLK on {clock.getName()} as {spare} in the base")

    if faults:
        failed += 1
        print(f"FAIL {name}: " + "; ".join(faults))
    else:
        print(f"PASS {name}: " + ", ".join(notes))

print(f"{len(flops) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
