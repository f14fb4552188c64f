#!/usr/bin/env python3
"""Revision B changes against the base netlist"""

import argparse
import hashlib
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from gate_netlist import Netlist, NetlistError, read_directions  # noqa: E402

# Cones with this many leaves or fewer are compared on every input
# combination, larger ones on random words
EXHAUSTIVE_LEAVES = 13
RANDOM_BITS = 8192
DIAGRAM_BUDGET = 5000

# Reuse of base nets: random word width, candidates tried per net and
# decision diagram size per changed endpoint
MATCH_BITS = 1024
MATCH_CANDIDATES = 12
MATCH_BUDGET = 400000


class ChangeError(Exception):
    pass


def say(text):
    print(f"eco changes: {text}", flush=True)


def read_functions(paths):
    """Output functions, clock pins and sequential flag of every Liberty cell."""
    cells = {}
    pin = None
    pin_depth = None
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*pin\s*\(\s*\"?([\w$!\[\]]+)\"?\s*\)")
    for path in paths:
        try:
            lines = open(path).read().split("\n")
        except OSError as error:
            raise ChangeError(f"cannot open {path}: {error.strerror}")
        depth = 0
        cell = None
        for line in lines:
            match = cell_pattern.match(line)
            if match:
                cell = {"functions": {}, "clocks": set(), "sequential": False}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(1)
                    pin_depth = depth
                elif re.match(r"^\s*(ff|latch|statetable|memory)\s*\(", line) or "clock_gating_integrated_cell" in line:
                    cell["sequential"] = True
                elif pin is not None:
                    function = re.match(r'^\s*function\s*:\s*"([^"]*)"', line)
                    if function:
                        cell["functions"][pin] = function.group(1)
                    if re.match(r"^\s*clock\s*:\s*true", line):
                        cell["clocks"].add(pin)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    for cell in cells.values():
        functions = cell["functions"]
        if not functions or any(re.search(r"\bI?Q\b|IQN", value) for value in functions.values()):
            cell["sequential"] = True
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([01])\b", lambda match: "MASK" if match.group(1) == "1" else "ZERO", expression)
    return compile(expression, text, "eval")


class BudgetExceeded(Exception):
    pass


class Bdd:
    """Reduced ordered decision diagrams; variables are numbered as they appear."""

    def __init__(self, budget):
        self.budget = budget
        self.nodes = [None, None]
        self.unique = {}
        self.cache = {}
        self.levels = {}

    def variable(self, key):
        if key not in self.levels:
            self.levels[key] = len(self.levels)
        return self.make(self.levels[key], 0, 1)

    def level(self, node):
        return self.nodes[node][0] if node > 1 else 1 << 30

    def make(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        node = self.unique.get(key)
        if node is None:
            if len(self.nodes) > self.budget:
                raise BudgetExceeded()
            node = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = node
        return node

    def ite(self, condition, then, other):
        if condition == 1:
            return then
        if condition == 0:
            return other
        if then == other:
            return then
        if then == 1 and other == 0:
            return condition
        key = (condition, then, other)
        if key in self.cache:
            return self.cache[key]
        top = min(self.level(condition), self.level(then), self.level(other))
        low = self.ite(*(self.cofactor(node, top, 0) for node in (condition, then, other)))
        high = self.ite(*(self.cofactor(node, top, 1) for node in (condition, then, other)))
        result = self.make(top, low, high)
        self.cache[key] = result
        return result

    def cofactor(self, node, level, value):
        if node > 1 and self.nodes[node][0] == level:
            return self.nodes[node][2 if value else 1]
        return node


class Function:
    """A decision diagram node with the operators that Liberty functions use."""

    def __init__(self, bdd, node):
        self.bdd = bdd
        self.node = node

    def wrap(self, other):
        return other.node if isinstance(other, Function) else (1 if other else 0)

    def __and__(self, other):
        return Function(self.bdd, self.bdd.ite(self.node, self.wrap(other), 0))

    def __or__(self, other):
        return Function(self.bdd, self.bdd.ite(self.node, 1, self.wrap(other)))

    def __xor__(self, other):
        other = self.wrap(other)
        return Function(self.bdd, self.bdd.ite(self.node, self.bdd.ite(other, 0, 1), other))

    def __invert__(self):
        return Function(self.bdd, self.bdd.ite(self.node, 0, 1))

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


class Design:
    """One synthesized netlist with its registers named by their RTL source."""

    def __init__(self, label, path, registers_path, directions, cells):
        self.label = label
        say(f"reading {label} netlist {path}")
        self.netlist = Netlist(path, directions)
        self.cells = cells
        self.source = {}
        if registers_path:
            for line in open(registers_path):
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) >= 3 and fields[1] == "kept":
                    self.source[fields[2]] = fields[0]
        self.instance_of = {key: instance for instance, key in self.source.items()}
        self.memo = {}
        self.leaf_cache = {}
        for instance, (cell, _) in self.netlist.instances.items():
            if cell not in cells:
                raise ChangeError(f"{label}: {instance} is of {cell}, which no Liberty file holds")

    def cell(self, instance):
        return self.cells[self.netlist.cell_of(instance)]

    def is_sequential(self, instance):
        return self.cell(instance)["sequential"]

    def key(self, instance):
        return self.source.get(instance, instance)

    def inputs(self, instance):
        cell, pins = self.netlist.instances[instance]
        return sorted((pin, net) for pin, net in pins.items()
                      if self.netlist.directions[cell][pin] == "input" and net is not None)

    def endpoints(self):
        found = {}
        for instance, (cell, pins) in self.netlist.instances.items():
            if not self.is_sequential(instance):
                continue
            clocks = self.cell(instance)["clocks"]
            for pin, net in self.inputs(instance):
                if pin not in clocks:
                    found[(self.key(instance), pin)] = self.netlist.net(net)
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                found[("PORT", port)] = self.netlist.net(port)
        return found

    def driver(self, net):
        """Driving instance and pin, or a leaf tuple."""
        if "'" in net:
            return ("CONST", net.split("'")[1][1:].strip("0") and "1" or "0")
        source = self.netlist.driver.get(net)
        if source is None:
            return ("CONST", "0")
        instance, pin = source
        if instance == "PORT":
            return ("PORT", pin)
        if self.is_sequential(instance):
            return ("SEQ", self.key(instance), pin)
        return (instance, pin)

    def signature(self, net):
        """Structural hash of the cone behind a net, blind to drive strength and buffers."""
        net = self.netlist.net(net)
        if net in self.memo:
            return self.memo[net]
        source = self.driver(net)
        if source[0] in ("CONST", "PORT", "SEQ"):
            value = "|".join(source)
        else:
            instance, pin = source
            function = self.cell(instance)["functions"][pin]
            inputs = self.inputs(instance)
            if not inputs:
                value = f"CONST|{function}"
            elif len(inputs) == 1 and function == inputs[0][0]:
                value = self.signature(inputs[0][1])
            else:
                parts = [f"{name}={self.signature(child)}" for name, child in inputs]
                value = hashlib.sha1(f"{function}({','.join(parts)})".encode()).hexdigest()
        self.memo[net] = value
        return value

    def cone(self, net):
        """Gates of the cone behind a net, and its leaves."""
        gates = []
        leaves = set()
        seen = set()
        pending = [self.netlist.net(net)]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.driver(current)
            if source[0] in ("CONST", "PORT", "SEQ"):
                leaves.add(source)
                continue
            instance = source[0]
            gates.append(instance)
            for _, child in self.inputs(instance):
                pending.append(self.netlist.net(child))
        return gates, leaves

    def evaluate(self, net, values, mask, memo):
        net = self.netlist.net(net)
        if net in memo:
            return memo[net]
        source = self.driver(net)
        if source[0] == "CONST":
            result = mask if source[1] == "1" else 0
        elif source[0] in ("PORT", "SEQ"):
            result = values[source]
        else:
            instance, pin = source
            code = self.cell(instance).setdefault("code", {})
            if pin not in code:
                code[pin] = compile_function(self.cell(instance)["functions"][pin])
            scope = {"MASK": mask, "ZERO": 0}
            for name, child in self.inputs(instance):
                scope[name] = self.evaluate(child, values, mask, memo)
            result = eval(code[pin], {"__builtins__": {}}, scope) & mask
        memo[net] = result
        return result


def diagram(design, net, bdd, memo):
    """Decision diagram of the cone behind a net."""
    net = design.netlist.net(net)
    if net in memo:
        return memo[net]
    source = design.driver(net)
    if source[0] == "CONST":
        result = 1 if source[1] == "1" else 0
    elif source[0] in ("PORT", "SEQ"):
        result = bdd.variable(source)
    else:
        instance, pin = source
        code = design.cell(instance).setdefault("code", {})
        if pin not in code:
            code[pin] = compile_function(design.cell(instance)["functions"][pin])
        scope = {"MASK": Function(bdd, 1), "ZERO": Function(bdd, 0)}
        for name, child in design.inputs(instance):
            scope[name] = Function(bdd, diagram(design, child, bdd, memo))
        value = eval(code[pin], {"__builtins__": {}}, scope)
        result = value.node if isinstance(value, Function) else (1 if value else 0)
    memo[net] = result
    return result


class Words(dict):
    """A random word for every leaf, drawn from its name so that both netlists agree."""

    def __init__(self, bits):
        super().__init__()
        self.bits = bits

    def __missing__(self, key):
        seed = int(hashlib.sha1(repr(key).encode()).hexdigest()[:16], 16)
        value = random.Random(seed).getrandbits(self.bits)
        self[key] = value
        return value


def leaf_words(leaves, bits, seed):
    """Input words for every leaf: all combinations when few, random otherwise."""
    ordered = sorted(leaves)
    if len(ordered) <= EXHAUSTIVE_LEAVES:
        bits = 1 << len(ordered)
        words = {}
        for index, leaf in enumerate(ordered):
            word = 0
            for row in range(bits):
                if row >> index & 1:
                    word |= 1 << row
            words[leaf] = word
        return words, (1 << bits) - 1, True
    generator = random.Random(seed)
    return {leaf: generator.getrandbits(bits) for leaf in ordered}, (1 << bits) - 1, False


def same_function(base, revised, base_net, revised_net):
    """Compare two cones over the same leaves; returns (equal, exhaustive)."""
    _, base_leaves = base.cone(base_net)
    _, revised_leaves = revised.cone(revised_net)
    base_leaves = {leaf for leaf in base_leaves if leaf[0] != "CONST"}
    revised_leaves = {leaf for leaf in revised_leaves if leaf[0] != "CONST"}
    if base_leaves != revised_leaves:
        return False, True
    if len(base_leaves) > EXHAUSTIVE_LEAVES:
        bdd = Bdd(DIAGRAM_BUDGET)
        try:
            return diagram(base, base_net, bdd, {}) == diagram(revised, revised_net, bdd, {}), True
        except BudgetExceeded:
            pass
    words, mask, exhaustive = leaf_words(base_leaves, RANDOM_BITS, 1)
    equal = base.evaluate(base_net, words, mask, {}) == revised.evaluate(revised_net, words, mask, {})
    return equal, exhaustive


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise ChangeError(f"the name {text} cannot be written as a Tcl word")
    return "{" + text + "}"


def verilog_function(text, wires):
    """A Liberty function as a Verilog expression over the given wire names."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b[A-Za-z_][A-Za-z0-9_]*\b", lambda match: wires[match.group(0)], expression)
    return re.sub(r"\b([01])\b", r"1'b\1", expression)


def write_cone(prefix, entries, lines, net_count):
    """Write the copied gates as one module, and the table that maps its ports back to the patch."""
    driven = set()
    for entry in entries:
        if not entry["register"]:
            driven.update(ref for pin, ref in entry["connections"] if pin in entry["function"])
    used_outside = set()
    inputs = {}
    for entry in entries:
        for pin, ref in entry["connections"]:
            if entry["register"] and pin not in entry["function"]:
                used_outside.add(ref)
            elif not entry["register"] and pin not in entry["function"] and ref not in driven:
                inputs.setdefault(ref, f"i{len(inputs)}")
    endpoint_lines = [line for line in lines if line.startswith("  {pin ") or line.startswith("  {port ")]
    for line in endpoint_lines:
        for ref in re.findall(r"\{new \d+\}", line):
            used_outside.add(ref)
    names = dict(inputs)
    outputs = {}
    for ref in sorted(driven, key=lambda text: int(text.split()[1].rstrip("}"))):
        names[ref] = f"n{ref.split()[1].rstrip('}')}"
        if ref in used_outside:
            outputs[ref] = names[ref]
    body = ["// Copied cones of revision B, written by flow/eco/find_changes.py", "",
            "module eco_cone ("]
    ports = [f"  input {name}" for name in inputs.values()] + [f"  output {name}" for name in outputs.values()]
    body.append(",\n".join(ports))
    body.append(");")
    for ref, name in names.items():
        if ref in driven and ref not in outputs:
            body.append(f"  wire {name};")
    for entry in entries:
        if entry["register"]:
            continue
        wires = {pin: names[ref] for pin, ref in entry["connections"]}
        for pin, function in entry["function"].items():
            body.append(f"  assign {wires[pin]} = {verilog_function(function, wires)};")
    body.append("endmodule")
    with open(prefix + ".v", "w") as out:
        out.write("\n".join(body) + "\n")
    table = {"net_count": net_count, "inputs": {name: ref for ref, name in inputs.items()},
             "outputs": {name: ref for ref, name in outputs.items()},
             "registers": [entry for entry in entries if entry["register"]],
             "tail": [line for line in lines[lines.index("}") + 2:]]}
    with open(prefix + ".json", "w") as out:
        json.dump(table, out, indent=1)
    say(f"wrote {prefix}.v with {len(inputs)} inputs and {len(outputs)} outputs")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="synthesized netlist of revision A")
    parser.add_argument("--revised", required=True, help="synthesized netlist of revision B")
    parser.add_argument("--base-registers", help="register table of revision A's synthesis")
    parser.add_argument("--revised-registers", help="register table of revision B's synthesis")
    parser.add_argument("--layout", required=True, help="netlist of the routed base")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--patch", required=True, help="Tcl file of the changes")
    parser.add_argument("--report", required=True)
    parser.add_argument("--cone", help="prefix of the copied cones as a Verilog module and its table (.v, .json)")
    arguments = parser.parse_args()

    try:
        directions = read_directions(arguments.liberty)
        cells = read_functions(arguments.liberty)
        base = Design("revision A", arguments.base, arguments.base_registers, directions, cells)
        revised = Design("revision B", arguments.revised, arguments.revised_registers, directions, cells)
        say(f"reading the routed base netlist {arguments.layout}")
        layout = Netlist(arguments.layout, directions)
    except (NetlistError, ChangeError) as error:
        print(f"eco changes: FAIL {error}")
        return 2

    report = []

    # Compare every register input and output port
    base_endpoints = base.endpoints()
    revised_endpoints = revised.endpoints()
    say(f"{len(base_endpoints)} endpoints in revision A, {len(revised_endpoints)} in revision B")
    changed = []
    functional = 0
    for key, net in sorted(revised_endpoints.items()):
        if key not in base_endpoints:
            changed.append(key)
            continue
        if base.signature(base_endpoints[key]) == revised.signature(net):
            continue
        equal, exhaustive = same_function(base, revised, base_endpoints[key], net)
        if equal:
            functional += 1
            report.append(f"same function, other structure: {key[0]}/{key[1]}"
                          f" ({'proved' if exhaustive else f'{RANDOM_BITS} random inputs alike'})")
            continue
        changed.append(key)
    removed = sorted({key[0] for key in base_endpoints if key not in revised_endpoints and key[0] != "PORT"})
    say(f"{len(changed)} changed endpoints, {functional} equal in function but not in structure, "
        f"{len(removed)} registers gone")

    # Sequential instances of revision B that the base lacks
    layout_instances = set(layout.instances)
    new_registers = []
    for instance in sorted(revised.netlist.instances):
        if not revised.is_sequential(instance):
            continue
        key = revised.key(instance)
        base_instance = base.instance_of.get(key, key)
        if base_instance not in base.netlist.instances:
            new_registers.append(instance)
    for instance in new_registers:
        say(f"new register {instance} ({revised.netlist.cell_of(instance)})")
    base_names = {}
    for key in removed:
        base_instance = base.instance_of.get(key, key)
        if base_instance not in layout_instances:
            print(f"eco changes: FAIL register {base_instance} is not in the routed base")
            return 1
        base_names[key] = base_instance

    # Nets of revision A that a routed gate still drives, indexed by their
    # value on random words, so that a copied cone can stop at a net of
    # the base that computes the same function
    words = Words(MATCH_BITS)
    mask = (1 << MATCH_BITS) - 1
    base_values = {}
    by_value = {}
    for net, source in base.netlist.driver.items():
        instance, pin = source
        if instance == "PORT" or base.is_sequential(instance) or instance not in layout_instances:
            continue
        if not base.inputs(instance):
            continue
        if cells[layout.cell_of(instance)]["functions"].get(pin) != cells[base.netlist.cell_of(instance)]["functions"][pin]:
            continue
        value = base.evaluate(net, words, mask, base_values)
        by_value.setdefault(value, []).append(net)
    revised_values = {}
    say(f"{sum(len(nets) for nets in by_value.values())} nets of the base can be reused")

    # Gather the cones of the changed endpoints from the endpoint back,
    # stopping at leaves and at nets proved equal to a net of the base
    matched = {}
    copied = []
    copied_set = set()
    proofs = {"tried": 0, "proved": 0, "over budget": 0}
    for key in changed:
        near = set()
        if key in base_endpoints:
            near = {base.netlist.net(gate_net) for gate in base.cone(base_endpoints[key])[0]
                    for gate_net in base.netlist.instances[gate][1].values() if gate_net}
        bdd = Bdd(MATCH_BUDGET)
        base_memo = {}
        revised_memo = {}
        pending = [revised.netlist.net(revised_endpoints[key])]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            source = revised.driver(net)
            if source[0] in ("CONST", "PORT", "SEQ") or net in matched:
                continue
            value = revised.evaluate(net, words, mask, revised_values)
            candidates = sorted(by_value.get(value, []), key=lambda candidate: candidate not in near)
            for candidate in candidates[:MATCH_CANDIDATES]:
                proofs["tried"] += 1
                try:
                    equal = diagram(revised, net, bdd, revised_memo) == diagram(base, candidate, bdd, base_memo)
                except BudgetExceeded:
                    proofs["over budget"] += 1
                    bdd = Bdd(MATCH_BUDGET)
                    base_memo = {}
                    revised_memo = {}
                    break
                if equal:
                    proofs["proved"] += 1
                    matched[net] = base.netlist.driver[candidate]
                    break
            if net in matched:
                continue
            instance = source[0]
            if instance not in copied_set:
                copied_set.add(instance)
                copied.append(instance)
            for _, child in revised.inputs(instance):
                pending.append(revised.netlist.net(child))
    say(f"{proofs['proved']} nets proved equal to nets of the base in {proofs['tried']} tries, "
        f"{proofs['over budget']} over the budget")
    say(f"{len(copied)} gates to copy from revision B")

    # Name every net that a copied cell or a new register drives
    new_nets = {}

    def reference(net):
        net = revised.netlist.net(net)
        if net in new_nets:
            return f"{{new {new_nets[net]}}}"
        source = revised.driver(net)
        if source[0] == "CONST":
            raise ChangeError(f"net {net} is a bare constant; synthesis should drive it from a tie cell")
        if source[0] == "PORT":
            return f"{{port {tcl_word(source[1])}}}"
        if source[0] == "SEQ":
            instance = revised.instance_of.get(source[1], source[1])
            if instance in new_registers:
                raise ChangeError(f"new register {instance} has no output net")
            base_instance = base.instance_of.get(source[1], source[1])
            if base_instance not in layout_instances:
                raise ChangeError(f"register {base_instance} is not in the routed base")
            return f"{{pin {tcl_word(base_instance)} {source[2]}}}"
        if net in matched:
            instance, pin = matched[net]
            return f"{{pin {tcl_word(instance)} {pin}}}"
        raise ChangeError(f"net {net} is outside the copied cones")

    counter = 0
    for instance in copied + new_registers:
        cell, pins = revised.netlist.instances[instance]
        for pin, net in pins.items():
            if net is not None and "'" not in net and directions[cell][pin] == "output":
                new_nets[revised.netlist.net(net)] = counter
                counter += 1

    lines = ["# Revision B patch from flow/eco/find_changes.py", ""]
    try:
        lines.append(f"set eco_net_count {counter}")
        lines.append("")
        lines.append("# Cells: name, master, register flag, connections")
        lines.append("set eco_cells {")
        gate_number = 0
        names = {}
        entries = []
        for instance in copied + new_registers:
            cell, pins = revised.netlist.instances[instance]
            is_register = instance in new_registers
            if is_register:
                name = instance
            else:
                name = f"{arguments.prefix}{gate_number}"
                gate_number += 1
            names[instance] = name
            connections = []
            for pin, net in sorted(pins.items()):
                if net is None:
                    continue
                if pin in cells[cell]["clocks"]:
                    continue
                if "'" in net:
                    raise ChangeError(f"{instance}/{pin} is tied to a bare constant")
                if directions[cell][pin] == "output":
                    connections.append((pin, f"{{new {new_nets[revised.netlist.net(net)]}}}"))
                else:
                    connections.append((pin, reference(net)))
            entries.append({"name": name, "cell": cell, "register": is_register, "connections": connections,
                            "function": {pin: cells[cell]["functions"].get(pin) for pin, _ in connections
                                         if directions[cell][pin] == "output"}})
            text = " ".join(f"{pin} {ref}" for pin, ref in connections)
            lines.append(f"  {{{tcl_word(name)} {cell} {int(is_register)} {{{text}}}}}")
        lines.append("}")
        lines.append("")

        # Clock roots of the new registers: a port, or a clock gate's output
        lines.append("# Clocks of the new registers: register, clock port or gate")
        lines.append("set eco_clocks {")
        for instance in new_registers:
            cell, pins = revised.netlist.instances[instance]
            clock_pins = [pin for pin in pins if pin in cells[cell]["clocks"]]
            if len(clock_pins) != 1:
                raise ChangeError(f"new register {instance} has {len(clock_pins)} clock pins")
            root = revised.driver(revised.netlist.net(pins[clock_pins[0]]))
            if root[0] == "PORT":
                lines.append(f"  {{{tcl_word(instance)} {clock_pins[0]} port {tcl_word(root[1])}}}")
            elif root[0] == "SEQ":
                lines.append(f"  {{{tcl_word(instance)} {clock_pins[0]} gate {tcl_word(root[1])}}}")
            else:
                raise ChangeError(f"the clock of {instance} comes from logic ({root[0]})")
        lines.append("}")
        lines.append("")

        # Existing pins and ports that take a new driver
        lines.append("# Endpoints that take a new driver: instance or port, pin, new net")
        lines.append("set eco_endpoints {")
        for key in changed:
            register, pin = key
            if register == "PORT":
                lines.append(f"  {{port {tcl_word(pin)} {{}} {reference(revised_endpoints[key])}}}")
                continue
            instance = revised.instance_of.get(register, register)
            if instance in new_registers:
                continue
            base_instance = base.instance_of.get(register, register)
            if base_instance not in layout_instances:
                raise ChangeError(f"{base_instance} is not in the routed base")
            lines.append(f"  {{pin {tcl_word(base_instance)} {pin} {reference(revised_endpoints[key])}}}")
        lines.append("}")
        lines.append("")
        lines.append("# Registers that revision B drops")
        lines.append("set eco_removed {" + " ".join(tcl_word(base_names[key]) for key in removed) + "}")
    except ChangeError as error:
        print(f"eco changes: FAIL {error}")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(arguments.patch)), exist_ok=True)
    with open(arguments.patch, "w") as out:
        out.write("\n".join(lines) + "\n")
    if arguments.cone:
        write_cone(arguments.cone, entries, lines, counter)

    # Summary of the comparison
    summary = [f"changed endpoints {len(changed)}"]
    for key in changed:
        summary.append(f"  changed {key[0]}/{key[1]}")
    summary.append(f"new registers {len(new_registers)}")
    summary.extend(f"  new {instance} {revised.netlist.cell_of(instance)}" for instance in new_registers)
    summary.append(f"removed registers {len(removed)}")
    summary.extend(f"  removed {base_names[key]}" for key in removed)
    summary.append(f"copied gates {len(copied)}")
    summary.extend(f"  {names[gate]} {revised.netlist.cell_of(gate)} from {gate}" for gate in copied)
    summary.extend(report)
    with open(arguments.report, "w") as out:
        out.write("\n".join(summary) + "\n")
    say(f"wrote {arguments.patch} and {arguments.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
