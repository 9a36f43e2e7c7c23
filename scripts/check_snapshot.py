# usage: scripts/check_snapshot.py NETLIST LIBERTY...
# REPLACE (sts_flags[4]) of slice k must reach the boundary register through combinational cells,
# and that register the snapshot register of FLAGS bit 8k + 4 in the same way.

import gzip
import re
import sys
from collections import deque

SLICES = ["u_slice_nw", "u_slice_ne", "u_slice_sw", "u_slice_se"]
MACROS = {"gsu_slice", "fakeram_256x64", "fakeram7_256x32"}

# FLAGS is the top word of the snapshot, above the drop counters (128 bits), outside and points
# (64) and the 14 bits of state, done, rejected, patch error and record count.
FLAGS_LSB = 206


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        text = re.sub(r"/\*.*?\*/", "", file.read(), flags=re.S)
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth:
            brace = text.find("}", position)
            opening = text.find("{", position)
            if brace < 0:
                raise SystemExit(f"FAIL {path}: cell {match.group(1)} is not closed")
            if 0 <= opening < brace:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = brace + 1
        body = text[match.end():position]
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{([^{}]*)", body):
            direction = re.search(r"\bdirection\s*:\s*(\w+)", pin.group(2))
            if direction:
                pins[pin.group(1)] = direction.group(1)
        sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)
                          or "clock_gating_integrated_cell" in body)
        cells[match.group(1)] = (pins, sequential)
    return cells


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bhd][0-9a-fA-FxXzZ]+)|([(){},.;=\[\]:])")


def tokens(text):
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, constant, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        else:
            yield ("mark", mark)


def read_netlist(path):
    with open(path) as file:
        stream = list(tokens(file.read()))
    instances = {}
    assigns = []
    index = 0
    declarations = {"module", "input", "output", "inout", "wire", "endmodule", "supply0", "supply1"}
    while index < len(stream):
        kind, value = stream[index]
        if kind == "name" and value in declarations:
            while index < len(stream) and stream[index] != ("mark", ";") and stream[index][1] != "endmodule":
                index += 1
            index += 1
            continue
        if kind == "name" and value == "assign":
            target, source = stream[index + 1], stream[index + 3]
            if stream[index + 2] != ("mark", "=") or stream[index + 4] != ("mark", ";"):
                raise SystemExit(f"FAIL {path}: an assign that is not one net to one net")
            assigns.append((target[1], source[1]))
            index += 5
            continue
        if kind != "name" or stream[index + 1][0] != "name" or stream[index + 2] != ("mark", "("):
            raise SystemExit(f"FAIL {path}: cannot read the netlist at token {value!r}")
        cell, name = value, stream[index + 1][1]
        index += 3
        pins = {}
        while stream[index] != ("mark", ")"):
            if stream[index] == ("mark", ","):
                index += 1
                continue
            if stream[index] != ("mark", ".") or stream[index + 1][0] != "name":
                raise SystemExit(f"FAIL {path}: instance {name} has a connection that is not by name")
            pin = stream[index + 1][1]
            index += 3
            nets = []
            depth = 0
            while depth or stream[index] != ("mark", ")"):
                kind, value = stream[index]
                if value == "{":
                    depth += 1
                elif value == "}":
                    depth -= 1
                elif kind in ("name", "const"):
                    nets.append(value)
                index += 1
            index += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for position, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - position}]"] = net
        index += 2
        instances[name] = (cell, pins)
    return instances, assigns


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: scripts/check_snapshot.py NETLIST LIBERTY...")
    cells = {}
    for path in sys.argv[2:]:
        cells.update(read_liberty(path))
    instances, assigns = read_netlist(sys.argv[1])

    unknown = sorted({cell for cell, _ in instances.values() if cell not in cells and cell not in MACROS})
    if unknown:
        print(f"FAIL netlist: no Liberty view for {', '.join(unknown)}")
        return 1

    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    aliases = {}
    for target, source in assigns:
        aliases.setdefault(source, []).append(target)

    def direction(name, pin):
        cell = instances[name][0]
        return cells[cell][0].get(pin) if cell in cells else None

    # registers whose D pin the net reaches through combinational cells
    # Only D counts, so that a scan path through SI cannot stand in for the functional one. Macros
    # are not passed through.
    def registers_from(start):
        found = {}
        seen = {start}
        queue = deque([(start, [])])
        while queue:
            net, path = queue.popleft()
            for alias in aliases.get(net, []):
                if alias not in seen:
                    seen.add(alias)
                    queue.append((alias, path))
            for name, pin in loads.get(net, []):
                cell = instances[name][0]
                if cell not in cells or direction(name, pin) != "input":
                    continue
                pins, sequential = cells[cell]
                if sequential:
                    if pin == "D":
                        found.setdefault(name, path)
                    continue
                for output, kind in pins.items():
                    out = instances[name][1].get(output)
                    if kind == "output" and out is not None and out not in seen:
                        seen.add(out)
                        queue.append((out, path + [name]))
        return found

    failed = 0
    for index, slice_name in enumerate(SLICES):
        if slice_name not in instances or instances[slice_name][0] != "gsu_slice":
            print(f"FAIL {slice_name}: no gsu_slice instance of that name")
            failed += 1
            continue
        start = instances[slice_name][1].get("sts_flags[4]")
        if start is None or "'" in start:
            print(f"FAIL {slice_name}: sts_flags[4] is not connected to a net")
            failed += 1
            continue
        target = f"u_regs/u_snapshot/snapshot[{FLAGS_LSB + 8 * index + 4}]"
        boundary = registers_from(start)
        if not boundary:
            print(f"FAIL {slice_name}: sts_flags[4] (net {start}) reaches no register's D pin")
            failed += 1
            continue
        chain = None
        for register, first in sorted(boundary.items()):
            cell = instances[register][0]
            for output, kind in cells[cell][0].items():
                net = instances[register][1].get(output)
                if kind != "output" or net is None:
                    continue
                for snapshot, second in registers_from(net).items():
                    if snapshot.startswith(target):
                        chain = (register, first, snapshot, second)
                        break
                if chain:
                    break
            if chain:
                break
        if chain is None:
            print(f"FAIL {slice_name}: sts_flags[4] reaches {', '.join(sorted(boundary))}, "
                  f"and none of them reaches {target}")
            failed += 1
            continue
        register, first, snapshot, second = chain
        print(f"PASS {slice_name}: sts_flags[4] -> {len(first)} cells -> {register}/D, "
              f"-> {len(second)} cells -> {snapshot}/D")

    print(f"{len(SLICES) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
