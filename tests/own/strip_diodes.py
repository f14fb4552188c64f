#!/usr/bin/env python3
# Layout without the SRAM diodes, a bad input for the antenna check

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--prefix", default="sram_diode_")
args = parser.parse_args()

text = open(args.def_file).read()
component = re.compile(rf"^    - {re.escape(args.prefix)}\d+ \S+ .*?;\n", re.MULTILINE)
removed = len(component.findall(text))
if not removed:
    print(f"strip: FAIL no component named {args.prefix}* in {args.def_file}")
    sys.exit(1)

# Drop the cells, their pins on the nets, and correct the count
text = component.sub("", text)
text = re.sub(rf" \( {re.escape(args.prefix)}\d+ A \)", "", text)
count = re.search(r"^COMPONENTS (\d+) ;", text, re.MULTILINE)
text = text[:count.start(1)] + str(int(count.group(1)) - removed) + text[count.end(1):]
open(args.out, "w").write(text)
print(f"strip: removed {removed} cells named {args.prefix}* into {args.out}")
