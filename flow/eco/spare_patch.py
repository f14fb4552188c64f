#!/usr/bin/env python3
"""Revision B patch on spare cells"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from gate_netlist import Netlist, NetlistError, read_directions  # noqa: E402


def say(text):
    print(f"spare patch: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cone", required=True, help="table of the copied cones (.json)")
    parser.add_argument("--mapped", required=True, help="the cones mapped onto spare types")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--allowed", nargs="+", required=True, help="spare cell types")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        table = json.load(open(arguments.cone))
        directions = read_directions(arguments.liberty)
        mapped = Netlist(arguments.mapped, directions)
    except (OSError, ValueError, NetlistError) as error:
        print(f"spare patch: FAIL {error}")
        return 2

    # Check that only spare types were used
    others = sorted({cell for cell, _ in mapped.instances.values() if cell not in arguments.allowed})
    if others:
        print(f"spare patch: FAIL the mapping uses {', '.join(others)}, which are not spare types")
        return 1

    # Name each mapped net by the patch's references
    references = {}
    for port, direction in mapped.ports.items():
        if direction == "input":
            if port not in table["inputs"]:
                print(f"spare patch: FAIL input {port} is not in the cone table")
                return 1
            references[port] = table["inputs"][port]
    substitutions = {}
    for port, direction in mapped.ports.items():
        if direction != "output":
            continue
        if port not in table["outputs"]:
            print(f"spare patch: FAIL output {port} is not in the cone table")
            return 1
        net = mapped.net(port)
        if net in references:
            substitutions[table["outputs"][port]] = references[net]
        else:
            references[net] = table["outputs"][port]
    next_net = table["net_count"]

    def reference(net):
        nonlocal next_net
        if net is None:
            raise NetlistError("a mapped gate has an open pin")
        if "'" in net:
            raise NetlistError(f"a mapped gate is tied to the constant {net}")
        net = mapped.net(net)
        if net not in references:
            references[net] = f"{{new {next_net}}}"
            next_net += 1
        return references[net]

    def substitute(text):
        return re.sub(r"\{new \d+\}", lambda match: substitutions.get(match.group(0), match.group(0)), text)

    # Write the patch in the layout change's format
    lines = ["# Revision B patch on spare types, from flow/eco/spare_patch.py", ""]
    cells = []
    counts = {}
    try:
        for number, name in enumerate(sorted(mapped.instances, key=lambda text: int(re.sub(r"\D", "", text) or 0))):
            cell, pins = mapped.instances[name]
            connections = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(pins.items()))
            cells.append(f"  {{{arguments.prefix}{number} {cell} 0 {{{connections}}}}}")
            counts[cell] = counts.get(cell, 0) + 1
    except NetlistError as error:
        print(f"spare patch: FAIL {error}")
        return 1
    lines.append(f"set eco_net_count {next_net}")
    lines.append("")
    lines.append("# Cells: name, master, register flag, connections")
    lines.append("set eco_cells {")
    lines.extend(cells)
    for register in table["registers"]:
        text = " ".join(f"{pin} {substitute(ref)}" for pin, ref in register["connections"])
        name = register["name"]
        word = name if re.fullmatch(r"[\w.$]+", name) else "{" + name + "}"
        lines.append(f"  {{{word} {register['cell']} 1 {{{text}}}}}")
    lines.append("}")
    lines.append("")
    lines.extend(substitute(line) for line in table["tail"])
    with open(arguments.patch, "w") as out:
        out.write("\n".join(lines) + "\n")

    summary = [f"mapped gates {len(cells)}"]
    summary.extend(f"  {cell} {count}" for cell, count in sorted(counts.items()))
    summary.append(f"registers {len(table['registers'])}")
    summary.extend(f"  {register['name']} {register['cell']}" for register in table["registers"])
    with open(arguments.report, "w") as out:
        out.write("\n".join(summary) + "\n")
    say(f"{len(cells)} gates on spare types, {len(table['registers'])} registers; wrote {arguments.patch}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
