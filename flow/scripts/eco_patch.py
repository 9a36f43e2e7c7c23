"""Functional patch of the slice's final netlist from the revision's synthesis.

usage: eco_patch.py BASE_TABLE REVISED_TABLE BASE_CHAINS OUT_FOLDER
"""

import itertools
import re
import sys
from collections import defaultdict

import numpy

PATTERNS = 1 << 14
SPARE_RADIUS = 15000           # dbu, 15 um
REUSE_RADIUS = 20000
SCAN_CHAINS = 4
MASK = (1 << PATTERNS) - 1
SHORT_BITS = 2048
SHORT = (1 << SHORT_BITS) - 1
CANDIDATES = 8
# A signature with fewer ones or zeros than this is too quiet to name a net: a full or empty
# field that the patterns seldom reach would pass for a constant.
QUIET = PATTERNS // 256
SEED = 20240601
VALIDATION_SEED = 4099
CHECK_SEED = 77


# netlists
class Inst:
    __slots__ = ("name", "master", "x", "y", "inputs", "outputs")

    def __init__(self, name, master, x=0, y=0):
        self.name, self.master, self.x, self.y = name, master, int(x), int(y)
        self.inputs = {}
        self.outputs = {}


class Netlist:
    def __init__(self, path=None):
        self.ports = {}
        self.insts = {}
        self.functions = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(set)
        if path is None:
            return
        with open(path) as table:
            for line in table:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "port":
                    self.ports[fields[1]] = (fields[2], fields[3])
                elif fields[0] == "inst":
                    inst = Inst(*fields[1:5])
                    for pin in fields[5:]:
                        name, direction, net = pin.split("=", 2)
                        (inst.outputs if direction == "output" else inst.inputs)[name] = net
                    self.insts[inst.name] = inst
                elif fields[0] == "function":
                    self.functions[fields[1]][fields[2]] = fields[3]
        self.index()

    def index(self):
        self.driver = {}
        self.loads = defaultdict(set)
        for name, (direction, net) in self.ports.items():
            if direction == "input":
                self.driver[net] = ("port", name)
            else:
                self.loads[net].add(("port", name))
        for inst in self.insts.values():
            for pin, net in inst.outputs.items():
                self.driver[net] = (inst.name, pin)
            for pin, net in inst.inputs.items():
                self.loads[net].add((inst.name, pin))

    def copy(self):
        other = Netlist()
        other.ports = dict(self.ports)
        other.functions = defaultdict(dict, {k: dict(v) for k, v in self.functions.items()})
        for inst in self.insts.values():
            twin = Inst(inst.name, inst.master, inst.x, inst.y)
            twin.inputs = dict(inst.inputs)
            twin.outputs = dict(inst.outputs)
            other.insts[inst.name] = twin
        other.index()
        return other

    def add(self, inst):
        self.insts[inst.name] = inst
        for pin, net in inst.outputs.items():
            self.driver[net] = (inst.name, pin)
        for pin, net in inst.inputs.items():
            self.loads[net].add((inst.name, pin))

    def connect(self, name, pin, net, output=False):
        inst = self.insts[name]
        side = inst.outputs if output else inst.inputs
        old = side.get(pin)
        if old is not None:
            if output:
                del self.driver[old]
            else:
                self.loads[old].discard((name, pin))
        if net is None:
            side.pop(pin, None)
            return
        side[pin] = net
        if output:
            self.driver[net] = (name, pin)
        else:
            self.loads[net].add((name, pin))

    def remove(self, name):
        inst = self.insts.pop(name)
        for net in inst.outputs.values():
            del self.driver[net]
        for pin, net in inst.inputs.items():
            self.loads[net].discard((name, pin))


def audible(signature):
    ones = signature.bit_count()
    return QUIET <= ones <= PATTERNS - QUIET


def kind(master):
    if master.startswith(("DFF", "SDF")):
        return "flop"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith("fakeram"):
        return "macro"
    return "logic"


def register(name):
    """A register's name without the cell type that synthesis appended."""
    return name.split("$", 1)[0]


def group_of(name):
    return "status" if name.startswith("u_status/") else "accum"


def compile_function(text):
    code = text.replace("!", "~").replace("*", "&").replace("+", "|")
    code = re.sub(r"\b1\b", "MASK", code)
    return compile(code, text, "eval")


def truth_table(functions, master):
    pins = sorted(set(re.findall(r"[A-Za-z_]\w*", " ".join(functions[master].values()))))
    rows = 1 << len(pins)
    values = {pin: sum(1 << row for row in range(rows) if row >> bit & 1) for bit, pin in enumerate(pins)}
    values["MASK"] = (1 << rows) - 1
    outputs = tuple((pin, eval(compile_function(text), {}, dict(values)) & values["MASK"])
                    for pin, text in sorted(functions[master].items()))
    return outputs, tuple(pins)


# patterns
# A quarter of the patterns is uniform, a quarter leans to 1 or to 0, and half draws every bus
# from a small pool of words shared by all buses (zero, all ones, four random words, some with a
# few bits flipped), so that equal buses, full counters and empty fields occur often.
def leaf_values(names, seed):
    generator = numpy.random.default_rng(seed)
    quarter = PATTERNS // 4
    words = generator.integers(0, 1 << 63, size=(PATTERNS, 4), dtype=numpy.int64).astype(numpy.uint64)
    pool = numpy.concatenate([numpy.zeros((PATTERNS, 1), numpy.uint64),
                              numpy.full((PATTERNS, 1), numpy.iinfo(numpy.uint64).max, numpy.uint64),
                              words], axis=1)
    buses = defaultdict(list)
    for name in names:
        match = re.match(r"(.*)\\\[(\d+)\\\]$", name) or re.match(r"(.*)\[(\d+)\]$", name)
        if match:
            buses[match.group(1)].append((name, int(match.group(2))))
        else:
            buses[name].append((name, 0))
    values = {}
    for bus, bits in sorted(buses.items()):
        choice = generator.integers(0, pool.shape[1], size=PATTERNS)
        chosen = pool[numpy.arange(PATTERNS), choice]
        for name, position in bits:
            bit = ((chosen >> numpy.uint64(position % 64)) & numpy.uint64(1)).astype(bool)
            bit[3 * quarter:] ^= generator.random(quarter) < 1.0 / 32
            bit[:quarter] = generator.random(quarter) < 0.5
            bit[quarter:quarter + quarter // 2] = generator.random(quarter // 2) < 0.85
            bit[quarter + quarter // 2:2 * quarter] = generator.random(quarter // 2) < 0.15
            values[name] = int.from_bytes(numpy.packbits(bit, bitorder="little").tobytes(), "little")
    return values


def leaf_names(netlists):
    names = set()
    for netlist in netlists:
        for inst in netlist.insts.values():
            if kind(inst.master) == "flop":
                names.add("reg:" + register(inst.name))
            elif kind(inst.master) == "macro":
                names.update(f"macro:{inst.name}/{pin}" for pin in inst.outputs)
        names.update("port:" + p for p, (d, _) in netlist.ports.items() if d == "input")
        names.update("undriven:" + n for n in netlist.loads if n not in netlist.driver)
    return sorted(names)


class Simulation:
    """Signatures of nets, with register outputs, macro outputs and input ports free."""

    def __init__(self, netlist, values, held, renamed=None):
        self.netlist = netlist
        self.values = values
        self.held = held
        self.codes = {}
        self.signature = {}
        self.leaf = {}
        renamed = renamed or {}
        for inst in netlist.insts.values():
            category = kind(inst.master)
            if category == "flop":
                for net in inst.outputs.values():
                    self.leaf[net] = "reg:" + renamed.get(inst.name, register(inst.name))
            elif category == "macro":
                for pin, net in inst.outputs.items():
                    self.leaf[net] = f"macro:{inst.name}/{pin}"
        for name, (direction, net) in netlist.ports.items():
            if direction == "input":
                self.leaf[net] = "port:" + name

    def code(self, master, pin):
        key = (master, pin)
        if key not in self.codes:
            self.codes[key] = compile_function(self.netlist.functions[master][pin])
        return self.codes[key]

    def evaluate(self, inst, inputs):
        scope = dict(inputs)
        scope["MASK"] = MASK
        return {pin: eval(self.code(inst.master, pin), {}, scope) & MASK for pin in inst.outputs}

    def of(self, net):
        if net in self.signature:
            return self.signature[net]
        stack = [net]
        active = set()
        while stack:
            top = stack[-1]
            if top in self.signature:
                stack.pop()
                continue
            if top in self.leaf:
                name = self.leaf[top]
                port = name.split(":", 1)[1]
                if name.startswith("port:") and port in self.held:
                    self.signature[top] = MASK if self.held[port] else 0
                else:
                    self.signature[top] = self.values[name]
                stack.pop()
                continue
            driver = self.netlist.driver.get(top)
            if driver is None:
                self.signature[top] = self.values.get("undriven:" + top, 0)
                stack.pop()
                continue
            inst = self.netlist.insts[driver[0]]
            if kind(inst.master) != "logic":
                raise ValueError(f"{top} is driven by {inst.name} ({inst.master}) inside logic")
            waiting = [n for n in inst.inputs.values() if n not in self.signature]
            if waiting:
                if top in active:
                    raise SystemExit(f"eco: combinational loop through {inst.name}")
                active.add(top)
                stack.extend(waiting)
                continue
            outputs = self.evaluate(inst, {p: self.signature[n] for p, n in inst.inputs.items()})
            for pin, value in outputs.items():
                self.signature[inst.outputs[pin]] = value
            stack.pop()
        return self.signature[net]


def clock_source(netlist, inst):
    """The clock gate above a flop, or None when its clock comes from the clk port through buffers."""
    net = inst.inputs.get("CLK")
    while True:
        driver = netlist.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco: the clock of {inst.name} is undriven at {net}")
        if driver[0] == "port":
            return None
        source = netlist.insts[driver[0]]
        if kind(source.master) == "gate":
            return source
        if not re.match(r"(BUF|INV|CKINV)", source.master):
            raise SystemExit(f"eco: the clock of {inst.name} passes {source.name} ({source.master})")
        net = source.inputs["A"]


def registers(netlist, renamed=None):
    """Register name to flop, the spare flops that hold a register under the register's name."""
    renamed = renamed or {}
    result = {}
    for inst in netlist.insts.values():
        if kind(inst.master) != "flop":
            continue
        if inst.name.startswith("spare_") and inst.name not in renamed:
            continue
        result[renamed.get(inst.name, register(inst.name))] = inst
    return result


def endpoint_pins(netlist, simulation, renamed=None):
    """Every endpoint pin with its signature: flop data, clock gate enables, macro inputs, outputs.

    Registers and gates are keyed by register names, so that both netlists can be compared."""
    pins = {}
    flops = registers(netlist, renamed)
    gates = {}
    for name, inst in flops.items():
        gate = clock_source(netlist, inst)
        pins[("reg", name)] = ((inst.name, "D"), simulation.of(inst.inputs["D"]))
        if gate is not None:
            gates.setdefault(gate.name, []).append(name)
    for gate_name, members in gates.items():
        gate = netlist.insts[gate_name]
        pins[("gate", tuple(sorted(members)))] = ((gate_name, "ENA"), simulation.of(gate.inputs["ENA"]))
    for inst in netlist.insts.values():
        if kind(inst.master) == "macro":
            for pin, net in inst.inputs.items():
                if pin != "clk":
                    pins[("macro", f"{inst.name}/{pin}")] = ((inst.name, pin), simulation.of(net))
    for name, (direction, net) in netlist.ports.items():
        if direction == "output" and not name.startswith("scan_out"):
            driver = netlist.driver[net]
            inst = netlist.insts[driver[0]]
            if re.match(r"BUF", inst.master):
                pins[("port", name)] = ((inst.name, "A"), simulation.of(inst.inputs["A"]))
            else:
                pins[("port", name)] = (("port", name), simulation.of(net))
    return pins


def next_states(netlist, simulation, renamed=None):
    """Next state of every register (its output's polarity), macro inputs and outputs, by name."""
    result = {}
    for name, inst in registers(netlist, renamed).items():
        gate = clock_source(netlist, inst)
        data = simulation.of(inst.inputs["D"])
        state = simulation.of(inst.outputs["QN"])
        if gate is None:
            result[("reg", name)] = ~data & MASK
        else:
            enable = simulation.of(gate.inputs["ENA"]) | simulation.of(gate.inputs["SE"])
            result[("reg", name)] = (enable & ~data | ~enable & state) & MASK
    for inst in netlist.insts.values():
        if kind(inst.master) == "macro":
            for pin, net in inst.inputs.items():
                if pin != "clk":
                    result[("macro", f"{inst.name}/{pin}")] = simulation.of(net)
    for name, (direction, net) in netlist.ports.items():
        if direction == "output" and not name.startswith("scan_out"):
            result[("port", name)] = simulation.of(net)
    return result


class Patch:
    def __init__(self, base, revised, values, note):
        self.base = base
        self.revised = revised
        self.work = base.copy()
        for master, pins in revised.functions.items():
            self.work.functions[master].update(pins)
        self.values = values
        self.note = note
        self.renamed = {}            # spare flop -> register
        self.realized = {}           # revised net -> work net
        self.new_cells = []          # names of cells that the patch adds
        self.count = 0
        self.revised_sim = Simulation(revised, values, {"scan_en": 0, "test_mode": 0})
        self.cost_memo = {}
        self.refresh()

    def refresh(self):
        """Signatures of the working netlist, and its nets by signature."""
        self.sim = Simulation(self.work, self.values, {"scan_en": 0, "test_mode": 0}, self.renamed)
        test = Simulation(self.work, self.values, {"scan_en": 1, "test_mode": 1}, self.renamed)
        self.clock_nets = set()
        for inst in self.work.insts.values():
            if kind(inst.master) in ("flop", "gate", "macro"):
                net = inst.inputs.get("CLK") or inst.inputs.get("clk")
                while net and net not in self.clock_nets:
                    self.clock_nets.add(net)
                    driver = self.work.driver.get(net)
                    if not driver or driver[0] == "port":
                        break
                    source = self.work.insts[driver[0]]
                    net = source.inputs.get("A") if kind(source.master) == "logic" else source.inputs.get("CLK")
        self.by_signature = defaultdict(list)
        for net, driver in self.work.driver.items():
            if net in self.clock_nets or (driver[0] != "port" and driver[0].startswith("spare_")):
                continue
            try:
                signature = self.sim.of(net)
                if test.of(net) != signature:
                    continue
            except ValueError:
                continue
            self.by_signature[signature].append(net)

    def fresh_net(self):
        self.count += 1
        return f"eco_net_{self.count}"

    def add_cell(self, master, group, inputs, outputs):
        self.count += 1
        name = f"eco_{group}_{self.count}"
        inst = Inst(name, master)
        inst.inputs = dict(inputs)
        inst.outputs = dict(outputs)
        self.work.add(inst)
        self.new_cells.append(name)
        return name

    def through_buffers(self, name, pin):
        """The input pin where a rewiring of this pin lands, ahead of buffers that serve it alone.

        Hold and repair buffers in front of an endpoint stay in place that way."""
        while name != "port":
            net = self.work.insts[name].inputs[pin]
            driver = self.work.driver.get(net)
            if not driver or driver[0] == "port" or self.work.loads.get(net) != {(name, pin)}:
                break
            source = self.work.insts[driver[0]]
            if kind(source.master) != "logic" or not re.match(r"(BUF|HB)", source.master):
                break
            name, pin = source.name, "A"
        return name, pin

    def location(self, net):
        driver = self.work.driver.get(net)
        if not driver or driver[0] == "port":
            return None
        inst = self.work.insts[driver[0]]
        return inst.x, inst.y

    def nearest(self, nets, anchor, forbidden):
        choices = [n for n in nets if n not in forbidden]
        if not choices:
            return None

        def distance(net):
            place = self.location(net)
            if place is None or anchor is None:
                return (1 << 40, net)
            return (abs(place[0] - anchor[0]) + abs(place[1] - anchor[1]), net)
        return min(choices, key=distance)

    def leaf(self, net):
        """The working net of a revised register, macro or port, or None for logic."""
        driver = self.revised.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco: revised net {net} is undriven")
        if driver[0] == "port":
            return None
        inst = self.revised.insts[driver[0]]
        if kind(inst.master) == "flop":
            flop = registers(self.work, self.renamed)[register(inst.name)]
            return flop.outputs["QN"]
        if kind(inst.master) == "macro":
            return self.work.insts[inst.name].outputs[driver[1]]
        return None

    def cost(self, net):
        """Cells that realize() would add for a revised net, sharing aside."""
        if net in self.cost_memo:
            return self.cost_memo[net]
        signature = self.revised_sim.of(net)
        if net in self.realized or self.leaf(net) is not None or \
                (audible(signature) and self.by_signature.get(signature)):
            result = 0
        else:
            inst = self.revised.insts[self.revised.driver[net][0]]
            result = 1 + sum(self.cost(n) for n in inst.inputs.values())
            if audible(signature) and self.by_signature.get(~signature & MASK):
                result = min(result, 1)
        self.cost_memo[net] = result
        return result

    def upstream(self, net, forbidden):
        """Whether a working net reads any of the forbidden nets through logic."""
        if not forbidden:
            return False
        seen = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in forbidden:
                return True
            if top in seen:
                continue
            seen.add(top)
            driver = self.work.driver.get(top)
            if driver and driver[0] != "port" and kind(self.work.insts[driver[0]].master) == "logic":
                stack.extend(self.work.insts[driver[0]].inputs.values())
        return False

    def forget(self):
        """Drops realized nets whose function no longer matches after a rewiring."""
        for net, value in list(self.realized.items()):
            try:
                if self.sim.of(value) != self.revised_sim.of(net):
                    del self.realized[net]
            except ValueError:
                del self.realized[net]

    def realize(self, net, anchor, group, forbidden=frozenset()):
        """A working net with the function of a revised net, built from base nets where they match."""
        if net in self.realized and not self.upstream(self.realized[net], forbidden):
            return self.realized[net]
        leaf = self.leaf(net)
        if leaf is not None:
            return leaf
        signature = self.revised_sim.of(net)
        match = self.nearest([n for n in self.by_signature.get(signature, [])
                              if audible(signature) and not self.upstream(n, forbidden)], anchor, forbidden)
        if match is not None:
            return match
        inst = self.revised.insts[self.revised.driver[net][0]]
        copy = 1 + sum(self.cost(n) for n in inst.inputs.values())
        complement = self.nearest([n for n in self.by_signature.get(~signature & MASK, [])
                                   if audible(signature) and not self.upstream(n, forbidden)], anchor, forbidden)
        result = self.fresh_net()
        if complement is not None and copy > 1:
            self.add_cell("INVx1_ASAP7_75t_L", group, {"A": complement}, {"Y": result})
        else:
            inputs = {pin: self.realize(n, anchor, group, forbidden) for pin, n in sorted(inst.inputs.items())}
            outputs = {}
            for pin, output_net in inst.outputs.items():
                outputs[pin] = result if output_net == net else self.fresh_net()
                if output_net != net:
                    self.realized[output_net] = outputs[pin]
            self.add_cell(inst.master, group, inputs, outputs)
        self.realized[net] = result
        self.sim.signature[result] = signature
        self.by_signature[signature].append(result)
        return result


def fanout(work, start_pins):
    """Nets and cells downstream of some input pins, through logic only, in evaluation order."""
    levels = {}
    order = []
    seen = set()
    stack = [name for name, _ in start_pins]
    cells = set()
    while stack:
        name = stack.pop()
        if name in cells or name == "port":
            continue
        inst = work.insts[name]
        if kind(inst.master) != "logic":
            continue
        cells.add(name)
        for net in inst.outputs.values():
            for load, _ in work.loads.get(net, ()):
                stack.append(load)
    # topological order inside the cone
    indegree = {}
    for name in cells:
        inst = work.insts[name]
        indegree[name] = sum(1 for net in inst.inputs.values()
                             if work.driver.get(net, ("",))[0] in cells)
    ready = [name for name, count in indegree.items() if count == 0]
    while ready:
        name = ready.pop()
        order.append(name)
        for net in work.insts[name].outputs.values():
            for load, _ in work.loads.get(net, ()):
                if load in indegree:
                    indegree[load] -= 1
                    if indegree[load] == 0:
                        ready.append(load)
    if len(order) != len(cells):
        raise SystemExit("eco: combinational loop in a fanout cone")
    nets = {net for name in cells for net in work.insts[name].outputs.values()}
    return order, nets


def main():
    base_path, revised_path, chains_path, out = sys.argv[1:5]
    base = Netlist(base_path)
    revised = Netlist(revised_path)
    report = open(f"{out}/eco_patch.txt", "w")

    def note(text):
        print(text)
        report.write(text + "\n")

    # signatures
    # Both netlists run on the same patterns, with every register output, macro output and input
    # port free under the same name and scan_en and test_mode at 0. Nets of equal signature are
    # taken as equal, and the formal equivalence of sign-off has the last word.
    values = leaf_values(leaf_names([base, revised]), SEED)
    patch = Patch(base, revised, values, note)
    revised_pins = endpoint_pins(revised, patch.revised_sim)
    base_pins = endpoint_pins(base, patch.sim)

    # the revision's registers, clock gates and outputs against the base's
    revised_flops = registers(revised)
    base_flops = registers(base)
    new_registers = sorted(set(revised_flops) - set(base_flops))
    lost = sorted(set(base_flops) - set(revised_flops))
    if lost:
        raise SystemExit(f"eco: {len(lost)} base registers are gone in the revision, first {lost[:5]}")
    revised_gate = {}
    for key, (pin, _) in revised_pins.items():
        if key[0] == "gate":
            for member in key[1]:
                revised_gate[member] = key[1]
    base_gate = {}
    for key, (pin, _) in base_pins.items():
        if key[0] == "gate":
            for member in key[1]:
                base_gate[member] = key[1]
    for name in base_flops:
        if (name in base_gate) != (name in revised_gate):
            raise SystemExit(f"eco: {name} changes between a gated and a free clock")

    # targets
    # A base gate whose registers are gated together in the revision takes the revised enable, and
    # one whose registers are all unchanged keeps its own.
    targets = {}
    for key, (pin, signature) in base_pins.items():
        if key[0] == "gate":
            for revised_key, (_, revised_signature) in revised_pins.items():
                if revised_key[0] == "gate" and \
                        tuple(m for m in revised_key[1] if m not in new_registers) == key[1]:
                    targets[pin] = revised_signature
                    break
            else:
                raise SystemExit(f"eco: the registers of clock gate {pin[0]} are gated apart in the revision")
        else:
            if key not in revised_pins:
                raise SystemExit(f"eco: endpoint {key} is gone in the revision")
            targets[pin] = revised_pins[key][1]

    # new registers on spare scan flops of their group
    spare_flops = defaultdict(list)
    for inst in base.insts.values():
        match = re.match(r"spare_(\w+?)_sdfh_\d+$", inst.name)
        if match:
            spare_flops[match.group(1)].append(inst)
    for name in new_registers:
        group = group_of(name)
        if not spare_flops[group]:
            raise SystemExit(f"eco: no spare scan flop left in group {group} for {name}")
        spare = sorted(spare_flops[group], key=lambda inst: inst.name).pop(0)
        spare_flops[group].remove(spare)
        patch.renamed[spare.name] = name
        for pin in ("D", "SE", "SI"):
            patch.work.connect(spare.name, pin, None)
        patch.work.connect(spare.name, "QN", patch.fresh_net(), output=True)
        note(f"new register {name} on {spare.name}")
    patch.refresh()
    for name in new_registers:
        spare = registers(patch.work, patch.renamed)[name]
        target = revised_flops[name]
        anchor = (spare.x, spare.y)
        data = patch.realize(target.inputs["D"], anchor, group_of(name))
        if name in revised_gate:
            # A spare flop hangs on a free clock leaf, so a register that the revision gates
            # holds its value through a mux on its data input instead.
            enable_net = None
            for key, (pin, _) in revised_pins.items():
                if key == ("gate", revised_gate[name]):
                    enable_net = revised.insts[pin[0]].inputs["ENA"]
            enable = patch.realize(enable_net, anchor, group_of(name))
            state = patch.fresh_net()
            hold = patch.fresh_net()
            mux = patch.fresh_net()
            patch.add_cell("INVx1_ASAP7_75t_L", group_of(name), {"A": spare.outputs["QN"]}, {"Y": state})
            patch.add_cell("INVx1_ASAP7_75t_L", group_of(name), {"A": enable}, {"Y": hold})
            patch.add_cell("AO22x1_ASAP7_75t_L", group_of(name),
                           {"A1": enable, "A2": data, "B1": hold, "B2": state}, {"Y": mux})
            data = mux
            note(f"new register {name} holds through a mux, the revision gates it")
        patch.work.connect(spare.name, "D", data)
    patch.refresh()
    for name in new_registers:
        spare = registers(patch.work, patch.renamed)[name]
        targets[(spare.name, "D")] = patch.sim.of(spare.inputs["D"])

    def failing():
        result = []
        for pin, target in targets.items():
            if target is None:
                continue
            net = patch.work.insts[pin[0]].inputs[pin[1]] if pin[0] != "port" else patch.work.ports[pin[1]][1]
            if patch.sim.of(net) != target:
                result.append(pin)
        return result

    wrong = failing()
    note(f"endpoints: {len(targets)} compared, {len(wrong)} changed, {len(new_registers)} new registers")
    for pin in sorted(wrong):
        note(f"changed {pin[0]}/{pin[1]}")

    # rewiring toward revised nets
    # Each rewiring is chosen on the patterns of the search and must then hold on patterns of
    # another seed, since a pin that the endpoints see only on a few patterns can fit by chance.
    values_b = leaf_values(leaf_names([base, revised]) + [f"reg:{r}" for r in patch.renamed.values()],
                           VALIDATION_SEED)
    revised_b = next_states(revised, Simulation(revised, values_b, {"scan_en": 0, "test_mode": 0}))

    def misses_b():
        states = next_states(patch.work, Simulation(patch.work, values_b, {"scan_en": 0, "test_mode": 0},
                                                    patch.renamed), patch.renamed)
        return {k for k in revised_b if states.get(k) != revised_b[k]}
    missed = misses_b()
    revised_a = next_states(revised, patch.revised_sim)
    rejected = set()
    def apply(chosen):
        forbidden = frozenset().union(*(c[6] for c in chosen))
        for score, key, loads, revised_net, inverted, fixed, downstream in chosen:
            net = key[0][0][0]
            anchor = patch.location(net) or (0, 0)
            replacement = patch.realize(revised_net, anchor, group_of(net), forbidden)
            complement = None
            for (name, pin), flipped in sorted(loads.items()):
                name, pin = patch.through_buffers(name, pin)
                if inverted != flipped:
                    if complement is None:
                        complement = patch.fresh_net()
                        patch.add_cell("INVx1_ASAP7_75t_L", group_of(net), {"A": replacement}, {"Y": complement})
                    patch.work.connect(name, pin, complement)
                else:
                    patch.work.connect(name, pin, replacement)
        patch.refresh()
        states_a = next_states(patch.work, patch.sim, patch.renamed)
        missed_a = {k for k in revised_a if states_a.get(k) != revised_a[k]}
        return misses_b(), missed_a

    def distance_b():
        states = next_states(patch.work, Simulation(patch.work, values_b, {"scan_en": 0, "test_mode": 0},
                                                    patch.renamed), patch.renamed)
        return sum((states.get(k, 0) ^ revised_b[k]).bit_count() for k in revised_b)
    distance = distance_b()

    while wrong:
        found = rectify(patch, targets, wrong, rejected)
        if not found:
            break
        # a batch of rewirings whose cones do not meet
        batch = []
        used = set()
        for candidate in found:
            reach = set(candidate[6]) | {m for m, _ in candidate[1][0]} | {pin[0] for pin in candidate[2]}
            if reach & used:
                continue
            batch.append(candidate)
            used |= reach
        before = len(wrong)
        for chosen in [batch] + ([[c] for c in batch] if len(batch) > 1 else []):
            saved = (patch.work.copy(), dict(patch.realized), list(patch.new_cells), patch.count)
            now_missed, missed_a = apply(chosen)
            now_distance = distance_b()
            if now_missed <= missed and now_missed == missed_a and \
                    (now_missed < missed or now_distance < distance):
                missed = now_missed
                distance = now_distance
                patch.forget()
                patch.cost_memo = {}
                for c in chosen:
                    note(f"rewire {len(c[2])} loads of {' '.join(m for m, _ in c[1][0])} to the revised {c[3]}"
                         f"{' inverted' if c[4] else ''}: score {c[5]:.2f}")
                if chosen is batch:
                    break
            else:
                patch.work, patch.realized, patch.new_cells, patch.count = saved
                patch.refresh()
                patch.cost_memo = {}
                if len(chosen) == 1:
                    rejected.add(chosen[0][1])
        wrong = failing()
        note(f"rewiring round: {before - len(wrong)} endpoints mended, {len(wrong)} left")
        if len(wrong) >= before and not all(c[1] in rejected for c in batch):
            break

    # cone copies for what is left
    for pin in sorted(wrong):
        inst = patch.work.insts[pin[0]]
        revised_net = revised_net_of(revised, revised_pins, targets, pin, base_pins)
        net = patch.realize(revised_net, (inst.x, inst.y), group_of(pin[0]))
        patch.work.connect(*patch.through_buffers(*pin), net)
        note(f"copy the revised cone of {pin[0]}/{pin[1]}")
    patch.refresh()
    wrong = failing()
    if wrong:
        raise SystemExit(f"eco: {len(wrong)} endpoints still differ, first {wrong[:3]}")

    finish(patch, base, revised, chains_path, out, note, targets)
    report.close()


def words(value):
    return numpy.frombuffer((value & SHORT).to_bytes(SHORT_BITS // 8, "little"), dtype=numpy.uint64)


def rectify(patch, targets, wrong, rejected):
    """Base nets whose loads toward the wrong endpoints can take a revised net instead, best first."""
    work = patch.work
    wrong_set = set(wrong)
    # cone of the wrong endpoints
    cone = set()
    stack = [work.insts[name].inputs[pin] for name, pin in wrong]
    while stack:
        net = stack.pop()
        if net in cone:
            continue
        cone.add(net)
        driver = work.driver.get(net)
        if driver and driver[0] != "port" and kind(work.insts[driver[0]].master) == "logic":
            stack.extend(work.insts[driver[0]].inputs.values())
    # revised nets in the cones of the wrong endpoints' targets
    revised = patch.revised
    revised_cone = set()
    stack = [revised_target_net(patch, name, pin) for name, pin in wrong]
    while stack:
        net = stack.pop()
        if net is None or net in revised_cone:
            continue
        revised_cone.add(net)
        driver = revised.driver.get(net)
        if driver and driver[0] != "port" and kind(revised.insts[driver[0]].master) == "logic":
            stack.extend(revised.insts[driver[0]].inputs.values())
    revised_names = sorted(revised_cone)
    revised_full = [patch.revised_sim.of(n) for n in revised_names]
    matrix = numpy.stack([words(v) for v in revised_full])
    endpoint_of_net = defaultdict(list)
    for pin, target in targets.items():
        if target is not None and pin[0] != "port":
            endpoint_of_net[work.insts[pin[0]].inputs[pin[1]]].append(pin)

    # copies of one signal, buffered or inverted, are rewired together or not at all
    classes = defaultdict(list)
    for net in cone:
        if net in patch.clock_nets:
            continue
        try:
            value = patch.sim.of(net)
        except ValueError:
            continue
        classes[min(value, ~value & MASK)].append(net)

    def copied(net, members):
        driver = work.driver.get(net)
        if not driver or driver[0] == "port":
            return False
        inst = work.insts[driver[0]]
        return bool(re.match(r"(BUF|HB|INV)", inst.master)) and len(inst.inputs) == 1 and \
            next(iter(inst.inputs.values())) in members

    # Only logic and the wrong endpoints are rewired: a flop's scan input reaches nothing in
    # functional mode, and moving it would cut a chain unseen.
    def toward(net):
        return sorted((name, pin) for name, pin in work.loads.get(net, ())
                      if name != "port" and ((name, pin) in wrong_set or
                                             (kind(work.insts[name].master) == "logic" and
                                              any(o in cone for o in work.insts[name].outputs.values()))))

    found = []
    for net in sorted(cone):
        if net in patch.clock_nets:
            continue
        try:
            signature = patch.sim.of(net)
        except ValueError:
            continue
        distance = numpy.bitwise_count(matrix ^ words(signature)).sum(axis=1)
        candidates = []
        for index in numpy.nonzero((distance > 0) & (distance < SHORT_BITS // 4))[0]:
            candidates.append((int(distance[index]), revised_names[index], False, revised_full[index]))
        inverse = SHORT_BITS - distance
        for index in numpy.nonzero((inverse > 0) & (inverse < SHORT_BITS // 4))[0]:
            candidates.append((int(inverse[index]), revised_names[index], True, revised_full[index]))
        if not candidates:
            continue
        candidates.sort()
        # A copy made by a buffer or inverter from another copy follows it, so only the roots of a
        # class are rewired and the repair buffers behind them stay.
        members = classes[min(signature, ~signature & MASK)]
        roots = [n for n in members if not copied(n, members)]
        same = sorted(n for n in roots if patch.sim.of(n) == signature)
        opposite = sorted(n for n in roots if patch.sim.of(n) != signature)
        if not same or net != same[0]:
            continue
        options = [[(net, False)], [(n, False) for n in same],
                   [(n, False) for n in same] + [(n, True) for n in opposite]]
        best = None
        for option in options:
            loads = {}
            for member, flipped in option:
                for load in toward(member):
                    loads[load] = flipped
            if not loads:
                continue
            order, downstream = fanout(work, list(loads))
            for distance_value, name, inverted, full in candidates[:CANDIDATES]:
                key = (tuple(option), name, inverted)
                if key in rejected:
                    continue
                value = ~full & MASK if inverted else full
                values = {load: (~value & MASK if flipped else value) for load, flipped in loads.items()}
                fixed = try_rewire(patch, targets, values, order, downstream, endpoint_of_net, wrong_set)
                if not fixed:
                    continue
                cost = patch.cost(name) + (1 if inverted else 0) + (1 if len(option) > len(same) else 0)
                score = fixed / (1.0 + cost)
                if best is None or score > best[0]:
                    best = (score, key, loads, name, inverted, fixed, downstream)
        if best:
            found.append(best)
    found.sort(key=lambda c: (-c[0], c[1]))
    return found


def try_rewire(patch, targets, values, order, downstream, endpoint_of_net, wrong_set):
    """Endpoints mended when some loads take other signatures, or None if any other one moves."""
    work = patch.work
    sim = patch.sim
    local = {}
    for name in order:
        inst = work.insts[name]
        inputs = {}
        for pin, net in inst.inputs.items():
            if (name, pin) in values:
                inputs[pin] = values[(name, pin)]
            else:
                inputs[pin] = local[net] if net in local else sim.of(net)
        for pin, result in sim.evaluate(inst, inputs).items():
            local[inst.outputs[pin]] = result
    # A wrong endpoint that comes closer to its target counts for the share of its patterns mended.
    fixed = 0.0
    checked = set()
    seen = [(pin, local[net]) for net in local for pin in endpoint_of_net.get(net, [])]
    seen += [(pin, value) for pin, value in values.items() if pin in targets]
    for pin, result in seen:
        if pin in checked:
            continue
        checked.add(pin)
        target = targets[pin]
        if result == target:
            fixed += pin in wrong_set
            continue
        if pin not in wrong_set:
            return None
        name, pin_name = pin
        before = (sim.of(work.insts[name].inputs[pin_name]) ^ target).bit_count()
        after = (result ^ target).bit_count()
        if after > before:
            return None
        fixed += 0.5 * (before - after) / before
    return fixed


def revised_target_net(patch, name, pin):
    """The revised net that an endpoint pin of the working netlist should carry."""
    revised = patch.revised
    inst = patch.work.insts[name]
    if kind(inst.master) == "flop":
        register_name = patch.renamed.get(name, register(name))
        return registers(revised)[register_name].inputs["D"]
    if kind(inst.master) == "macro":
        return revised.insts[name].inputs[pin]
    if kind(inst.master) == "gate":
        members = []
        for flop_name, flop in registers(patch.work, patch.renamed).items():
            if clock_source(patch.work, flop) is inst:
                members.append(flop_name)
        flop = registers(revised)[members[0]]
        return revised.insts[revised.driver[flop.inputs["CLK"]][0]].inputs["ENA"]
    for port, (direction, net) in patch.work.ports.items():
        if direction == "output" and patch.work.driver.get(net, ("",))[0] == name:
            return revised.ports[port][1]
    return None


def revised_net_of(revised, revised_pins, targets, pin, base_pins):
    for key, (base_pin, _) in base_pins.items():
        if base_pin == pin:
            if key[0] == "gate":
                return revised.insts[revised_pins[key][0][0]].inputs["ENA"]
            revised_pin = revised_pins[key][0]
            if revised_pin[0] == "port":
                return revised.ports[revised_pin[1]][1]
            return revised.insts[revised_pin[0]].inputs[revised_pin[1]]
    raise SystemExit(f"eco: no revised endpoint for {pin}")


def finish(patch, base, revised, chains_path, out, note, targets):
    work = patch.work

    # dead cells: logic whose outputs lost every load, then their drivers in turn
    removed = []
    port_nets = {net for _, net in work.ports.values()}
    changed = True
    while changed:
        changed = False
        for name in list(work.insts):
            inst = work.insts[name]
            if kind(inst.master) != "logic" or name.startswith("spare_"):
                continue
            if any(work.loads.get(n) for n in inst.outputs.values()):
                continue
            if any(n in port_nets for n in inst.outputs.values()) or name.endswith("_tie"):
                continue
            if name in base.insts and not any(base.loads.get(n) for n in base.insts[name].outputs.values()):
                continue
            work.remove(name)
            if name in patch.new_cells:
                patch.new_cells.remove(name)
            else:
                removed.append(name)
            changed = True

    # placement targets: each new cell at the mean of the cells it connects to
    position = {}
    for name in patch.new_cells:
        inst = work.insts[name]
        points = []
        for net in list(inst.inputs.values()) + list(inst.outputs.values()):
            driver = work.driver.get(net)
            if driver and driver[0] != "port" and driver[0] not in patch.new_cells:
                points.append((work.insts[driver[0]].x, work.insts[driver[0]].y))
            for load, _ in work.loads.get(net, ()):
                if load != "port" and load not in patch.new_cells:
                    points.append((work.insts[load].x, work.insts[load].y))
        position[name] = [sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)] \
            if points else [0, 0]
    for _ in range(20):
        for name in patch.new_cells:
            inst = work.insts[name]
            points = []
            for net in list(inst.inputs.values()) + list(inst.outputs.values()):
                driver = work.driver.get(net)
                others = [driver[0]] if driver and driver[0] != "port" else []
                others += [load for load, _ in work.loads.get(net, ()) if load != "port"]
                for other in others:
                    if other != name:
                        points.append(position.get(other) or (work.insts[other].x, work.insts[other].y))
            if points:
                position[name] = [sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)]

    # spare cells of the same function, own group first
    spares = defaultdict(list)
    for inst in base.insts.values():
        match = re.match(r"spare_(\w+?)_(\w+)_\d+$", inst.name)
        if match and match.group(2) not in ("sdfh",) and not inst.name.endswith("_tie"):
            spares[match.group(1)].append(inst)
    tables = {}

    def table(master):
        if master not in tables:
            tables[master] = truth_table(work.functions, master)
        return tables[master]
    # A dead base cell of a new cell's function takes its place where it stands, and keeps its
    # own drive and threshold voltage, so that neither is added nor removed.
    freed = {name: base.insts[name] for name in removed}
    reused = {}
    for name in sorted(patch.new_cells):
        inst = work.insts[name]
        best = None
        for dead in freed.values():
            if dead.name in reused.values() or table(dead.master) != table(inst.master):
                continue
            distance = abs(dead.x - position[name][0]) + abs(dead.y - position[name][1])
            if distance <= REUSE_RADIUS and (best is None or (distance, dead.name) < best[0]):
                best = ((distance, dead.name), dead)
        if best:
            reused[name] = best[1].name
    for name, dead_name in reused.items():
        inst = work.insts[name]
        dead = freed[dead_name]
        twin = Inst(dead_name, dead.master, dead.x, dead.y)
        twin.inputs = dict(inst.inputs)
        twin.outputs = dict(inst.outputs)
        work.remove(name)
        work.add(twin)
        patch.new_cells.remove(name)
        removed.remove(dead_name)

    taken = {}
    for name in sorted(patch.new_cells):
        inst = work.insts[name]
        group = name.split("_")[1]
        best = None
        for order, pool in enumerate((spares[group], [s for g, l in spares.items() if g != group for s in l])):
            for spare in pool:
                if spare.name in taken.values() or table(spare.master) != table(inst.master):
                    continue
                distance = abs(spare.x - position[name][0]) + abs(spare.y - position[name][1])
                if distance <= SPARE_RADIUS and (best is None or (order, distance) < best[0]):
                    best = ((order, distance), spare)
        if best:
            taken[name] = best[1].name
    for name, spare in taken.items():
        inst = work.insts[name]
        inputs, outputs = dict(inst.inputs), dict(inst.outputs)
        work.remove(name)
        for pin in list(work.insts[spare].inputs):
            work.connect(spare, pin, None)
        for pin, net in inputs.items():
            work.connect(spare, pin, net)
        for pin, net in outputs.items():
            work.connect(spare, pin, net, output=True)
        patch.new_cells.remove(name)

    # ties of the spares in use keep their place, with no net
    for name in list(taken.values()) + list(patch.renamed):
        tie = name + "_tie"
        if tie in work.insts and not any(work.loads.get(n) for n in work.insts[tie].outputs.values()):
            for pin in list(work.insts[tie].outputs):
                work.connect(tie, pin, None, output=True)

    # scan enable of the new flops, from the nearest scan flop of the base
    new_flops = sorted(patch.renamed)
    scan_flops = [i for i in base.insts.values() if i.master.startswith("SDFH") and not i.name.startswith("spare_")]
    for name in new_flops:
        flop = work.insts[name]
        nearest = min(scan_flops, key=lambda s: abs(s.x - flop.x) + abs(s.y - flop.y))
        work.connect(name, "SE", nearest.inputs["SE"])

    # scan chains
    # A new flop joins a chain ahead of the member nearest to it, not the first, and takes over
    # that member's scan input.
    chains = defaultdict(list)
    with open(chains_path) as listing:
        for line in listing:
            chain, name = line.split()
            chains[int(chain)].append(name)
    # The chains must stay within one flop of each other. Of the assignments that keep them so, the
    # one with the shortest sum of distances to the nearest member of each chain is taken.
    def distance_to(flop, member):
        return abs(work.insts[member].x - flop.x) + abs(work.insts[member].y - flop.y)
    reach = {(name, c): min(distance_to(work.insts[name], m) for m in chains[c][1:])
             for name in new_flops for c in range(SCAN_CHAINS)}
    best = None
    for assignment in itertools.product(range(SCAN_CHAINS), repeat=len(new_flops)):
        lengths = [len(chains[c]) + assignment.count(c) for c in range(SCAN_CHAINS)]
        if max(lengths) - min(lengths) > 1:
            continue
        total = sum(reach[(name, c)] for name, c in zip(new_flops, assignment))
        if best is None or (total, assignment) < best:
            best = (total, assignment)
    if best is None:
        raise SystemExit("eco: no assignment of the new flops keeps the chains within one flop")
    for name, chain in zip(new_flops, best[1]):
        flop = work.insts[name]
        members = chains[chain]
        place = min(range(1, len(members)), key=lambda k: distance_to(flop, members[k]))
        follower = work.insts[members[place]]
        work.connect(name, "SI", follower.inputs["SI"])
        work.connect(follower.name, "SI", flop.outputs["QN"])
        members.insert(place, name)
        note(f"scan: {name} ({patch.renamed[name]}) joins chain {chain} ahead of {follower.name}")
    lengths = [len(chains[c]) for c in range(SCAN_CHAINS)]
    note("scan chains: " + " ".join(str(n) for n in lengths) + " flops")
    if max(lengths) - min(lengths) > 1:
        raise SystemExit(f"eco: chains of {lengths} flops differ by more than one")
    # The spare flops take the revised registers' instance names, which the equivalence check
    # needs to pair the two evicted bits.
    revised_names = {name: registers(revised)[register_name].name for name, register_name in patch.renamed.items()}
    with open(f"{out}/scan_chains.txt", "w") as listing:
        for c in range(SCAN_CHAINS):
            for name in chains[c]:
                listing.write(f"{c} {revised_names.get(name, name)}\n")

    # check on patterns of a third seed
    values = leaf_values(leaf_names([work, revised]) + [f"reg:{r}" for r in patch.renamed.values()], CHECK_SEED)
    simulation = Simulation(work, values, {"scan_en": 0, "test_mode": 0}, patch.renamed)
    revised_sim = Simulation(revised, values, {"scan_en": 0, "test_mode": 0})
    patched_states = next_states(work, simulation, patch.renamed)
    revised_states = next_states(revised, revised_sim)
    misses = sorted(str(k) for k in revised_states if patched_states.get(k) != revised_states[k])
    misses += sorted(str(k) for k in patched_states if k not in revised_states)
    if misses:
        raise SystemExit(f"eco: the patched netlist differs from the revised one at {len(misses)} endpoints, "
                         f"first {misses[:3]}")
    note(f"check: the patched netlist equals the revised one at all {len(revised_states)} endpoints "
         f"on {PATTERNS} patterns of another seed")

    # edits against the base
    edits = []
    nets_now = set(work.driver) | set(work.loads)
    for name in patch.new_cells:
        inst = work.insts[name]
        edits.append(("cell", name, inst.master, str(int(position[name][0])), str(int(position[name][1]))))
    for net in sorted(n for n in nets_now if n.startswith("eco_net_")):
        edits.insert(0, ("net", net))
    for name in sorted(set(taken.values()) | set(new_flops)):
        edits.append(("spare", name))
    for name, inst in sorted(work.insts.items()):
        old = base.insts.get(name)
        for side in ("inputs", "outputs"):
            pins = getattr(inst, side)
            before = getattr(old, side) if old else {}
            for pin in sorted(set(pins) | set(before)):
                if pins.get(pin) != before.get(pin):
                    if pin in pins:
                        edits.append(("connect", name, pin, pins[pin]))
                    else:
                        edits.append(("disconnect", name, pin))
    for name in removed:
        edits.append(("remove", name))
    for net in sorted(set(base.driver) | set(base.loads)):
        if not work.loads.get(net) and net not in work.driver and net not in port_nets:
            edits.append(("remove_net", net))
    for name in new_flops:
        edits.append(("flop", name, revised_names[name]))
    with open(f"{out}/eco_patch.tsv", "w") as listing:
        for edit in edits:
            listing.write("\t".join(edit) + "\n")
    note(f"cells: {len(patch.new_cells)} new, {len(taken)} spare gates and {len(new_flops)} spare flops "
         f"taken, {len(removed)} removed")


if __name__ == "__main__":
    main()
