# usage: python3 scripts/stage_digests.py BUILD OUTPUT

import csv
import hashlib
import os
import platform
import re
import subprocess
import sys
import tempfile

FLOORPLAN = ["floorplan/2_1_floorplan.odb", "floorplan/2_2_pins.odb", "floorplan/2_3_pdn.odb",
             "floorplan/2_4_scan.odb"]
PLACE = ["place/3_1_global.odb", "place/3_place.odb"]

# stage files of each level and revision, in flow order
LEVELS = [
    ("gsu_slice", "base", "gsu_slice", ["synth/1_synth.v"] + FLOORPLAN + PLACE + [
        "cts/4_cts.odb", "route/5_1_grt.odb", "route/5_2_route.odb", "final/6_final.odb",
        "final/6_final.def", "views/gsu_slice.v", "views/gsu_slice.lef", "views/gsu_slice_slow.lib",
        "views/gsu_slice_typical.lib", "views/gsu_slice_fast.lib"]),
    ("gsu", "base", "gsu", ["synth/1_synth.v"] + FLOORPLAN + PLACE + [
        "cts/4_cts.odb", "route/5_1_grt.odb", "route/5_2_route.odb", "route/5_3_eco.odb",
        "final/6_final.odb", "final/6_final.def", "views/gsu.v", "views/gsu.lef", "views/gsu_slow.lib",
        "views/gsu_typical.lib", "views/gsu_fast.lib"]),
    ("gsu_slice", "eco", "eco/gsu_slice", [
        "synth/1_synth.v", "route/5_1_eco.odb", "route/5_2_route.odb", "final/6_final.odb",
        "final/6_final.def", "views/gsu_slice.v", "views/gsu_slice.lef", "views/gsu_slice_slow.lib",
        "views/gsu_slice_typical.lib", "views/gsu_slice_fast.lib"]),
    ("gsu", "eco", "eco/gsu", [
        "synth/1_synth.v", "route/5_2_route.odb", "route/5_3_eco.odb", "final/6_final.odb",
        "final/6_final.def", "views/gsu.v", "views/gsu.lef", "views/gsu_slow.lib", "views/gsu_typical.lib",
        "views/gsu_fast.lib"]),
]

# The src attributes hold the checkout's path. Each is removed where it stands and its line is kept,
# which is how the netlist digests of other builds were taken.
SRC_ATTRIBUTE = re.compile(rb'\(\* src = "[^"]*" \*\)')


def md5(data):
    return hashlib.md5(data).hexdigest()


def file_md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def netlist_md5(path):
    with open(path, "rb") as stream:
        return md5(SRC_ATTRIBUTE.sub(b"", stream.read()))


# A database from global route on holds pin-access patterns numbered in thread order, so each
# database is also written as DEF, which holds none, and a routed one's guides are written too.
def database_views(path, folder):
    view_def = os.path.join(folder, "view.def")
    view_guides = os.path.join(folder, "view.guide")
    script = os.path.join(folder, "view.tcl")
    with_guides = os.path.basename(path).startswith("5_1_grt")
    with open(script, "w") as stream:
        stream.write(f"read_db {{{path}}}\nwrite_def {{{view_def}}}\n")
        if with_guides:
            stream.write(f"write_guides {{{view_guides}}}\n")
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                         capture_output=True, text=True)
    if run.returncode != 0 or not os.path.isfile(view_def) or (with_guides and not os.path.isfile(view_guides)):
        sys.stderr.write(run.stdout + run.stderr)
        raise SystemExit(f"FAIL {path}: openroad wrote no DEF or guides")
    views = [("def", file_md5(view_def))]
    if with_guides:
        views.append(("guides", file_md5(view_guides)))
        os.remove(view_guides)
    os.remove(view_def)
    return views


def cpu_model():
    with open("/proc/cpuinfo") as stream:
        for line in stream:
            if line.startswith("model name"):
                return line.split(":", 1)[1].strip()
    raise SystemExit("FAIL host: no model name in /proc/cpuinfo")


def tool_version(command):
    run = subprocess.run(command, capture_output=True, text=True)
    lines = (run.stdout + run.stderr).strip().splitlines()
    if run.returncode != 0 or not lines:
        raise SystemExit(f"FAIL host: {' '.join(command)} gave no version")
    return lines[0].strip()


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: stage_digests.py BUILD OUTPUT")
    build, output = sys.argv[1], sys.argv[2]

    # expected files
    stages = []
    for level, revision, folder, files in LEVELS:
        if revision == "eco" and not os.path.isdir(os.path.join(build, folder)):
            continue
        for name in files:
            stages.append((level, revision, name, os.path.join(build, folder, name)))
    missing = [path for _, _, _, path in stages if not os.path.isfile(path)]
    for path in missing:
        print(f"FAIL missing stage file {path}")
    if missing:
        raise SystemExit(1)

    # host
    rows = [
        ("host", "", "", "cpu_model", cpu_model()),
        ("host", "", "", "cores", str(os.cpu_count())),
        ("host", "", "", "glibc", platform.libc_ver()[1]),
        ("host", "", "", "openroad", tool_version(["openroad", "-version"])),
        ("host", "", "", "yosys", tool_version(["yosys", "-V"])),
    ]
    hosts = len(rows)

    # stage digests
    with tempfile.TemporaryDirectory() as folder:
        for level, revision, name, path in stages:
            stage = os.path.basename(name)
            print(f"{level} {revision} {stage}")
            if name.endswith("1_synth.v"):
                rows.append((level, revision, stage, "netlist_without_src", netlist_md5(path)))
                continue
            rows.append((level, revision, stage, "file", file_md5(path)))
            if name.endswith(".odb"):
                for content, digest in database_views(os.path.abspath(path), folder):
                    rows.append((level, revision, stage, content, digest))

    with open(output, "w", newline="") as stream:
        stream.write("# generated by scripts/stage_digests.py (make digests)\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(("level", "revision", "stage", "content", "value"))
        writer.writerows(rows)
    print(f"{len(rows) - hosts} digests of {len(stages)} stage files in {output}")


main()
