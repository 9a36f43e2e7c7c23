# usage: python3 tests/cases/eco_chain_faults.py ECO_FLOPS STITCH_LIST FOLDER
# Writes planted inputs for the new-flop chain check, each with the FAIL lines that it must give
# (CASE.expect, one pattern a line), and the flop list and stitch list that the case reads.

import os
import re
import sys

flops_path, chains_path, folder = sys.argv[1:4]
os.makedirs(folder, exist_ok=True)
flops = [line.split() for line in open(flops_path) if line.strip()]
lines = [line.split() for line in open(chains_path) if line.strip()]
new = {name for name, _ in flops}


def write(case, flop_rows, chain_rows, patterns):
    with open(os.path.join(folder, f"{case}_flops.txt"), "w") as handle:
        handle.write("".join(f"{name} {spare}\n" for name, spare in flop_rows))
    with open(os.path.join(folder, f"{case}_chains.txt"), "w") as handle:
        handle.write("".join(f"{chain} {name}\n" for chain, name in chain_rows))
    with open(os.path.join(folder, f"{case}.expect"), "w") as handle:
        handle.write("".join(pattern + "\n" for pattern in patterns))
    print(f"{case}: " + "; ".join(patterns))


# a new flop whose neighbours on its chain are old ones, so that only its own line can fail
def alone(index):
    chain, name = lines[index]
    return (name in new and 0 < index < len(lines) - 1 and lines[index - 1][0] == chain
            and lines[index + 1][0] == chain and lines[index - 1][1] not in new
            and lines[index + 1][1] not in new)


picks = [index for index in range(len(lines)) if alone(index)]
if not picks:
    raise SystemExit("FAIL no new flop stands between two old ones on its chain")
index = picks[0]
name = lines[index][1]
quoted = re.escape(name)

# the flop left out of the stitch list
write("dropped", flops, lines[:index] + lines[index + 1:], [f"^FAIL {quoted}: on no chain of the stitch list"])

# the flop listed behind the old flop that stands ahead of it
swapped = list(lines)
swapped[index - 1], swapped[index] = swapped[index], swapped[index - 1]
write("swapped", flops, swapped,
      [f"^FAIL {quoted}: scan input from .* the stitch list puts .* ahead of it; its follower .* takes its "
       f"scan input from"])

# two flops of different spare groups given each other's spares
groups = {}
for row, (flop, spare) in enumerate(flops):
    groups.setdefault(re.sub(r"_\d+$", "", spare), row)
if len(groups) < 2:
    raise SystemExit("FAIL the new flops took spares of one group only")
first, second = list(groups.values())[:2]
crossed = [list(row) for row in flops]
crossed[first][1], crossed[second][1] = flops[second][1], flops[first][1]
write("crossed", crossed, lines,
      [f"^FAIL {re.escape(crossed[row][0])}: CLK on .*, {re.escape(crossed[row][1])} was on .* in the base"
       for row in (first, second)])
