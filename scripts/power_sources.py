#!/usr/bin/env python3
"""Supply feed points at the chip grid crossings"""

import argparse
import re
import sys

BEGIN = "# Power analysis feed points, written by scripts/power_sources.py; edit that script, not this table"
END = "# End of the feed points"


class SourceError(Exception):
    pass


def say(text):
    print(f"power sources: {text}", flush=True)


def read_straps(path, layer):
    """Centre x and y extent of every upright strap of each supply net on the layer."""
    try:
        text = open(path).read()
    except OSError as error:
        raise SourceError(f"cannot open {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not section:
        raise SourceError(f"{path} has no units or no SPECIALNETS section")
    scale = float(units.group(1))
    straps = {}
    for statement in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        pattern = rf"{layer}\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
        for width, x0, y0, x1, y1 in re.findall(pattern, statement):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                raise SourceError(f"a {layer} strap of {name.group(1)} is not upright")
            bottom, top = sorted((int(y0) / scale, int(y1) / scale))
            straps.setdefault(name.group(1), []).append((int(x0) / scale, bottom, top, int(width) / scale))
    return straps


def crossings(straps, first, pitch, width, extent):
    """Feed points where horizontal chip straps at first + k * pitch cross each strap, clear of its ends."""
    points = []
    y = first
    while y <= extent:
        for x, bottom, top, _ in sorted(straps):
            if bottom + width / 2 <= y <= top - width / 2:
                points.append((x, y))
        y += pitch
    return points


def table(points_by_net, layer, arguments):
    lines = [BEGIN,
             f"# Chip TopMetal2 straps {arguments.chip_width:g} um wide, each net every {arguments.chip_pitch:g} um,"
             f" VDD from y = {arguments.vdd_first:g} um and VSS from y = {arguments.vss_first:g} um;",
             f"# One point where each crosses a {layer} strap of its net in the final layout.",
             "[power]",
             'mode = "func"']
    for net, points in points_by_net.items():
        rows = {}
        for x, y in points:
            rows.setdefault(y, []).append(f'["{layer}", {x:.3f}, {y:.3f}]')
        lines.append(f"sources.{net} = [")
        for y in sorted(rows):
            lines.append("  " + ", ".join(rows[y]) + ",")
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration whose [power] table is rewritten")
    parser.add_argument("--layer", default="TopMetal1")
    parser.add_argument("--chip-pitch", type=float, default=120.0)
    parser.add_argument("--chip-width", type=float, default=10.0)
    parser.add_argument("--vdd-first", type=float, default=60.0)
    parser.add_argument("--vss-first", type=float, default=120.0)
    parser.add_argument("--check", action="store_true", help="only compare with the committed table")
    arguments = parser.parse_args()

    try:
        # Read the block's straps
        say(f"reading the {arguments.layer} straps of {arguments.def_path}")
        straps = read_straps(arguments.def_path, arguments.layer)
        for net in ("VDD", "VSS"):
            if not straps.get(net):
                raise SourceError(f"{arguments.def_path} has no {arguments.layer} strap on {net}")
            say(f"{net}: {len(straps[net])} straps")

        # Place a feed point at every crossing with the chip straps of the same net
        extent = max(top for net in straps.values() for _, _, top, _ in net)
        points = {
            "VDD": crossings(straps["VDD"], arguments.vdd_first, arguments.chip_pitch, arguments.chip_width, extent),
            "VSS": crossings(straps["VSS"], arguments.vss_first, arguments.chip_pitch, arguments.chip_width, extent),
        }
        for net, found in points.items():
            if not found:
                raise SourceError(f"no chip strap crosses a {net} strap")
            say(f"{net}: {len(found)} feed points on {len({y for _, y in found})} chip straps")

        # Replace the table between its markers, or add it at the end
        try:
            text = open(arguments.config).read()
        except OSError as error:
            raise SourceError(f"cannot open {arguments.config}: {error.strerror}")
        block = table(points, arguments.layer, arguments)
        if BEGIN in text:
            if text.count(BEGIN) != 1 or END not in text.split(BEGIN, 1)[1]:
                raise SourceError(f"{arguments.config} holds a broken feed point table")
            head, rest = text.split(BEGIN, 1)
            updated = head + block + rest.split(END + "\n", 1)[1]
        elif re.search(r"^\[power\]", text, re.M):
            raise SourceError(f"{arguments.config} has a [power] table of its own")
        else:
            updated = text.rstrip("\n") + "\n\n" + block
        if arguments.check:
            if updated != text:
                raise SourceError(f"the feed points of {arguments.config} differ from {arguments.def_path}")
            say(f"{arguments.config} matches")
        elif updated != text:
            open(arguments.config, "w").write(updated)
            say(f"{arguments.config} rewritten")
        else:
            say(f"{arguments.config} already up to date")
    except SourceError as error:
        print(f"power sources: {error}")
        print("power sources: FAIL")
        sys.exit(1)
    print("power sources: PASS")


if __name__ == "__main__":
    main()
