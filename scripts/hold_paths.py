#!/usr/bin/env python3
"""Hold paths behind the AHB slave's clock gates"""

import argparse
import collections
import re
import sys

OUTPUTS = ("X", "Y", "Q", "Q_N")
GATED = re.compile(r"u_ahb_regs\.(g_shadow|held_|hrdata|read_address)")


def read_netlist(path):
    instances = []
    text = open(path).read()
    for match in re.finditer(r"\n\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances.append((cell, name.lstrip("\\"), pins))
    if not instances:
        sys.exit(f"hold paths: no cell instance read from {path}")
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--allowed", type=int, help="fail when more flops than this keep a hold path")
    arguments = parser.parse_args()

    instances = read_netlist(arguments.netlist)
    print(f"hold paths: {len(instances)} instances in {arguments.netlist}", flush=True)
    driver = {}
    for index, (_, _, pins) in enumerate(instances):
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = index

    # Search each gated flop's data cone for a gate that reads the flop's own output
    flops = collections.Counter()
    held = collections.Counter()
    closing = collections.Counter()
    for cell, name, pins in instances:
        # every flop of those registers, since the gated ones no longer carry an enable
        if "$_DFF" not in name or not GATED.search(name):
            continue
        group = re.sub(r"\[\d+\]", "", name.split("$")[0])
        flops[group] += 1
        own = {pins.get("Q"), pins.get("Q_N")} - {None}
        frontier, seen, found = [pins["D"]], set(), None
        for _ in range(arguments.depth):
            following = []
            for net in frontier:
                index = driver.get(net)
                if index is None or index in seen:
                    continue
                seen.add(index)
                source_cell, _, source_pins = instances[index]
                if "dfr" in source_cell or "dlh" in source_cell:
                    continue
                inputs = [value for pin, value in source_pins.items() if pin not in OUTPUTS]
                if own & set(inputs):
                    found = source_cell
                    break
                following += inputs
            if found:
                break
            frontier = following
        if found:
            held[group] += 1
            closing[found] += 1

    if not flops:
        sys.exit("hold paths: no gated AHB register found")
    for group in sorted(flops):
        print(f"{group:28s} {flops[group]:4d} flops, {held[group]:4d} with a hold path")
    print("gates that close them: " + ", ".join(f"{count} {cell}" for cell, count in closing.most_common()))
    print(f"total: {sum(held.values())} of {sum(flops.values())} flops")
    if arguments.allowed is not None and sum(held.values()) > arguments.allowed:
        sys.exit(f"hold paths: {sum(held.values())} flops keep a hold path, more than {arguments.allowed}")


if __name__ == "__main__":
    main()
