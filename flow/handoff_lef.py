#!/usr/bin/env python3
# Keep-out in the block abstract

import argparse
import re
import sys


def read_keepout(path):
    box = None
    layers = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "keepout" and len(words) == 5:
                box = [float(value) for value in words[1:]]
            elif words[0] == "layers" and len(words) > 1:
                layers = words[1:]
            else:
                sys.exit(f"handoff_lef: cannot read line '{line.strip()}' of {path}")
    if box is None or layers is None:
        sys.exit(f"handoff_lef: {path} lacks the keep-out box or its layers")
    return box, layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--keepout", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    box, layers = read_keepout(args.keepout)
    text = open(args.lef).read()
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if not size:
        sys.exit("handoff_lef: the abstract has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    x0, y0, x1, y1 = box
    if not (0 < x0 < x1 < width and 0 < y0 < y1 < height):
        sys.exit(f"handoff_lef: keep-out {box} is not inside the block {width} x {height}")

    # Four blockages round the keep-out replace the whole-block one
    around = [
        (0, 0, width, y0),
        (0, y1, width, height),
        (0, y0, x0, y1),
        (x1, y0, width, y1),
    ]
    whole = re.compile(r"^(\s*)RECT\s+0\s+0\s+" + re.escape(size.group(1)) + r"\s+" + re.escape(size.group(2)) + r"\s*;\s*$")

    lines = text.splitlines()
    output = []
    in_obs = False
    layer = None
    opened = set()
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("# generated-by:"):
            output.append("# dmx_top abstract, written by make handoff")
            continue
        if stripped == "OBS":
            in_obs = True
        elif in_obs and stripped == "END":
            in_obs = False
        elif in_obs and stripped.startswith("LAYER"):
            layer = stripped.split()[1]
        elif in_obs and layer in layers:
            match = whole.match(line)
            if not match:
                sys.exit(f"handoff_lef: unexpected blockage on {layer}: '{stripped}'")
            for rect in around:
                output.append(match.group(1) + "RECT  " + " ".join(f"{value:g}" for value in rect) + " ;")
            opened.add(layer)
            continue
        output.append(line)

    missing = [name for name in layers if name not in opened]
    if missing:
        sys.exit(f"handoff_lef: no whole-block blockage found on {' '.join(missing)}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"handoff_lef: keep-out ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}) opened on {' '.join(layers)} in {args.out}")


if __name__ == "__main__":
    main()
