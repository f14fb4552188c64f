"""Gate-level netlist reader"""

import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(//[^\n]*|/\*.*?\*/)|([().,;\[\]{}=:]))", re.S)


def tokens_of(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise NetlistError(f"cannot read the netlist near '{text[position:position + 40]}'")
        position = match.end()
        escaped, word, number, comment, mark = match.groups()
        if comment:
            continue
        if escaped:
            result.append(("name", escaped[1:]))
        elif word:
            result.append(("name", word))
        elif number:
            result.append(("number", number))
        else:
            result.append(("mark", mark))
    return result


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ("mark", ";"):
            yield statement
            statement = []
        elif token == ("name", "endmodule"):
            if statement:
                raise NetlistError("a statement runs into endmodule")
            yield [token]
        else:
            statement.append(token)
    if statement:
        raise NetlistError("the netlist ends inside a statement")


def net_expression(tokens):
    """Read one net or bit select; return its name, or None for an open pin."""
    if not tokens:
        return None
    if len(tokens) == 1 and tokens[0][0] in ("name", "number"):
        return tokens[0][1]
    if (len(tokens) == 4 and tokens[0][0] == "name" and tokens[1] == ("mark", "[")
            and tokens[2][0] == "number" and tokens[3] == ("mark", "]")):
        return f"{tokens[0][1]}[{tokens[2][1]}]"
    raise NetlistError("cannot read the connection " + " ".join(value for _, value in tokens))


class Netlist:
    def __init__(self, path, directions):
        self.instances = {}
        self.ports = {}
        self.aliases = {}
        self.directions = directions
        self.read(path)
        self.index()

    def read(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot open {path}: {error.strerror}")
        modules = 0
        for statement in split_statements(tokens_of(text)):
            head = statement[0][1] if statement else ""
            if head == "module":
                modules += 1
                if modules > 1:
                    raise NetlistError("the netlist holds more than one module")
            elif head in ("input", "output", "inout"):
                self.read_port(statement)
            elif head in ("wire", "endmodule"):
                continue
            elif head == "assign":
                self.read_assign(statement)
            else:
                self.read_instance(statement)
        if modules != 1:
            raise NetlistError("the netlist holds no module")
        if not self.instances:
            raise NetlistError("the netlist holds no instance")

    def read_port(self, statement):
        direction = statement[0][1]
        rest = statement[1:]
        width = None
        if rest and rest[0] == ("mark", "["):
            if len(rest) < 5 or rest[2] != ("mark", ":") or rest[4] != ("mark", "]"):
                raise NetlistError("cannot read a port range")
            width = (int(rest[1][1]), int(rest[3][1]))
            rest = rest[5:]
        for token in rest:
            if token == ("mark", ","):
                continue
            if token[0] != "name":
                raise NetlistError(f"cannot read the port list near {token[1]}")
            if width is None:
                self.ports[token[1]] = direction
            else:
                low, high = min(width), max(width)
                for bit in range(low, high + 1):
                    self.ports[f"{token[1]}[{bit}]"] = direction

    def read_assign(self, statement):
        if ("mark", "=") not in statement:
            raise NetlistError("cannot read an assign")
        equal = statement.index(("mark", "="))
        left = net_expression(statement[1:equal])
        right = net_expression(statement[equal + 1:])
        self.aliases[left] = right

    def read_instance(self, statement):
        if len(statement) < 3 or statement[0][0] != "name" or statement[1][0] != "name" or statement[2] != ("mark", "("):
            raise NetlistError("cannot read the statement " + " ".join(value for _, value in statement[:6]))
        cell, name = statement[0][1], statement[1][1]
        if cell not in self.directions:
            raise NetlistError(f"instance {name} is of the unknown cell {cell}")
        if statement[-1] != ("mark", ")"):
            raise NetlistError(f"instance {name} does not end with ')'")
        body = statement[3:-1]
        pins = {}
        position = 0
        while position < len(body):
            if body[position] == ("mark", ","):
                position += 1
                continue
            if body[position] != ("mark", ".") or position + 2 >= len(body) or body[position + 2] != ("mark", "("):
                raise NetlistError(f"instance {name} has a connection that is not by name")
            pin = body[position + 1][1]
            depth = 1
            end = position + 3
            while end < len(body) and depth:
                if body[end] == ("mark", "("):
                    depth += 1
                elif body[end] == ("mark", ")"):
                    depth -= 1
                end += 1
            if depth:
                raise NetlistError(f"instance {name} has an unbalanced connection")
            if pin not in self.directions[cell]:
                raise NetlistError(f"instance {name} connects {pin}, which {cell} does not have")
            expression = body[position + 3:end - 1]
            if expression and expression[0] == ("mark", "{"):
                pins.update(self.bus_bits(name, cell, pin, expression))
            else:
                pins[pin] = net_expression(expression)
            position = end
        if name in self.instances:
            raise NetlistError(f"instance {name} is declared twice")
        self.instances[name] = (cell, pins)

    def bus_bits(self, name, cell, pin, expression):
        if expression[-1] != ("mark", "}") or pin not in self.directions.ranges.get(cell, {}):
            raise NetlistError(f"instance {name} has a concatenation on {pin}, which is no bus")
        parts = [[]]
        for token in expression[1:-1]:
            if token == ("mark", ","):
                parts.append([])
            else:
                parts[-1].append(token)
        low, high = sorted(self.directions.ranges[cell][pin])
        if len(parts) != high - low + 1:
            raise NetlistError(f"instance {name} gives {len(parts)} bits to {pin}, which has {high - low + 1}")
        return {f"{pin}[{high - index}]": net_expression(part) for index, part in enumerate(parts)}

    def net(self, name):
        seen = set()
        while name in self.aliases:
            if name in seen:
                raise NetlistError(f"the assigns around {name} form a loop")
            seen.add(name)
            name = self.aliases[name]
        return name

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("PORT", name)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is None or "'" in net:
                    continue
                net = self.net(net)
                if self.directions[cell][pin] == "output":
                    if net in self.driver:
                        raise NetlistError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def cell_of(self, instance):
        return self.instances[instance][0]

    def pin_net(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        return None if net is None else self.net(net)


class Directions(dict):
    def __init__(self):
        super().__init__()
        self.ranges = {}


def read_directions(paths):
    """Pin directions of every cell of the Liberty files."""
    directions = Directions()
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*pin\s*\(\s*\"?([\w$!\[\]]+)\"?\s*\)")
    bus_pattern = re.compile(r"^\s*bus\s*\(\s*\"?([\w$]+)\"?\s*\)")
    range_pattern = re.compile(r"^\s*bus_type\s*:\s*\"?(\w+)\"?")
    type_pattern = re.compile(r"^\s*type\s*\(\s*\"?(\w+)\"?\s*\)")
    width_pattern = re.compile(r"^\s*bit_(from|to)\s*:\s*(\d+)")
    direction_pattern = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
    for path in paths:
        try:
            lines = open(path).read().split("\n")
        except OSError as error:
            raise NetlistError(f"cannot open {path}: {error.strerror}")
        types = {}
        type_name = None
        cell = None
        pin = None
        bus = None
        for line in lines:
            match = type_pattern.match(line)
            if match:
                type_name = match.group(1)
                types[type_name] = {}
                continue
            match = width_pattern.match(line)
            if match and type_name is not None and cell is None:
                types[type_name][match.group(1)] = int(match.group(2))
                continue
            match = cell_pattern.match(line)
            if match:
                cell = match.group(1)
                directions[cell] = {}
                pin = bus = None
                continue
            if cell is None:
                continue
            match = bus_pattern.match(line)
            if match:
                bus = {"name": match.group(1)}
                pin = None
                continue
            match = range_pattern.match(line)
            if match and bus is not None:
                bus["type"] = match.group(1)
                continue
            match = pin_pattern.match(line)
            if match:
                pin = match.group(1)
                continue
            match = direction_pattern.match(line)
            if match:
                direction = match.group(1)
                if pin is not None:
                    directions[cell][pin] = direction
                    pin = None
                elif bus is not None:
                    bus_range = types.get(bus.get("type"), {})
                    if "from" not in bus_range or "to" not in bus_range:
                        raise NetlistError(f"{path}: the bus {bus['name']} of {cell} has no known width")
                    directions[cell][bus["name"]] = direction
                    directions.ranges.setdefault(cell, {})[bus["name"]] = (bus_range["from"], bus_range["to"])
                    low, high = sorted((bus_range["from"], bus_range["to"]))
                    for bit in range(low, high + 1):
                        directions[cell][f"{bus['name']}[{bit}]"] = direction
                    bus = None
    if not directions:
        raise NetlistError("no cell found in the Liberty files")
    return directions
