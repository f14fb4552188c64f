#!/usr/bin/env python3
# Parasitics of one corner, scaled from the extracted ones

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--spef", required=True)
parser.add_argument("--scale", required=True, type=float)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Scale the capacitance unit, so that every value scales with it
with open(args.spef) as source:
    text = source.read()
unit = re.search(r"^\*C_UNIT (\S+) (\S+)$", text, re.MULTILINE)
if unit is None:
    sys.exit(f"handoff_spef: {args.spef} has no *C_UNIT line")
scaled = float(unit.group(1)) * args.scale
text = text[:unit.start(1)] + f"{scaled:g}" + text[unit.end(1):]
with open(args.out, "w") as target:
    target.write(text)
print(f"handoff_spef: wrote {args.out} with *C_UNIT {scaled:g} {unit.group(2)}")
