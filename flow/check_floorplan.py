#!/usr/bin/env python3
"""Floorplan and scan check of dmx_top."""

import argparse
import re
import sys


class CheckError(Exception):
    pass


# Settings

def read_settings(path):
    settings = {}
    text = open(path).read()
    position = 0
    line_pattern = re.compile(r"[ \t]*(#[^\n]*)?\n")
    set_pattern = re.compile(r"[ \t]*set[ \t]+(\w+)[ \t]+")
    while position < len(text):
        blank = line_pattern.match(text, position)
        if blank:
            position = blank.end()
            continue
        match = set_pattern.match(text, position)
        if not match:
            line = text[position:].split("\n", 1)[0]
            raise CheckError(f"settings: cannot read the line '{line}'")
        name = match.group(1)
        position = match.end()
        if text[position] == "{":
            depth = 0
            end = position
            while True:
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
                if end >= len(text):
                    raise CheckError(f"settings: unbalanced braces in {name}")
            value = text[position + 1:end].split()
            position = end + 1
        else:
            end = text.find("\n", position)
            end = len(text) if end < 0 else end
            value = text[position:end].strip()
            if " " in value or value.startswith("["):
                raise CheckError(f"settings: cannot read the value of {name}")
            position = end
        settings[name] = value
    return settings


def number(settings, name):
    try:
        return float(settings[name])
    except (KeyError, ValueError):
        raise CheckError(f"settings: {name} is missing or not a number")


def word_list(settings, name):
    value = settings.get(name)
    if not isinstance(value, list):
        raise CheckError(f"settings: {name} is missing or not a list")
    return value


# LEF masters

def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"class": None, "size": None, "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = words[1]
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL"}
                master["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] in master["pins"]:
                    pin = None
                elif words[1] in masters:
                    master = None
    return masters


# DEF

def def_statements(path, section, required=True):
    """Statements of one DEF section, each as a list of words."""
    statements = []
    inside = False
    words = []
    for line in open(path):
        stripped = line.split()
        if not stripped:
            continue
        if not inside:
            if stripped[0] == section:
                inside = True
            continue
        if stripped[0] == "END" and len(stripped) > 1 and stripped[1] == section:
            return statements
        words.extend(stripped)
        if words[-1] == ";":
            statements.append(words[:-1])
            words = []
    if not inside:
        if not required:
            return []
        raise CheckError(f"{path}: no {section} section")
    raise CheckError(f"{path}: {section} section does not end")


def read_def(path, placed=True):
    design = {"rows": [], "units": None, "die": None}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["units"] = float(words[3])
        elif words[0] == "DIEAREA":
            design["die"] = [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
        elif words[0] == "ROW":
            design["rows"].append(words)
        elif words[0] == "COMPONENTS":
            break
    if design["units"] is None or design["die"] is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = design["units"]
    design["die"] = [value / scale for value in design["die"]]

    rows = []
    for words in design["rows"]:
        x, y = int(words[3]) / scale, int(words[4]) / scale
        count, step = int(words[7]), int(words[11]) / scale
        rows.append((x, y, x + count * step, words[5]))
    design["rows"] = rows

    components = {}
    for words in def_statements(path, "COMPONENTS"):
        name, master = words[1], words[2]
        component = {"master": master, "status": None, "location": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["status"] = word
                component["location"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                component["orient"] = words[index + 5]
        components[name] = component
    design["components"] = components

    pins = {}
    for words in def_statements(path, "PINS", placed):
        pin = {"net": None, "direction": None, "layer": None, "location": None, "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["location"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
        pins[words[1]] = pin
    design["pins"] = pins

    blockages = []
    for words in def_statements(path, "BLOCKAGES", placed):
        kind = words[1]
        layer = words[2] if kind == "LAYER" else None
        soft = "SOFT" in words or "PARTIAL" in words
        rect = words.index("RECT")
        box = [int(words[rect + 2]) / scale, int(words[rect + 3]) / scale,
               int(words[rect + 6]) / scale, int(words[rect + 7]) / scale]
        blockages.append({"kind": kind, "layer": layer, "soft": soft, "box": box})
    design["blockages"] = blockages

    wires = []
    for words in def_statements(path, "SPECIALNETS", placed):
        index = 0
        while index < len(words):
            if words[index] not in ("ROUTED", "NEW", "FIXED", "COVER"):
                index += 1
                continue
            layer, width = words[index + 1], int(words[index + 2]) / scale
            index += 3
            points = []
            while index < len(words):
                if words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                elif words[index] == "(":
                    points.append((words[index + 1], words[index + 2]))
                    index = words.index(")", index) + 1
                else:
                    break
            wires.append((layer, width, points))
    design["wires"] = wires

    nets = {}
    for words in def_statements(path, "NETS", placed):
        name = words[1]
        members = []
        index = 2
        while index < len(words) and words[index] == "(":
            members.append((words[index + 1], words[index + 2]))
            index += 4
        nets[name] = members
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                wires.append((words[index + 1], 0.0, []))
    design["nets"] = nets
    return design


def wire_boxes(wire, units):
    # Special wiring ends flush with its end points: the width spreads across
    # a segment, not beyond its ends
    layer, width, points = wire
    half = width / 2
    boxes = []
    previous = None
    for x_text, y_text in points:
        x = previous[0] if x_text == "*" else int(x_text) / units
        y = previous[1] if y_text == "*" else int(y_text) / units
        if previous is not None:
            across_x = half if previous[0] == x else 0.0
            across_y = half if previous[1] == y else 0.0
            boxes.append((min(previous[0], x) - across_x, min(previous[1], y) - across_y,
                          max(previous[0], x) + across_x, max(previous[1], y) + across_y))
        previous = (x, y)
    return boxes


def overlaps(a, b, margin=0.001):
    return a[0] + margin < b[2] and b[0] + margin < a[2] and a[1] + margin < b[3] and b[1] + margin < a[3]


# Connectivity

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net, members in design["nets"].items():
            for member in members:
                self.net_of[member] = net

    def pin_info(self, component, pin):
        master = self.masters.get(self.design["components"][component]["master"])
        if master is None or pin not in master["pins"]:
            raise CheckError(f"no LEF pin {pin} for {component}")
        return master["pins"][pin]

    def signal_pins(self, component, direction):
        master = self.masters[self.design["components"][component]["master"]]
        return [name for name, pin in master["pins"].items()
                if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]

    def driver(self, net):
        for component, pin in self.design["nets"].get(net, []):
            if component == "PIN":
                if self.design["pins"][pin]["direction"] == "INPUT":
                    return ("PIN", pin)
            elif self.pin_info(component, pin)["direction"] == "OUTPUT":
                return (component, pin)
        return None

    def loads(self, net):
        result = []
        for component, pin in self.design["nets"].get(net, []):
            if component == "PIN":
                if self.design["pins"][pin]["direction"] == "OUTPUT":
                    result.append(("PIN", pin))
            elif self.pin_info(component, pin)["direction"] == "INPUT":
                result.append((component, pin))
        return result

    def is_repeater(self, component):
        return (len(self.signal_pins(component, "INPUT")) == 1
                and len(self.signal_pins(component, "OUTPUT")) == 1)

    def trace_back(self, component, pin):
        """Follow a pin back through repeaters and clock gates to its source."""
        for _ in range(200):
            net = self.net_of.get((component, pin))
            if net is None:
                return None
            source = self.driver(net)
            if source is None or source[0] == "PIN":
                return source
            component, output = source
            if output == "GCLK":
                pin = "CLK"
            elif self.is_repeater(component):
                pin = self.signal_pins(component, "INPUT")[0]
            else:
                return source
        return None

    def scan_successors(self, net):
        """Scan inputs and scan ports that a net reaches through repeaters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in self.loads(current):
                if component == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SCD":
                    found.append((component, pin))
                elif self.is_repeater(component):
                    output = self.signal_pins(component, "OUTPUT")[0]
                    next_net = self.net_of.get((component, output))
                    if next_net:
                        pending.append(next_net)
        return found


# Checks

class Report:
    def __init__(self):
        self.passes = 0
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<20} {detail}", flush=True)
        if passed:
            self.passes += 1
        else:
            self.failures += 1


def area_of(design, masters, include):
    total = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise CheckError(f"no LEF size for {component['master']}")
        if include(master):
            total += master["size"][0] * master["size"][1]
    return total


def row_height(design):
    heights = sorted({row[1] for row in design["rows"]})
    steps = [upper - lower for lower, upper in zip(heights, heights[1:]) if upper - lower > 0.01]
    if not steps:
        raise CheckError("the DEF has too few rows")
    return min(steps)


def core_box(design):
    height = row_height(design)
    return (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + height)


def component_box(design, masters, name):
    component = design["components"][name]
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def edge_of(design, pin):
    x, y = design["pins"][pin]["location"]
    _, _, width, height = design["die"]
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def check(arguments):
    settings = {}
    for path in arguments.settings:
        settings.update(read_settings(path))
    masters = read_lef(arguments.lef)
    floorplan = read_def(arguments.floorplan, placed=False)
    placed = read_def(arguments.placed)
    report = Report()

    die = placed["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    die_area = die_width * die_height

    # Outline
    aspect = number(settings, "aspect")
    report.result("outline", abs(die_width / die_height - aspect) < 0.001,
                  f"die {die_width:.2f} x {die_height:.2f} um, width over height {die_width / die_height:.4f}")

    # Utilization: cells and SRAMs over the core, or the fixed rows of a speed grade
    target = number(settings, "utilization")
    core = core_box(floorplan)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    start = area_of(floorplan, masters, lambda master: True) / core_area
    if "die_area_max" in settings:
        # A derivative with an area limit: the most rows whose die keeps to it
        limit = number(settings, "die_area_max")
        height = row_height(floorplan)
        rows = round((core[3] - core[1]) / height)
        margin_y = core[1] - die[1]
        taller = (rows + 1) * height + 2 * margin_y
        report.result("die area", die_area <= limit + 1e-6 and aspect * taller * taller > limit,
                      f"{die_area:.0f} um2 with {rows} rows, limit {limit:.0f} um2, "
                      f"{aspect * taller * taller:.0f} um2 with one row more; {100 * start:.2f} % at the floorplan")
    elif "fixed_core_rows" in settings:
        rows = round((core[3] - core[1]) / row_height(floorplan))
        report.result("core rows", rows == int(number(settings, "fixed_core_rows")),
                      f"{rows} rows, fixed at {settings['fixed_core_rows']}, {100 * start:.2f} % at the floorplan")
    else:
        report.result("utilization", abs(start - target) <= 0.005,
                      f"{100 * start:.2f} % at the floorplan, target {100 * target:.0f} %")
    placed_core = core_box(placed)
    now = area_of(placed, masters, lambda master: True) / (
        (placed_core[2] - placed_core[0]) * (placed_core[3] - placed_core[1]))
    report.result("placed utilization", now < 1.0, f"{100 * now:.2f} % after placement")

    # Spares: fixed, and every cluster with the full mix
    mix = {}
    for kind, master, count in re.findall(r"(\w+) \{(sg13g2_\w+) (\d+)\}", " ".join(settings.get("spare_cluster", []))):
        mix[kind] = (master, int(count))
    clusters = {}
    loose = []
    for name, component in placed["components"].items():
        match = re.match(r"^spare_(\d+)_([a-z0-9_]+?)_(\d+)$", name)
        if not match:
            continue
        clusters.setdefault(match.group(1), {}).setdefault(match.group(2), []).append(component["master"])
        if component["status"] not in ("FIXED", "FIRM"):
            loose.append(name)
    short = [cluster for cluster, kinds in clusters.items()
             if any(kinds.get(kind, []) != [master] * count for kind, (master, count) in mix.items())]
    report.result("spares", bool(mix) and bool(clusters) and not loose and not short,
                  f"{len(clusters)} clusters of {sum(count for _, count in mix.values())} cells and their ties, "
                  f"{len(loose)} spares not fixed, {len(short)} clusters short of the mix")

    # Keep-out
    hard = [blockage for blockage in placed["blockages"]
            if blockage["kind"] == "PLACEMENT" and not blockage["soft"]]
    if len(hard) != 1:
        report.result("keep-out", False, f"{len(hard)} hard placement blockages, expected one")
        keepout = None
    else:
        keepout = hard[0]["box"]
        side_x, side_y = keepout[2] - keepout[0], keepout[3] - keepout[1]
        fraction = side_x * side_y / die_area
        centre = ((keepout[0] + keepout[2]) / 2, (keepout[1] + keepout[3]) / 2)
        want = (number(settings, "keepout_from_west") * die_width,
                (1 - number(settings, "keepout_from_north")) * die_height)
        wanted_fraction = number(settings, "keepout_fraction")
        height = row_height(placed)
        site = number(settings, "track_pitch_x")
        if "keepout_side" in settings:
            # Fixed sides, whatever share of the die they are
            sides = word_list(settings, "keepout_side")
            if len(sides) != 2:
                raise CheckError("settings: keepout_side needs a width and a height")
            size_good = abs(side_x - float(sides[0])) < 0.005 and abs(side_y - float(sides[1])) < 0.005
        else:
            size_good = abs(fraction - wanted_fraction) <= 0.002 and abs(side_x - side_y) <= height + site
        good = (size_good and abs(centre[0] - want[0]) <= site and abs(centre[1] - want[1]) <= height / 2 + 0.01)
        report.result("keep-out", good,
                      f"{side_x:.2f} x {side_y:.2f} um ({100 * fraction:.2f} % of the die), centre "
                      f"{centre[0]:.2f} {centre[1]:.2f}, wanted {want[0]:.2f} {want[1]:.2f}")
        layers = word_list(settings, "keepout_layers")
        routed = {blockage["layer"] for blockage in placed["blockages"]
                  if blockage["kind"] == "LAYER" and blockage["box"] == keepout}
        report.result("keep-out layers", set(layers) <= routed,
                      f"routing blockages on {' '.join(sorted(routed)) or 'no layer'}")
        inside = [name for name in placed["components"]
                  if placed["components"][name]["location"] is not None
                  and overlaps(component_box(placed, masters, name), keepout)]
        report.result("keep-out cells", not inside,
                      f"{len(inside)} cells in the keep-out" + (f", such as {inside[0]}" if inside else ""))
        rows_in = [row for row in placed["rows"] if overlaps((row[0], row[1], row[2], row[1] + height), keepout)]
        rails_in = [wire for wire in placed["wires"] if wire[0] in layers
                    and any(overlaps(box, keepout) for box in wire_boxes(wire, placed["units"]))]
        report.result("keep-out rails", not rows_in and not rails_in,
                      f"{len(rows_in)} rows and {len(rails_in)} supply wires on {' '.join(layers)} inside it")

    # SRAM pairs: the upper R0 (N) over the lower MX (FS), pins facing
    pairs = {}
    for role in ("fb_master", "snapshot_master"):
        master = settings.get(role)
        names = [name for name, component in placed["components"].items() if component["master"] == master]
        names.sort(key=lambda name: -placed["components"][name]["location"][1])
        groups = [names[index:index + 2] for index in range(0, len(names), 2)]
        pairs[role] = groups
        faults = []
        for upper, lower in (group for group in groups if len(group) == 2):
            upper_box = component_box(placed, masters, upper)
            lower_box = component_box(placed, masters, lower)
            if placed["components"][upper]["orient"] != "N" or placed["components"][lower]["orient"] != "FS":
                faults.append(f"{upper} {placed['components'][upper]['orient']} over "
                              f"{lower} {placed['components'][lower]['orient']}")
            if upper_box[0] != lower_box[0] or upper_box[1] < lower_box[3]:
                faults.append(f"{upper} and {lower} do not stand one over the other")
        expected = 6 if role == "fb_master" else 4
        report.result("frame-buffer pairs" if role == "fb_master" else "snapshot pairs", len(names) == expected and not faults,
                      f"{len(names)} macros in {len(groups)} pairs" + (f"; {faults[0]}" if faults else ""))

    fb_boxes = [component_box(placed, masters, name) for group in pairs["fb_master"] for name in group]
    snapshot_boxes = [component_box(placed, masters, name) for group in pairs["snapshot_master"] for name in group]
    column_top = max(box[3] for box in snapshot_boxes) if snapshot_boxes else 0.0
    strip_good = bool(fb_boxes) and all(box[2] >= core[2] - 0.5 for box in fb_boxes)
    # A feed channel for the ADC words may stand between the core edge and the column
    feed = 0.0
    if "snapshot_feed_pitch" in settings:
        feed = number(settings, "adc_lanes") * number(settings, "adc_lane_bits") * number(settings, "snapshot_feed_pitch")
    column_good = (bool(snapshot_boxes) and all(abs(box[0] - core[0] - feed) < 0.5 for box in snapshot_boxes)
                   and min(box[1] for box in snapshot_boxes) <= core[1] + row_height(floorplan)
                   and (keepout is None or column_top <= keepout[1]))
    report.result("macro sides", strip_good and column_good,
                  f"frame buffers on the east edge, snapshot column in the south-west corner up to {column_top:.2f} um")

    # Pin sides
    expected_side = {}
    signal_ports = [pin for pin in placed["pins"] if placed["pins"][pin]["use"] not in ("POWER", "GROUND")]
    for pin in signal_ports:
        if pin.startswith("adc_") or pin in ("clk", "rst_n"):
            expected_side[pin] = "west"
        elif pin == "frame_sync":
            expected_side[pin] = "north"
        elif re.match(r"sb\d_", pin):
            expected_side[pin] = "east"
        else:
            expected_side[pin] = "south"
    wrong = [pin for pin in signal_ports if placed["pins"][pin]["location"] is None
             or edge_of(placed, pin) != expected_side[pin]]
    report.result("pin sides", not wrong,
                  f"{len(signal_ports) - len(wrong)} of {len(signal_ports)} on their edge"
                  + (f", not {wrong[0]}" if wrong else ""))

    # ADC lanes from the north, above the snapshot column
    lanes = int(number(settings, "adc_lanes"))
    bits = int(number(settings, "adc_lane_bits"))
    lane_heights = []
    for lane in range(lanes):
        heights = [placed["pins"][f"adc_data[{lane * bits + bit}]"]["location"][1] for bit in range(bits)]
        lane_heights.append((min(heights), max(heights)))
    in_order = all(lane_heights[lane][0] > lane_heights[lane + 1][1] for lane in range(lanes - 1))
    west = [pin for pin, side in expected_side.items() if side == "west"]
    above = all(placed["pins"][pin]["location"][1] > column_top for pin in west)
    report.result("adc pin order", in_order and above,
                  f"lanes 0 to {lanes - 1} from the north, lowest west pin at "
                  f"{min(placed['pins'][pin]['location'][1] for pin in west):.2f} um")

    # Sub-band pins at the mouth of the channel of their own pair
    netlist = Netlist(placed, masters)
    band_faults = []
    for band, group in enumerate(pairs["fb_master"]):
        reached = set()
        frontier = [placed["pins"][f"sb{band}_i[{bit}]"]["net"] for bit in range(16)]
        seen = set()
        while frontier and len(reached) < 2:
            following = []
            for net in frontier:
                source = netlist.driver(net) if net else None
                if source is None or source[0] == "PIN" or source[0] in seen:
                    continue
                seen.add(source[0])
                if placed["components"][source[0]]["master"] == settings["fb_master"]:
                    reached.add(source[0])
                    continue
                for input_pin in netlist.signal_pins(source[0], "INPUT"):
                    following.append(netlist.net_of.get((source[0], input_pin)))
            frontier = following
        if reached != set(group):
            band_faults.append(f"sub-band {band} reads {sorted(reached)}, its pair is {group}")
        bottom = component_box(placed, masters, group[1])[3]
        top = component_box(placed, masters, group[0])[1]
        outside = [pin for pin in placed["pins"] if pin.startswith(f"sb{band}_")
                   and not bottom <= placed["pins"][pin]["location"][1] <= top]
        if outside:
            band_faults.append(f"{outside[0]} lies outside channel {band}")
    report.result("sub-band channels", not band_faults,
                  band_faults[0] if band_faults else "each sub-band reads its own pair and leaves at its channel")

    # Routing layers
    allowed = word_list(settings, "allowed_layers")
    signal = word_list(settings, "signal_layers")
    used = {wire[0] for wire in placed["wires"]} | {pin["layer"] for pin in placed["pins"].values()}
    layers_good = (len(signal) == 2 and signal[0] in allowed and signal[1] == allowed[-1]
                   and used <= set(allowed))
    report.result("routing layers", layers_good,
                  f"signals {signal[0]} to {signal[-1]}, shapes on {' '.join(sorted(used))}")

    # Scan chains
    scan_map = word_list(settings, "scan_map")
    plain_masters, scan_masters = set(scan_map[0::2]), set(scan_map[1::2])
    clock_chains = word_list(settings, "scan_clock_chains")
    chain_domains = []
    for clock, count in zip(clock_chains[0::2], clock_chains[1::2]):
        chain_domains.extend([clock] * int(count))
    flops = {name for name, component in placed["components"].items() if component["master"] in scan_masters}
    plain = [name for name, component in placed["components"].items() if component["master"] in plain_masters]

    def domain(name):
        source = netlist.trace_back(name, "CLK")
        return source[1] if source and source[0] == "PIN" else None

    domains = {name: domain(name) for name in flops}
    first_stage_name = re.compile(r"(^|\.)%s($|[^A-Za-z0-9_])" % re.escape(settings["sync_first_stage_register"]))

    def first_stage(name):
        if first_stage_name.search(name):
            return True
        source = netlist.trace_back(name, "D")
        if source is None or source[0] == "PIN":
            return False
        if not netlist.signal_pins(source[0], "INPUT"):
            return True
        return source[0] in domains and domains[source[0]] != domains[name]

    chains = []
    chain_faults = []
    for index, want in enumerate(chain_domains):
        port = f"scan_in[{index}]"
        if port not in placed["pins"]:
            chain_faults.append(f"no port {port}")
            continue
        net = placed["pins"][port]["net"]
        chain = []
        ended = None
        while net is not None and len(chain) <= len(flops):
            successors = netlist.scan_successors(net)
            if len(successors) != 1:
                chain_faults.append(f"chain {index} branches or breaks after {len(chain)} flops")
                break
            component, pin = successors[0]
            if component == "PIN":
                ended = pin
                break
            chain.append(component)
            net = netlist.net_of.get((component, "Q"))
        if ended != f"scan_out[{index}]":
            chain_faults.append(f"chain {index} ends at {ended}")
        mixed = {domains.get(name) for name in chain}
        if mixed != {want}:
            chain_faults.append(f"chain {index} holds flops of {' '.join(sorted(str(d) for d in mixed))}, not {want}")
        if chain and first_stage(chain[-1]):
            chain_faults.append(f"chain {index} ends on the synchronizer stage {chain[-1]}")
        chains.append(chain)
    lengths = [len(chain) for chain in chains]
    for clock in set(chain_domains):
        counts = [len(chain) for chain, want in zip(chains, chain_domains) if want == clock]
        if counts and max(counts) - min(counts) > 1:
            chain_faults.append(f"chains of {clock} are unbalanced: {counts}")
    covered = {name for chain in chains for name in chain}
    if covered != flops:
        chain_faults.append(f"{len(flops - covered)} scan flops are in no chain")
    if plain:
        chain_faults.append(f"{len(plain)} flops have no scan, such as {plain[0]}")
    unshifted = [name for name in flops if netlist.trace_back(name, "SCE") != ("PIN", "scan_en")]
    if unshifted:
        chain_faults.append(f"{len(unshifted)} scan enables do not come from scan_en, such as {unshifted[0]}")
    report.result("scan chains", not chain_faults,
                  (chain_faults[0] if chain_faults else
                   f"{len(chains)} chains of {' '.join(str(length) for length in lengths)} flops, one clock each"))

    print(f"{report.passes} passed, {report.failures} failed")
    return report.failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, nargs="+")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()
    try:
        failures = check(arguments)
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  check could not run: {error!r}")
        sys.exit(2)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
