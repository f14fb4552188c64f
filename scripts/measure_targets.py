#!/usr/bin/env python3
"""Layout and latency targets"""

import argparse
import re
import statistics
import subprocess
import sys


class MeasureError(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = []
        self.count = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<26} {detail}", flush=True)
        self.count += 1
        if not passed:
            self.failed.append(name)


def say(text):
    print(f"targets: {text}", flush=True)


# Settings and views

def read_settings(path):
    settings = {}
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise MeasureError(f"cannot open {path}: {error.strerror}")
    for line in lines:
        match = re.match(r"\s*set\s+(\w+)\s+([-\w.]+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name):
    try:
        return float(settings[name])
    except (KeyError, ValueError):
        raise MeasureError(f"settings: {name} is missing or not a number")


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        master = None
        try:
            lines = open(path).read().split("\n")
        except OSError as error:
            raise MeasureError(f"cannot open {path}: {error.strerror}")
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = (float(words[1]), float(words[3].rstrip(";")))
            elif master and len(words) >= 2 and words[0] == "CLASS":
                classes[master] = " ".join(word.rstrip(";") for word in words[1:] if word != ";")
            elif master and words == ["END", master]:
                master = None
    if not sizes:
        raise MeasureError("the LEF files hold no cell sizes")
    return sizes, classes


# DEF

def def_sections(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise MeasureError(f"cannot open {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise MeasureError(f"{path} has no units or die area")
    scale = float(units.group(1))
    sections = {}
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
        sections[name] = match.group(1) if match else None
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    return scale, tuple(int(value) / scale for value in die.groups()), sections, rows


def statements(section):
    return [part.strip() for part in section.split(";") if part.strip()]


def read_components(section, scale):
    components = {}
    for statement in statements(section):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise MeasureError(f"cannot read the component '{statement[:60]}'")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None
        components[match.group(1)] = (match.group(2), location)
    return components


def read_pins(section, scale):
    pins = {}
    for statement in statements(section):
        name = re.match(r"-\s+(\S+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        if not name:
            raise MeasureError(f"cannot read the pin '{statement[:60]}'")
        pins[name.group(1).replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    return pins


def keepout_box(section, scale):
    boxes = []
    for statement in statements(section or ""):
        if statement.startswith("- PLACEMENT") and "SOFT" not in statement and "PARTIAL" not in statement:
            numbers = [int(value) for value in re.findall(r"-?\d+", statement.split("RECT", 1)[1])]
            boxes.append(tuple(value / scale for value in numbers[:4]))
    if len(boxes) != 1:
        raise MeasureError(f"the layout has {len(boxes)} hard placement blockages, not one keep-out")
    return boxes[0]


def overlap(a, b, margin=0.001):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def component_box(master_size, location):
    width, height = master_size
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def route_boxes(routing, scale, layers, half_width):
    """Boxes of the wires and via points of one net's routing on the given layers."""
    boxes = []
    for part in re.split(r"\bNEW\b|\+\s*ROUTED\b|\+\s*FIXED\b|\+\s*COVER\b|\+\s*NOSHIELD\b", routing):
        words = part.split()
        if not words or words[0] not in layers:
            continue
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part)
        previous = None
        for x, y in points:
            if previous is None and "*" in (x, y):
                raise MeasureError("a wire starts with a repeated coordinate")
            point = (previous[0] if x == "*" else int(x) / scale, previous[1] if y == "*" else int(y) / scale)
            if previous is not None:
                boxes.append((min(point[0], previous[0]) - half_width, min(point[1], previous[1]) - half_width,
                              max(point[0], previous[0]) + half_width, max(point[1], previous[1]) + half_width))
            else:
                boxes.append((point[0] - half_width, point[1] - half_width,
                              point[0] + half_width, point[1] + half_width))
            previous = point
    return boxes


def dictionary_key(name):
    return [int(part) if part.isdigit() else part.lower() for part in re.split(r"(\d+)", name)]


def bits(base, width, descending=False):
    order = range(width - 1, -1, -1) if descending else range(width)
    return [f"{base}[{bit}]" for bit in order]


# Checks

def floorplan_check(arguments, report):
    command = [sys.executable, arguments.floorplan_check, "--settings", *arguments.settings,
               "--floorplan", arguments.floorplan, "--placed", arguments.layout, "--lef"] + arguments.lef
    say("running the floorplan check on " + arguments.layout)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        report.result("floorplan check", False, f"could not run: {error}")
        return
    lines = {}
    for line in result.stdout.split("\n"):
        match = re.match(r"(PASS|FAIL)\s+(.+?)\s{2,}(.*)", line)
        if match:
            lines[match.group(2).strip()] = (match.group(1) == "PASS", match.group(3))
    if result.returncode == 2 or not lines:
        report.result("floorplan check", False, "could not run: " + (result.stdout + result.stderr).strip()[-200:])
        return
    taken = {"outline": "outline", "utilization": "starting utilization", "keep-out": "keep-out size and centre",
             "keep-out cells": "keep-out cells", "keep-out layers": "keep-out blockages",
             "pin sides": "pin sides", "adc pin order": "adc pin order"}

    # A grade with fixed core rows is held to those rows in place of the utilization,
    # and a derivative with an area limit to the die area
    if "core rows" in lines:
        del taken["utilization"]
        taken["core rows"] = "core rows"
    elif "die area" in lines:
        del taken["utilization"]
        taken["die area"] = "die area"
    for name, label in taken.items():
        if name not in lines:
            report.result(label, False, f"the floorplan check printed no line '{name}'")
        else:
            report.result(label, *lines[name])
    others = [name for name, (passed, _) in lines.items() if not passed and name not in taken]
    if others:
        say("the floorplan check also fails " + ", ".join(others) + " (its own items, not judged here)")


def utilization(components, sizes, classes, rows, scale, report):
    if not rows:
        report.result("layout utilization", False, "the layout has no rows")
        return
    left = min(int(row[1]) for row in rows) / scale
    bottom = min(int(row[2]) for row in rows) / scale
    right = max(int(row[1]) + int(row[3]) * int(row[5]) for row in rows) / scale
    site_height = sizes.get(rows[0][0], (0, 0))[1]
    top = max(int(row[2]) for row in rows) / scale + site_height
    if not site_height:
        report.result("layout utilization", False, "the site of the rows has no size")
        return
    core_area = (right - left) * (top - bottom)
    cell_area = macro_area = 0.0
    left_out = 0
    for name, (master, location) in components.items():
        if master not in sizes:
            raise MeasureError(f"no LEF size for {master} ({name})")
        kind = classes.get(master, "")
        area = sizes[master][0] * sizes[master][1]
        if kind.startswith("BLOCK"):
            macro_area += area
        elif "SPACER" in kind or "WELLTAP" in kind or re.search(r"_(fill|decap)_", master):
            left_out += 1
        else:
            cell_area += area
    figure = 100 * (cell_area + macro_area) / core_area
    report.result("layout utilization", True,
                  f"{figure:.2f} % ({cell_area:.0f} um2 of cells and {macro_area:.0f} um2 of SRAM over "
                  f"{core_area:.0f} um2 of core, {left_out} fill, decap and tap cells left out; reported only)")


def keepout_clearance(components, sizes, nets, keepout, scale, routed, report):
    nearest = None
    overlapping = []
    for name, (master, location) in components.items():
        if location is None:
            continue
        box = component_box(sizes[master], location)
        if overlap(box, keepout):
            overlapping.append(name)
        dx = max(keepout[0] - box[2], box[0] - keepout[2], 0.0)
        dy = max(keepout[1] - box[3], box[1] - keepout[3], 0.0)
        distance = (dx * dx + dy * dy) ** 0.5
        if nearest is None or distance < nearest[0]:
            nearest = (distance, name)
    report.result("keep-out clearance", nearest is not None and not overlapping,
                  f"{len(overlapping)} cells overlap it, nearest cell {nearest[1]} at {nearest[0]:.2f} um"
                  if nearest else "no placed cell")
    if not routed:
        report.result("keep-out signal routing", False, "the layout is not routed, so Metal1 to Metal3 are unchecked")
        return
    if nets is None:
        report.result("keep-out signal routing", False, "the layout has no NETS section")
        return
    inside = []
    wired = 0
    via_layers = {"Metal1", "Metal2", "Metal3"}
    for statement in statements(nets):
        name = re.match(r"-\s+(\S+)", statement)
        if not name or "ROUTED" not in statement:
            continue
        wired += 1
        boxes = route_boxes(statement.split("+ ROUTED", 1)[1], scale, via_layers, 0.1)
        vias = re.findall(r"\)\s+(Via[123]\w*)", statement)
        if any(overlap(box, keepout) for box in boxes):
            inside.append(name.group(1))
        elif vias:
            for x, y, via in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(Via[123]\w*)", statement):
                point = (int(x) / scale, int(y) / scale)
                if keepout[0] < point[0] < keepout[2] and keepout[1] < point[1] < keepout[3]:
                    inside.append(name.group(1))
                    break
    report.result("keep-out signal routing", wired > 0 and not inside,
                  f"{len(inside)} of {wired} routed nets on Metal1 to Metal3 inside it"
                  + (f", such as {inside[0]}" if inside else ""))


def pin_order(pins, die, keepout, settings, core_x0, report):
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal.items() if pin["location"] is None]
    if unplaced:
        report.result("pin order", False, f"{len(unplaced)} pins unplaced, such as {unplaced[0]}")
        return
    width, height = die[2] - die[0], die[3] - die[1]

    def edge(name):
        x, y = signal[name]["location"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    edges = {side: [name for name in signal if edge(name) == side] for side in ("west", "east", "south", "north")}
    lanes = int(setting(settings, "adc_lanes"))
    lane_bits = int(setting(settings, "adc_lane_bits"))

    # List the documented order of each edge
    west = []
    for lane in range(lanes):
        if lane == lanes // 2:
            west += ["adc_valid", "clk", "rst_n"]
        west += [f"adc_data[{lane * lane_bits + bit}]" for bit in range(lane_bits)]
    east = []
    for band in range(3):
        east += [f"sb{band}_start", f"sb{band}_valid"] + bits(f"sb{band}_i", 16, True) + bits(f"sb{band}_q", 16, True)
    ahb = [name for name in signal if name.startswith("h")]
    ahb_inputs = sorted((name for name in ahb if not name.startswith(("hreadyout", "hresp", "hrdata"))),
                        key=dictionary_key)
    ahb_outputs = sorted((name for name in ahb if name.startswith(("hreadyout", "hresp", "hrdata"))),
                         key=dictionary_key)
    south = (["scan_en", "test_mode"] + bits("scan_in", 8) + ahb_inputs + ["fab_clk", "fab_rst_n"]
             + ahb_outputs + bits("scan_out", 8))
    wanted = {"west": (west, 1, True), "east": (east, 1, True), "south": (south, 0, False)}

    for side, (order, axis, descending) in wanted.items():
        placed = sorted(edges[side], key=lambda name: signal[name]["location"][axis], reverse=descending)
        if placed != order:
            first = next((index for index, (a, b) in enumerate(zip(placed, order)) if a != b), min(len(placed), len(order)))
            report.result(f"pin order {side}", False,
                          f"{len(placed)} pins against {len(order)} documented, first difference at position {first}: "
                          f"{placed[first] if first < len(placed) else 'none'} where "
                          f"{order[first] if first < len(order) else 'none'} belongs")
            continue
        detail = f"{len(placed)} pins in the documented order"
        good = True
        if side in ("east", "south"):
            pitch = setting(settings, "east_pin_pitch" if side == "east" else "south_pin_pitch")
            track = setting(settings, "track_pitch_y" if side == "east" else "track_pitch_x")
            groups = [placed[index:index + 34] for index in range(0, len(placed), 34)] if side == "east" else [placed]
            steps = [abs(signal[a]["location"][axis] - signal[b]["location"][axis])
                     for group in groups for a, b in zip(group, group[1:])]
            good = all(abs(step - pitch) <= track + 1e-6 for step in steps)
            detail += f", steps {min(steps):.2f} to {max(steps):.2f} um against {pitch:.2f} um"
        report.result(f"pin order {side}", good, detail)

    north = edges["north"]
    wanted_x = (core_x0 + keepout[0]) / 2
    if north != ["frame_sync"]:
        report.result("pin order north", False, f"north holds {' '.join(north) or 'nothing'}, not frame_sync alone")
    else:
        x = signal["frame_sync"]["location"][0]
        report.result("pin order north", abs(x - wanted_x) <= setting(settings, "track_pitch_x"),
                      f"frame_sync at x {x:.2f} um, halfway between the core edge and the keep-out is {wanted_x:.2f} um")


def clock_figures(paths, report):
    if not paths:
        report.result("clock insertion and skew", False, "no clock report was given")
        return
    for path in paths:
        try:
            lines = open(path).read().split("\n")
        except OSError as error:
            report.result("clock insertion and skew", False, f"cannot open {path}: {error.strerror}")
            continue
        if "end" not in lines:
            report.result("clock insertion and skew", False, f"{path} is cut short")
            continue
        corner = next((line.split()[1] for line in lines if line.startswith("corner ")), "?")
        parasitics = next((line.split(" ", 1)[1] for line in lines if line.startswith("parasitics ")), "none")
        arrivals = {}
        declared = {}
        for line in lines:
            words = line.split()
            if words[:1] == ["pin"]:
                try:
                    arrivals.setdefault(words[1], []).append((float(words[3]), float(words[4])))
                except (ValueError, IndexError):
                    report.result(f"clocks {corner}", False, f"cannot read '{line[:80]}'")
                    arrivals = {}
                    break
            elif words[:1] == ["clock"]:
                declared[words[1]] = int(words[3])
        if not declared:
            report.result(f"clocks {corner}", False, f"{path} names no clock")
            continue
        for clock, count in declared.items():
            values = arrivals.get(clock, [])
            label = f"clock {clock} {corner}"
            if count == 0 or len(values) != count:
                report.result(label, False, f"{len(values)} register arrivals read, {count} declared")
                continue
            late = [value[1] for value in values]
            early = [value[0] for value in values]
            detail = (f"insertion {min(late):.3f} to {max(late):.3f} ns (mean {statistics.mean(late):.3f}), "
                      f"skew {max(late) - min(late):.3f} ns, {count} registers, {parasitics}")
            if parasitics == "none":
                report.result(label, False, detail + ", so nothing is measured before routing")
            elif max(late) <= 0 or min(early) < 0:
                report.result(label, False, detail + ", which shows no built tree")
            else:
                report.result(label, True, detail)


def latency(arguments, report):
    def figures(path):
        found = {}
        try:
            for line in open(path):
                match = re.match(r"FIGURE (\w+) (-?[\d.]+)\s*$", line)
                if match:
                    found[match.group(1)] = float(match.group(2))
        except OSError as error:
            raise MeasureError(f"cannot open {path}: {error.strerror}")
        return found

    base = figures(arguments.bench_log)
    if "latency_cycles" not in base or "sections" not in base:
        report.result("latency", False, f"{arguments.bench_log} gives no latency_cycles or sections figure")
        return
    limit = 9 + base["sections"]
    report.result("latency", base["latency_cycles"] <= limit,
                  f"{base['latency_cycles']:.0f} cycles in {arguments.bench_name}, limit {limit:.0f}")
    if not arguments.revision_b_log:
        report.result("latency in both revisions", False, "revision B does not exist yet, so only the base figure stands")
        return
    other = figures(arguments.revision_b_log)
    if "latency_cycles" not in other:
        report.result("latency in both revisions", False, f"{arguments.revision_b_log} gives no latency_cycles figure")
        return
    report.result("latency in both revisions", other["latency_cycles"] == base["latency_cycles"],
                  f"{arguments.bench_name} {base['latency_cycles']:.0f}, {arguments.other_name} "
                  f"{other['latency_cycles']:.0f} cycles")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, nargs="+")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan-check", required=True)
    parser.add_argument("--clock-reports", nargs="*", default=[])
    parser.add_argument("--bench-log", required=True)
    parser.add_argument("--revision-b-log")
    parser.add_argument("--bench-name", default="the base revision")
    parser.add_argument("--other-name", default="revision B")
    arguments = parser.parse_args()
    report = Report()

    try:
        settings = {}
        for path in arguments.settings:
            settings.update(read_settings(path))
        sizes, classes = read_lef_sizes(arguments.lef)
        floorplan_check(arguments, report)

        say(f"reading {arguments.layout}")
        scale, die, sections, rows = def_sections(arguments.layout)
        for name in ("COMPONENTS", "PINS"):
            if sections[name] is None:
                raise MeasureError(f"{arguments.layout} has no {name} section")
        components = read_components(sections["COMPONENTS"], scale)
        pins = read_pins(sections["PINS"], scale)
        keepout = keepout_box(sections["BLOCKAGES"], scale)
        routed = sections["NETS"] is not None and "ROUTED" in sections["NETS"]
        say(f"{len(components)} components, {len(pins)} pins, {'routed' if routed else 'not routed'}")

        utilization(components, sizes, classes, rows, scale, report)
        keepout_clearance(components, sizes, sections["NETS"], keepout, scale, routed, report)
        core_x0 = min(int(row[1]) for row in rows) / scale if rows else 0.0
        pin_order(pins, die, keepout, settings, core_x0, report)
        clock_figures(arguments.clock_reports, report)
        latency(arguments, report)
    except MeasureError as error:
        report.result("inputs", False, str(error))

    if report.failed:
        print(f"targets: FAIL, {len(report.failed)} of {report.count} items: {', '.join(report.failed)}")
        sys.exit(1)
    print(f"targets: PASS, {report.count} items")


if __name__ == "__main__":
    main()
