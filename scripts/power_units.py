#!/usr/bin/env python3
"""Workload power by unit, and the clock edges that registers take while they hold"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_groups import (  # noqa: E402
    CLOCK_PORTS, PowerError, has_signals, is_buffer, libraries_of, read_liberty, read_netlist, read_power,
    read_text,
)

TOLERANCE_MW = 0.01

# Units by the hierarchical name of a register, macro or clock gate; first match wins.
UNITS = [
    ("sections", re.compile(r"g_branch\[\d+\]\.g_section\[\d+\]\.")),
    ("branch registers outside the sections", re.compile(r"g_branch\[\d+\]\.")),
    ("commutator", re.compile(r"u_commutator\.")),
    ("ADC capture", re.compile(r"u_adc_capture\.")),
    ("branch-0 delay", re.compile(r"u_delay_branch\.")),
    ("DFT", re.compile(r"u_dft8\.")),
    ("frame buffer 0", re.compile(r"g_subband\[0\]\.")),
    ("frame buffer 1", re.compile(r"g_subband\[1\]\.")),
    ("frame buffer 2", re.compile(r"g_subband\[2\]\.")),
    ("snapshot", re.compile(r"u_snapshot\.")),
    ("frame timing", re.compile(r"u_frame_timing\.")),
    ("coef_ctrl", re.compile(r"u_coef_ctrl\.")),
    ("AHB registers", re.compile(r"u_ahb_regs\.")),
    ("spares", re.compile(r"spare_")),
]
TOP = "top level (handshakes, resets, settings)"
MIXED = "logic shared by several units"
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def unit_of_name(name):
    for unit, pattern in UNITS:
        if pattern.match(name):
            return unit
    return None


def read_activity(path):
    """Toggle rate of each pin, by the name that the power run's activity file gives it."""
    rates = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line)
        if not match:
            raise PowerError(f"{path}:{number}: cannot parse '{line[:100]}'")
        rates[match[1].replace("\\", "")] = float(match[2])
    if not rates:
        raise PowerError(f"{path} sets no activity")
    return rates


def main():
    parser = argparse.ArgumentParser(description="Break the sign-off workload power down by unit.")
    parser.add_argument("folder", type=Path, help="sign-off folder of one design, such as build/signoff/dmx_top")
    parser.add_argument("netlist", type=Path, help="routed netlist that the power run's instances belong to")
    args = parser.parse_args()

    rows = read_power(args.folder / "power" / "instances.tsv")
    cells = {}
    for path in libraries_of(args.folder):
        read_liberty(path, cells)
    instances, output_ports = read_netlist(args.netlist)
    rates = read_activity(args.folder / "activity" / "activity.tcl")
    clock_rate = rates.get("clk")
    if not clock_rate:
        raise PowerError("the activity file gives no rate for clk")

    listed = {name for name, *_ in rows}
    for name, cell, *_ in rows:
        if name not in instances and not (cell in cells and not has_signals(cells[cell])):
            raise PowerError(f"instance {name} ({cell}) of the power table is not in {args.netlist}")
    missing = [name for name in instances if name not in listed]
    if missing:
        raise PowerError(f"{len(missing)} netlist instances are not in the power table, {missing[0]} first")

    loads, driven = {}, {}
    for name, (cell, connections) in instances.items():
        if cell not in cells:
            raise PowerError(f"cell {cell} is in none of the Liberty files of the power run")
        pins = cells[cell]["pins"]
        for pin, nets in connections:
            if pin not in pins:
                raise PowerError(f"{name}: cell {cell} has no pin {pin}")
            if pins[pin].get("direction") == "output":
                driven.setdefault(name, []).extend(nets)
            else:
                for net in nets:
                    loads.setdefault(net, []).append((name, pin))

    # The clock trees: buffers, inverters and clock gates that a clock port reaches through clock pins
    tree = {}
    for port in CLOCK_PORTS:
        pending, seen = [port], {port}
        while pending:
            net = pending.pop()
            for name, pin in loads.get(net, []):
                cell = cells[instances[name][0]]
                if not (is_buffer(cell) or (cell["gate"] and pin in cell["clock_pins"])):
                    continue
                tree[name] = port
                for out in driven.get(name, []):
                    if out not in seen:
                        seen.add(out)
                        pending.append(out)

    def kind_of(name, cell):
        if name in tree:
            return "clock"
        if cell.startswith("RM_IHPSG13_"):
            return "sram"
        if cells[cell]["sequential"] or cells[cell]["gate"]:
            return "register"
        return "logic"

    kind = {name: kind_of(name, instances[name][0]) for name in instances}

    # Units of registers, macros and clock gates come from their names
    unit = {}
    for name, what in kind.items():
        if what in ("register", "sram") or (what == "clock" and cells[instances[name][0]]["gate"]):
            unit[name] = unit_of_name(name) or TOP

    # The clock cells serve the units of the sinks below them
    def sinks_below(name, memo):
        """Clock sinks below a clock cell, counted by unit; a clock gate is one sink of its unit."""
        if name in memo:
            return memo[name]
        memo[name] = {}
        found = {}
        for net in driven.get(name, []):
            for load, _ in loads.get(net, []):
                if kind[load] == "clock" and not cells[instances[load][0]]["gate"]:
                    for owner, count in sinks_below(load, memo).items():
                        found[owner] = found.get(owner, 0) + count
                else:
                    owner = unit.get(load, TOP)
                    found[owner] = found.get(owner, 0) + 1
        memo[name] = found
        return found

    memo = {}
    clock_label = {}
    for name, port in tree.items():
        if cells[instances[name][0]]["gate"]:
            clock_label[name] = f"{port} tree: gates of {unit[name]}"
            continue
        served = sinks_below(name, memo)
        clock_label[name] = (f"{port} tree: leaves and branches of {next(iter(served))}" if len(served) == 1
                             else f"{port} tree: trunk above several units")
        if not served:
            raise PowerError(f"clock cell {name} drives no sink")

    # Combinational cells belong to the units that their forward cones reach
    reach = {}

    def cone(start):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reach and not expanded:
                continue
            fanout = [load for net in driven.get(name, []) for load, _ in loads.get(net, [])]
            if not expanded:
                reach[name] = frozenset()
                stack.append((name, True))
                stack.extend((load, False) for load in fanout if kind[load] == "logic" and load not in reach)
                continue
            found = set()
            for load in fanout:
                found |= {unit.get(load, TOP)} if kind[load] != "logic" else reach.get(load, frozenset())
            for net in driven.get(name, []):
                if net in output_ports:
                    found.add(port_unit(net))
            reach[name] = frozenset(found)

    def port_unit(net):
        match = re.match(r"sb(\d)_", net)
        if match:
            return f"frame buffer {match[1]}"
        if net.startswith("h"):
            return "AHB registers"
        return TOP

    for name in instances:
        if kind[name] == "logic" and name not in reach:
            cone(name)

    # Add up
    order = [label for label, _ in UNITS] + [TOP, MIXED]
    table = {}

    def add(label, column, power):
        entry = table.setdefault(label, {"cells": 0, "register": 0.0, "sram": 0.0, "logic": 0.0, "clock": 0.0})
        entry["cells"] += 1
        entry[column] += power

    support = 0.0
    with_clock = {}
    for name, cell, _, _, _, total in rows:
        if name in instances and kind[name] == "clock":
            if cells[instances[name][0]]["gate"]:
                with_clock[unit[name]] = with_clock.get(unit[name], 0.0) + total
            else:
                served = sinks_below(name, memo)
                count = sum(served.values())
                for owner, share in served.items():
                    with_clock[owner] = with_clock.get(owner, 0.0) + total * share / count
    for name, cell, _, _, _, total in rows:
        if name not in instances or not has_signals(cells[cell]):
            support += total
            continue
        what = kind[name]
        if what == "clock":
            add(clock_label[name], "clock", total)
        elif what in ("register", "sram"):
            add(unit[name], what, total)
        else:
            owners = reach.get(name) or frozenset()
            if name.startswith("spare_"):
                owners = frozenset(["spares"])
            if not owners:
                add(TOP, "logic", total)
            elif len(owners) == 1:
                add(next(iter(owners)), "logic", total)
            else:
                add(MIXED, "logic", total)

    # Clock edges that registers take while their value holds
    edges = {}
    for name, what in kind.items():
        if what != "register" or cells[instances[name][0]]["gate"]:
            continue
        clock_pins = [pin for pin in cells[instances[name][0]]["clock_pins"]]
        outputs = [pin for pin, data in cells[instances[name][0]]["pins"].items() if data.get("direction") == "output"]
        if len(clock_pins) != 1 or not outputs:
            raise PowerError(f"{name} has {len(clock_pins)} clock pins and {len(outputs)} outputs")
        clock_key = f"{name}.{clock_pins[0]}"
        if clock_key not in rates:
            raise PowerError(f"the activity file gives no rate for {clock_key}")
        rising = rates[clock_key] / 2
        changes = max(rates.get(f"{name}.{pin}", 0.0) for pin in outputs)
        entry = edges.setdefault(unit[name], [0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += rising
        entry[2] += max(rising - changes, 0.0)
        entry[3] += clock_rate / 2

    total_sum = sum(row[5] for row in rows) * 1.0
    for label, entry in table.items():
        if entry["register"] or entry["sram"] or entry["logic"]:
            with_clock[label] = with_clock.get(label, 0.0) + entry["register"] + entry["sram"] + entry["logic"]
    with_clock[TOP] = with_clock.get(TOP, 0.0) + support
    print(f"Workload power of {args.folder} by unit, mW (clock cells in their own rows)")
    print(f"{'unit':48} {'cells':>6} {'registers':>9} {'SRAMs':>7} {'logic':>7} {'total':>7}")
    labels = [label for label in order if label in table]
    labels += sorted(label for label in table if label not in order)
    grand = 0.0
    for label in labels:
        entry = table[label]
        if entry["clock"] and not (entry["register"] or entry["sram"] or entry["logic"]):
            continue
        value = entry["register"] + entry["sram"] + entry["logic"]
        grand += value
        print(f"{label:48} {entry['cells']:6d} {entry['register']:9.3f} {entry['sram']:7.3f} {entry['logic']:7.3f} {value:7.3f}")
    print(f"{'clock trees':48}")
    for label in sorted(label for label in table if table[label]["clock"]):
        entry = table[label]
        grand += entry["clock"]
        print(f"  {label:46} {entry['cells']:6d} {'':9} {'':7} {'':7} {entry['clock']:7.3f}")
    print(f"{'fill, decap and other cells of the layout only':48} {'':6} {'':9} {'':7} {'':7} {support:7.3f}")
    grand += support
    print(f"{'sum':48} {sum(entry['cells'] for entry in table.values()):6d} {'':9} {'':7} {'':7} {grand:7.3f}")
    print(f"{'sum of instances.tsv':48} {'':6} {'':9} {'':7} {'':7} {total_sum:7.3f}")
    print()
    print("Each unit with its share of the clock trees, split by the clock sinks below each buffer, mW")
    print(f"{'unit':48} {'total':>7} {'share':>7}")
    for label in [label for label in order if label in with_clock] + sorted(set(with_clock) - set(order)):
        print(f"{label:48} {with_clock[label]:7.3f} {100 * with_clock[label] / total_sum:6.1f}%")
    print(f"{'sum':48} {sum(with_clock.values()):7.3f}")
    print()
    print("Registers: rising clock edges that reach them, and the share of those edges at which the value holds")
    print(f"{'unit':48} {'flops':>6} {'edges/clk':>9} {'held':>7}")
    for label in [label for label in order if label in edges] + sorted(set(edges) - set(order)):
        count, rising, held, full = edges[label]
        print(f"{label:48} {count:6d} {rising / full:9.3f} {held / rising if rising else 0.0:7.3f}")
    print()
    print("A combinational cell belongs to the unit whose registers, macros, clock gates or ports it reaches")
    print("forward through combinational cells; a cell that reaches several units is shared. 'edges/clk' is")
    print("the rising edges at the clock pins over those of clk; 'held' is the share of the edges that reach a")
    print("register and leave its output as it was, from the toggle rates of the power run's activity file.")
    if abs(sum(with_clock.values()) - total_sum) > TOLERANCE_MW:
        raise PowerError(f"the units with their clock shares add up to {sum(with_clock.values()):.3f} mW")
    if abs(grand - total_sum) > TOLERANCE_MW:
        raise PowerError(f"the units add up to {grand:.3f} mW, instances.tsv to {total_sum:.3f} mW")


if __name__ == "__main__":
    try:
        main()
    except PowerError as error:
        print(f"power units: error: {error}", file=sys.stderr)
        sys.exit(1)
