"""Plant two faults of REPLACE in the top's final netlist, for make eco-snapshot-check-bad.

The boundary register of u_slice_ne's sts_flags[4] is removed, and the D pin of u_slice_sw's
snapshot register (FLAGS bit 20) is tied low. The other two slices keep their paths.

    python3 tests/cases/snapshot_faults.py NETLIST OUT
"""

import re
import sys

source, target = sys.argv[1:3]
with open(source) as file:
    text = file.read()


def statement(name):
    pattern = re.compile(r"^[ \t]*\S+[ \t]+" + re.escape(name) + r"[ \t]*\(.*?\);[ \t]*\n", re.M | re.S)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        raise SystemExit(f"snapshot_faults.py: {len(found)} instances named {name} in {source}")
    return found[0]


removed = statement(r"\slice_flags[12]$_DFF_P_")
text = text[:removed.start()] + text[removed.end():]

tied = statement(r"\u_regs/u_snapshot/snapshot[226]$_DFFE_PP_")
body, count = re.subn(r"\.D\([^()]*\)", ".D(1'b0)", tied.group(0))
if count != 1:
    raise SystemExit(f"snapshot_faults.py: {count} D pins on snapshot[226] in {source}")
text = text[:tied.start()] + body + text[tied.end():]

with open(target, "w") as file:
    file.write(text)
