#!/usr/bin/env python3
"""Congestion map of a global route: the gcells that the router's congestion
report lists, drawn over the die with its macros and placement blockages.

Reads the DEF of the stage (die, fixed macros, blockages), the macros' LEF
files (their sizes) and the congestion report that global_route writes with
-congestion_report_file. Writes a PNG through ImageMagick and prints the
count of gcells by direction and by excess. Every report entry must parse,
and a report with no entry is refused unless --allow-empty is given, since
a missing report section must not read as a clean route.
"""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy as np


class MapError(Exception):
    pass


def say(text):
    print(f"congestion map: {text}", flush=True)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise MapError("no macro sizes in the LEF files")
    return sizes


def orient_size(size, orient):
    width, height = size
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def read_def(path, sizes):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise MapError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    die = [int(v) / scale for v in die.groups()]
    macros = []
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        raise MapError(f"{path}: no COMPONENTS section")
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)",
                             components.group(1)):
        name, master, x, y, orient = match.groups()
        if master in sizes:
            width, height = orient_size(sizes[master], orient)
            x, y = int(x) / scale, int(y) / scale
            macros.append((x, y, x + width, y + height))
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for match in re.finditer(r"PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            blockages.append([int(v) / scale for v in match.groups()])
    return die, macros, blockages


ENTRY = re.compile(
    r"violation type: (Horizontal|Vertical) congestion\s*\n"
    r"\s*srcs:[^\n]*\n"
    r"\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n"
    r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)[^\n]*\n?")


def read_report(path):
    text = Path(path).read_text()
    entries = []
    position = 0
    for match in ENTRY.finditer(text):
        if text[position:match.start()].strip():
            raise MapError(f"{path}: cannot parse near offset {position}: {text[position:position + 60]!r}")
        direction, capacity, usage, excess = match.group(1, 2, 3, 4)
        box = [float(v) for v in match.group(5, 6, 7, 8)]
        if int(excess) < 1:
            raise MapError(f"{path}: an entry with congestion {excess} at {box}")
        entries.append((direction, int(capacity), int(usage), int(excess), box))
        position = match.end()
    if text[position:].strip():
        raise MapError(f"{path}: cannot parse near offset {position}: {text[position:position + 60]!r}")
    return entries


COLOURS = {
    "background": (40, 40, 48),
    "core": (70, 70, 80),
    "macro": (90, 140, 190),
    "blockage": (20, 20, 24),
    "outline": (200, 200, 200),
    1: (250, 220, 60),
    2: (250, 140, 30),
    3: (230, 40, 30),
}


def draw(die, macros, blockages, entries, width, out):
    x0, y0, x1, y1 = die
    scale = (width - 1) / (x1 - x0)
    height = int(round((y1 - y0) * scale)) + 1
    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:, :] = COLOURS["core"]

    def box(rect, colour, grow=0):
        left = int((rect[0] - x0) * scale) - grow
        right = int((rect[2] - x0) * scale) + grow
        top = height - 1 - int((rect[3] - y0) * scale) - grow
        bottom = height - 1 - int((rect[1] - y0) * scale) + grow
        left, top = max(left, 0), max(top, 0)
        right, bottom = min(right, width - 1), min(bottom, height - 1)
        image[top:bottom + 1, left:right + 1] = colour

    for rect in macros:
        box(rect, COLOURS["macro"])
    for rect in blockages:
        box(rect, COLOURS["blockage"])
    for _, _, _, excess, rect in sorted(entries, key=lambda entry: entry[3]):
        box(rect, COLOURS[min(excess, 3)], grow=1)
    image[0, :] = image[-1, :] = COLOURS["outline"]
    image[:, 0] = image[:, -1] = COLOURS["outline"]
    with tempfile.TemporaryDirectory() as folder:
        ppm = Path(folder) / "map.ppm"
        with open(ppm, "wb") as stream:
            stream.write(f"P6 {width} {height} 255\n".encode())
            stream.write(image.tobytes())
        result = subprocess.run(["convert", str(ppm), str(out)], capture_output=True, text=True)
        if result.returncode != 0:
            raise MapError(f"convert failed: {result.stderr.strip()}")
    return height


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="a macro LEF, repeated")
    parser.add_argument("--report", required=True, help="congestion report of global_route")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--allow-empty", action="store_true")
    args = parser.parse_args()
    try:
        sizes = read_lef_sizes(args.lef)
        die, macros, blockages = read_def(args.def_file, sizes)
        entries = read_report(args.report)
        if not entries and not args.allow_empty:
            raise MapError(f"{args.report} lists no congested gcell; give --allow-empty if that is meant")
        height = draw(die, macros, blockages, entries, args.width, args.out)
    except (MapError, OSError) as error:
        say(f"FAIL: {error}")
        return 1
    for direction in ("Horizontal", "Vertical"):
        chosen = [entry for entry in entries if entry[0] == direction]
        tracks = sum(entry[3] for entry in chosen)
        say(f"{direction.lower()}: {len(chosen)} gcells, {tracks} tracks over capacity")
    for excess in sorted({entry[3] for entry in entries}):
        say(f"over by {excess}: {sum(1 for entry in entries if entry[3] == excess)} gcells")
    say(f"{len(macros)} macros, {len(blockages)} placement blockages, {args.width} x {height} px in {args.out}")
    say("PASS, map written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
