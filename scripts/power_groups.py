#!/usr/bin/env python3
"""Workload power by group"""

import argparse
import json
import re
import sys
from pathlib import Path

CLOCK_PORTS = ("clk", "fab_clk")
SECTION = re.compile(r"g_branch\[\d+\]\.g_section\[\d+\]\.u_section\.")
TOLERANCE_MW = 0.01


class PowerError(Exception):
    pass


def say(text):
    print(f"power groups: {text}", file=sys.stderr, flush=True)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise PowerError(f"cannot read {path}: {error.strerror}")


# Liberty

LIBERTY_TOKEN = re.compile(
    r'\s*(?:(?P<group>\w+)\s*\((?P<args>[^)]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<key>\w+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;\n{}]*)\s*;?'
    r'|\w+\s*\([^)]*\)\s*;?)',
    re.S,
)


def read_liberty(path, cells):
    """Pin directions and the sequential, clock-gate and clock pin flags of every cell."""
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    # Some macro libraries leave out the semicolon after an attribute, so a line end closes it too.
    text = re.sub(r"\\\n", " ", text)
    stack = []
    cell = pin = None
    position = 0
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise PowerError(f"{path}:{line}: cannot parse the Liberty text here")
            break
        position = match.end()

        if match["group"]:
            kind, name = match["group"], match["args"].strip().strip('"')
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = cells[name] = {"pins": {}, "sequential": False, "gate": False, "clock_pins": set()}
            elif cell and kind in ("pin", "bus"):
                pin = name.split("[")[0]
            elif cell and kind in ("ff", "latch"):
                cell["sequential"] = True
        elif match["close"]:
            if not stack:
                raise PowerError(f"{path}: unbalanced braces")
            kind = stack.pop()
            if kind == "cell" and len(stack) == 1:
                cell = None
            elif kind in ("pin", "bus") and "bus" not in stack and "pin" not in stack:
                pin = None
        elif match["key"] and cell:
            key, value = match["key"], match["value"].strip('"').strip()
            if key == "clock_gating_integrated_cell":
                cell["gate"] = True
            elif pin and key == "direction":
                cell["pins"].setdefault(pin, {})["direction"] = value
            elif pin and key == "function":
                cell["pins"].setdefault(pin, {})["function"] = value
            elif pin and key in ("clock", "clock_gate_clock_pin") and value == "true":
                cell["clock_pins"].add(pin)


def libraries_of(folder):
    """Liberty files that the sign-off power run read, as listed in its script."""
    script = folder / "power" / "power.tcl"
    paths = re.findall(r'"([^"\s]+\.lib)"', read_text(script))
    if not paths:
        raise PowerError(f"{script} names no Liberty file")
    return paths


def is_buffer(cell):
    """One input and one output, the output a copy or the inverse of the input."""
    signals = {name: pin for name, pin in cell["pins"].items() if pin.get("direction") in ("input", "output")}
    inputs = [name for name, pin in signals.items() if pin["direction"] == "input"]
    outputs = [pin for pin in signals.values() if pin["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return False
    function = outputs[0].get("function", "").replace(" ", "").replace("(", "").replace(")", "")
    return function in (inputs[0], "!" + inputs[0], inputs[0] + "'")


def has_signals(cell):
    return any(pin.get("direction") in ("input", "output", "inout") for pin in cell["pins"].values())


# Netlist

STATEMENT = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
CONSTANT = re.compile(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$")


def net_names(expression):
    """Nets of one connection, without constants."""
    parts = expression.strip("{}").split(",") if expression.startswith("{") else [expression]
    names = []
    for part in parts:
        part = part.strip()
        if part and not CONSTANT.match(part):
            names.append(part.lstrip("\\").strip())
    return names


def read_netlist(path):
    """Instances with their cell and connections, and the output ports, of a flat netlist."""
    text = read_text(path)
    instances = {}
    outputs = set()
    for number, statement in enumerate(text.split(";"), 1):
        statement = re.sub(r"//[^\n]*", "", statement).strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == "module":
            statement = statement.split(")", 1)[-1].strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
        if word in ("endmodule",):
            continue
        if word in ("input", "inout", "wire"):
            continue
        if word == "output":
            match = re.match(r"output\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)$", statement)
            if not match:
                raise PowerError(f"{path}: cannot parse the declaration '{statement[:80]}'")
            name = match[3].lstrip("\\")
            if match[1] is None:
                outputs.add(name)
            else:
                low, high = sorted((int(match[1]), int(match[2])))
                outputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise PowerError(f"{path}: cannot parse statement {number} '{statement[:80]}'")
        cell, name, body = match.groups()
        connections = [(pin, net_names(expression)) for pin, expression in CONNECTION.findall(body)]
        if body.strip() and not connections:
            raise PowerError(f"{path}: cannot parse the connections of {name}")
        instances[name.lstrip("\\")] = (cell, connections)
    return instances, outputs


# Power table

def read_power(path):
    rows = []
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise PowerError(f"{path}: the first line is not the expected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            rows.append((fields[0], fields[1], *(float(value) * 1e3 for value in fields[2:])))
        except ValueError:
            raise PowerError(f"{path}:{number}: cannot parse '{line[:100]}'")
    if not rows:
        raise PowerError(f"{path} holds no instance")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Break the sign-off workload power down by group.")
    parser.add_argument("folder", type=Path, help="sign-off folder of one revision, such as build/signoff/dmx_top")
    parser.add_argument("netlist", type=Path, help="routed netlist that the power run's instances belong to")
    args = parser.parse_args()

    # Read the inputs
    say(f"reading {args.folder / 'power' / 'instances.tsv'}")
    rows = read_power(args.folder / "power" / "instances.tsv")
    say(f"{len(rows)} instances in the power table")
    cells = {}
    for path in libraries_of(args.folder):
        say(f"reading {path}")
        read_liberty(path, cells)
    say(f"reading {args.netlist}")
    instances, output_ports = read_netlist(args.netlist)
    say(f"{len(instances)} instances in the netlist")

    # Match the power table to the netlist
    physical = 0
    for name, cell, *_ in rows:
        if name in instances:
            if instances[name][0] != cell:
                raise PowerError(f"{name} is a {cell} in the power table and a {instances[name][0]} in the netlist")
            continue
        # Fill and decap cells have no signal pin, so the netlist writer leaves them out.
        if cell in cells and not has_signals(cells[cell]):
            physical += 1
            continue
        raise PowerError(f"instance {name} ({cell}) of the power table is not in {args.netlist}")
    listed = {name for name, *_ in rows}
    missing = [name for name in instances if name not in listed]
    if missing:
        raise PowerError(f"{len(missing)} netlist instances are not in the power table, {missing[0]} first")
    for cell, _ in instances.values():
        if cell not in cells:
            raise PowerError(f"cell {cell} is in none of the Liberty files of the power run")
    say(f"every instance matched, {physical} fill cells only in the layout")

    # Index the connections
    loads = {}
    driven = {}
    for name, (cell, connections) in instances.items():
        pins = cells[cell]["pins"]
        for pin, nets in connections:
            if pin not in pins:
                raise PowerError(f"{name}: cell {cell} has no pin {pin}")
            if pins[pin].get("direction") == "output":
                driven.setdefault(name, []).extend(nets)
            else:
                for net in nets:
                    loads.setdefault(net, []).append((name, pin))

    # Trace the clock nets
    say("tracing the clock nets from " + " and ".join(CLOCK_PORTS))
    clock_of = {}
    stray = set()
    for port in CLOCK_PORTS:
        pending = [port]
        seen = {port}
        while pending:
            net = pending.pop()
            for name, pin in loads.get(net, []):
                cell = cells[instances[name][0]]
                passes = is_buffer(cell) or (cell["gate"] and pin in cell["clock_pins"])
                if not passes:
                    if pin not in cell["clock_pins"]:
                        stray.add((name, pin))
                    continue
                if clock_of.get(name, port) != port:
                    raise PowerError(f"{name} lies on the trees of both {clock_of[name]} and {port}")
                clock_of[name] = port
                for out in driven.get(name, []):
                    if out not in seen:
                        seen.add(out)
                        pending.append(out)
    # Spare clock gates have their clock input tied, so no tree reaches them
    spare_gates = sum(1 for name, (cell, _) in instances.items() if cells[cell]["gate"] and name.startswith("spare_"))
    gates = sum(1 for name, (cell, _) in instances.items() if cells[cell]["gate"] and not name.startswith("spare_"))
    traced_gates = sum(1 for name in clock_of if cells[instances[name][0]]["gate"])
    say(f"{len(clock_of)} cells on the clock trees, {traced_gates} of the {gates} clock gates, "
        f"{spare_gates} spare clock gates left out")
    if traced_gates != gates:
        raise PowerError(f"{gates - traced_gates} clock gates are not reached from a clock port")
    for name, pin in sorted(stray):
        say(f"warning: clock net reaches {name} pin {pin}, which is not a clock pin")

    # Sort the instances
    def group_of(name, cell):
        if name in clock_of:
            return "clock " + clock_of[name]
        if cell.startswith("RM_IHPSG13_"):
            return "sram"
        if cell in cells and cells[cell]["sequential"]:
            return "register"
        return "logic"

    group = {name: group_of(name, cell) for name, cell, *_ in rows}

    # Find what each logic cell reaches
    say("tracing the logic cones forward to register, macro and port inputs")
    SECTION_END, OTHER_END = 1, 2
    reach = {}

    def endpoint(name):
        kind = group.get(name, "logic")
        if kind == "logic":
            return None
        return SECTION_END if kind in ("register", "clock clk") and SECTION.match(name) else OTHER_END

    for start in instances:
        if group.get(start) != "logic" or start in reach:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reach and not expanded:
                continue
            fanout = [(load, endpoint(load)) for net in driven.get(name, []) for load, _ in loads.get(net, [])]
            if not expanded:
                reach[name] = 0
                stack.append((name, True))
                stack.extend((load, False) for load, end in fanout if end is None and load not in reach)
                continue
            mask = 0
            for load, end in fanout:
                mask |= end if end is not None else reach.get(load, 0)
            if any(net in output_ports for net in driven.get(name, [])):
                mask |= OTHER_END
            reach[name] = mask
    def has_inputs(name):
        pins = cells[instances[name][0]]["pins"]
        return any(pins[pin].get("direction") == "input" for pin, _ in instances[name][1])

    in_section = {name for name, mask in reach.items() if mask == SECTION_END and has_inputs(name)}
    support = {name for name in instances if group.get(name) == "logic" and not (driven.get(name) and has_inputs(name))}

    # Add up the groups
    lines = [
        ("clock network", lambda name, kind: kind.startswith("clock")),
        ("  clk", lambda name, kind: kind == "clock clk"),
        ("  fab_clk", lambda name, kind: kind == "clock fab_clk"),
        ("SRAMs", lambda name, kind: kind == "sram"),
        ("registers", lambda name, kind: kind == "register"),
        ("  section array", lambda name, kind: kind == "register" and SECTION.match(name)),
        ("  rest of the block", lambda name, kind: kind == "register" and not SECTION.match(name)),
        ("combinational logic", lambda name, kind: kind == "logic"),
        ("  section array", lambda name, kind: kind == "logic" and name in in_section),
        ("  rest of the block", lambda name, kind: kind == "logic" and name not in in_section),
        ("    tie, antenna and fill", lambda name, kind: kind == "logic" and (name in support or name not in instances)),
        ("  spare cells, in the above", lambda name, kind: name.startswith("spare_")),
        ("    spare flops", lambda name, kind: name.startswith("spare_") and kind == "register"),
    ]
    sums = [[0, 0.0, 0.0, 0.0, 0.0] for _ in lines]
    table_sum = [0.0] * 4
    for name, cell, *power in rows:
        for line, (_, test) in enumerate(lines):
            if test(name, group[name]):
                sums[line][0] += 1
                for index, value in enumerate(power):
                    sums[line][index + 1] += value
        table_sum = [total + value for total, value in zip(table_sum, power)]
    top = [line for line, (label, _) in enumerate(lines) if not label.startswith(" ")]
    group_sum = [sum(sums[line][index] for line in top) for index in range(5)]

    # Print the table
    print(f"Power of {args.folder} by group, mW")
    print(f"{'group':28} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}")
    for (label, _), (count, *power) in zip(lines, sums):
        print(f"{label:28} {count:7d} " + " ".join(f"{round(value, 3) + 0.0:9.3f}" for value in power))
    print(f"{'sum of the groups':28} {group_sum[0]:7d} " + " ".join(f"{value:9.3f}" for value in group_sum[1:]))
    print(f"{'sum of instances.tsv':28} {len(rows):7d} " + " ".join(f"{value:9.3f}" for value in table_sum))
    report = args.folder / "report.json"
    figures = json.loads(read_text(report)).get("figures", {}) if report.exists() else {}
    if "power_mw" in figures:
        print(f"report.json gives {figures['power_mw']:.3f} mW in all and {figures.get('clock_power_mw', 0):.3f} mW of clock")
    print()
    print("Clock network: the buffers, inverters and clock gates that drive a net traced from clk or fab_clk")
    print("through buffers, inverters and the clock pins of clock gates. Cell kinds come from the Liberty files.")
    print("A combinational cell belongs to the section array when it reaches at least one register, clock gate")
    print("or macro input forward through combinational cells only, and every such input belongs to a")
    print("g_branch[N].g_section[M].u_section register or clock gate. Cells that reach no such input")
    print("and cells that reach an output port count in the rest of the block, as do tie, antenna and fill cells.")
    print(f"{physical} fill cells are in the layout only. {len(stray)} clock net loads are not clock pins.")

    difference = abs(group_sum[4] - table_sum[3])
    if difference > TOLERANCE_MW:
        raise PowerError(f"the groups add up to {group_sum[4]:.3f} mW, instances.tsv to {table_sum[3]:.3f} mW")
    if "power_mw" in figures and abs(figures["power_mw"] - table_sum[3]) > TOLERANCE_MW:
        raise PowerError(f"instances.tsv adds up to {table_sum[3]:.3f} mW, report.json gives {figures['power_mw']:.3f} mW")
    say("done, the groups add up to the power table")


if __name__ == "__main__":
    try:
        main()
    except PowerError as error:
        print(f"power groups: error: {error}", file=sys.stderr)
        sys.exit(1)
