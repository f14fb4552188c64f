#!/usr/bin/env python3
"""Spare cells of a layout: count, share, spread and supply near the control units"""

import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CheckError, def_statements, read_lef  # noqa: E402

REACH = 200.0
FILL = re.compile(r"^sg13g2_(fill|decap)")

# Control units by register names, and the sections' coefficient clock gates
UNITS = [
    ("coef_ctrl", r"u_coef_ctrl\."),
    ("ahb_regs", r"u_ahb_regs\."),
    ("AHB read data", r"u_ahb_regs\.hrdata"),
    ("frame timing", r"u_frame_timing\."),
    ("frame-buffer control 0", r"g_subband\[0\]\.u_frame_buffer\."),
    ("frame-buffer control 1", r"g_subband\[1\]\.u_frame_buffer\."),
    ("frame-buffer control 2", r"g_subband\[2\]\.u_frame_buffer\."),
    ("snapshot", r"u_snapshot\."),
]
GATES = r"g_branch\[\d\]\.g_section\[\d\]\.u_section\.u_gate_"


def say(text):
    print(f"spare report: {text}", flush=True)


def read_layout(path):
    scale = None
    rows = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = float(words[3])
        elif words[0] == "ROW":
            rows.append(words)
        elif words[0] == "COMPONENTS":
            break
    if scale is None or not rows:
        raise CheckError(f"{path}: no UNITS or no ROW")
    row_spans = []
    for words in rows:
        x, y = int(words[3]) / scale, int(words[4]) / scale
        row_spans.append((x, y, x + int(words[7]) * int(words[11]) / scale))
    components = {}
    for words in def_statements(path, "COMPONENTS"):
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                components[words[1]] = (words[2], word, int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                break
        else:
            raise CheckError(f"{path}: component {words[1]} is not placed")
    keepout = None
    for words in def_statements(path, "BLOCKAGES", False):
        if words[1] == "PLACEMENT" and "SOFT" not in words and "PARTIAL" not in words:
            rect = words.index("RECT")
            keepout = [int(words[rect + index]) / scale for index in (2, 3, 6, 7)]
    return row_spans, components, keepout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        rows, components, keepout = read_layout(arguments.def_file)
    except (OSError, CheckError) as error:
        print(f"spare report: FAIL {error}")
        return 2
    if keepout is None:
        print("spare report: FAIL no keep-out blockage in the layout")
        return 2

    # Sort the spares by type and find the cell sizes
    spares = {}
    area = {"all": 0.0, "spare": 0.0, "macro": 0.0}
    count = {"all": 0, "spare": 0}
    pattern = re.compile(r"^spare_(\d+)_([a-z0-9_]+?)_(\d+)$")
    for name, (master, status, x, y) in components.items():
        if master not in masters or masters[master]["size"] is None:
            print(f"spare report: FAIL no size for {master}")
            return 2
        width, height = masters[master]["size"]
        if masters[master]["class"] == "BLOCK":
            area["macro"] += width * height
            continue
        if FILL.match(master):
            continue
        area["all"] += width * height
        count["all"] += 1
        match = pattern.match(name)
        if not match:
            continue
        if status not in ("FIXED", "FIRM"):
            print(f"spare report: FAIL spare {name} is {status}, not fixed")
            return 1
        area["spare"] += width * height
        count["spare"] += 1
        spares.setdefault(match.group(2), []).append((master, x + width / 2, y + height / 2))
    if not spares:
        print("spare report: FAIL the layout holds no spare cells")
        return 1

    # Sample every row outside the keep-out every 5 um
    points = []
    for x0, y, x1 in rows:
        for x in numpy.arange(x0, x1, 5.0):
            if not (keepout[0] <= x <= keepout[2] and keepout[1] <= y <= keepout[3]):
                points.append((x, y + 1.89))
    points = numpy.array(points)
    core = [min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + 3.78]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    lines = [f"Spare cells of {arguments.def_file}", ""]
    lines.append(f"{'type':12s} {'cell':20s} {'count':>5s}  {'largest distance (um)':>21s}")
    largest = {}
    for kind in sorted(spares):
        centres = numpy.array([(x, y) for _, x, y in spares[kind]])
        distance = numpy.min(numpy.hypot(points[:, None, 0] - centres[None, :, 0],
                                         points[:, None, 1] - centres[None, :, 1]), axis=1)
        largest[kind] = float(distance.max())
        cells = sorted({master for master, _, _ in spares[kind]})
        lines.append(f"{kind:12s} {','.join(cells):20s} {len(spares[kind]):5d}  {largest[kind]:21.1f}")
    lines.append("")
    lines.append(f"spares {count['spare']} of {count['all']} instances without fill "
                 f"({100.0 * count['spare'] / count['all']:.2f} %)")
    lines.append(f"spare area {area['spare']:.1f} um2 of {area['all']:.1f} um2 standard-cell area "
                 f"({100.0 * area['spare'] / area['all']:.2f} %)")
    used = area["all"] + area["macro"]
    lines.append(f"utilization of the core {100.0 * used / core_area:.2f} % with spares, "
                 f"{100.0 * (used - area['spare']) / core_area:.2f} % without")

    # Count the spares of each type within reach of each unit's registers
    lines.append("")
    lines.append(f"Spares within {REACH:.0f} um of each unit's register centre")
    kinds = sorted(spares)
    lines.append(f"{'unit':26s} " + " ".join(f"{kind[:6]:>6s}" for kind in kinds))
    for unit, prefix in UNITS:
        found = [(x, y) for name, (master, _, x, y) in components.items()
                 if re.match(r"^sg13g2_s?df", master) and re.match(prefix, name.replace("\\", ""))]
        if not found:
            print(f"spare report: FAIL no register of {unit}")
            return 1
        centre = numpy.mean(numpy.array(found), axis=0)
        supply = [sum(1 for _, x, y in spares[kind] if numpy.hypot(x - centre[0], y - centre[1]) <= REACH)
                  for kind in kinds]
        lines.append(f"{unit:26s} " + " ".join(f"{value:6d}" for value in supply))
    gates = [(x, y) for name, (master, _, x, y) in components.items()
             if re.match(GATES, name.replace("\\", "")) and "lgcp" in master]
    if not gates:
        print("spare report: FAIL no coefficient clock gate of the sections")
        return 1
    least = [min(sum(1 for _, x, y in spares[kind] if numpy.hypot(x - gx, y - gy) <= REACH) for gx, gy in gates)
             for kind in kinds]
    lines.append(f"{'least at a section gate':26s} " + " ".join(f"{value:6d}" for value in least))
    lines.append(f"({len(gates)} coefficient clock gates of the sections)")

    with open(arguments.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
