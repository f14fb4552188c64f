#!/usr/bin/env python3
# Antenna ratios from the stricter deck's report

import argparse
import collections
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

# Every rule of the kit's antenna deck must appear in the report
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{rule}_{layer}" for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
                                                "TopMetal1", "TopMetal2") for rule in "be"]
         + [f"Ant.{rule}_{layer}" for layer in ("Via1", "Via2", "Via3", "Via4", "TopVia1",
                                                "TopVia2") for rule in "df"])


def fail(message):
    print(f"antenna: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, type=pathlib.Path)
parser.add_argument("--log", required=True, type=pathlib.Path)
parser.add_argument("--summary", required=True, type=pathlib.Path)
args = parser.parse_args()

# Read the run's log and its report database
if not args.log.is_file():
    fail(f"no log {args.log}")
log = args.log.read_text(errors="replace")
finished = re.search(r"^\S+ \S+ \S+: Memory Usage .*: Executing rule Ant\.i$", log, re.MULTILINE)
if re.search(r"^(ERROR|.*Error:)", log, re.MULTILINE) or not finished:
    fail(f"the deck did not finish, see {args.log}")
if not args.report.is_file():
    fail(f"no report {args.report}")
try:
    root = ElementTree.parse(args.report).getroot()
except ElementTree.ParseError as error:
    fail(f"cannot read {args.report}: {error}")
categories = {category.findtext("name") for category in root.iter("category")}
missing = [rule for rule in RULES if rule not in categories]
if missing:
    fail(f"the report has no category for {', '.join(missing)}")

# Count the violations and take the ratio that each one carries
counts = collections.Counter()
worst = {}
gates = set()
for item in root.iter("item"):
    rule = item.findtext("category", "").strip("'")
    counts[rule] += 1
    for value in item.iter("value"):
        if (value.text or "").startswith("polygon"):
            gates.add(value.text)
        for number in re.findall(r"ratio\w*\D+?([0-9]+\.?[0-9]*)", value.text or ""):
            worst[rule] = max(worst.get(rule, 0.0), float(number))

lines = [f"{rule:<16} {counts[rule]:>6}  {worst.get(rule, '')}" for rule in RULES if counts[rule]]
total = sum(counts.values())
lines.append(f"gates over a limit {len(gates)}")
lines.append(f"antenna violations {total}")
args.summary.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
if total:
    fail(f"{total} violations, see {args.report}")
print("antenna: PASS, no ratio over its limit")
