"""Connectivity of a structural gate netlist, bit by bit."""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{}.,;:=\#])
""", re.S | re.X)

LIBERTY_GROUP = re.compile(r"^\s*(cell|pin|bus)\s*\(\s*\"?([^\"\)\s]+)\"?\s*\)")
LIBERTY_DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")


def liberty_directions(paths):
    """Pin directions of every cell: {cell: {pin: 'input' | 'output' | 'inout'}}."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                group = LIBERTY_GROUP.match(line)
                if group:
                    kind, name = group.groups()
                    if kind == "cell":
                        cell = name
                        cells.setdefault(cell, {})
                    else:
                        pin = name
                    continue
                direction = LIBERTY_DIRECTION.match(line)
                if direction and cell and pin and pin not in cells[cell]:
                    cells[cell][pin] = direction.group(1)
    return cells


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value


def constant_bits(literal):
    """Bits of a sized binary, hexadecimal or decimal constant, MSB first."""
    size, _, rest = literal.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xz?" else digit * 4 for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") if digit not in "xz?" else digit * 3 for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.parent = {}
        self.drivers = {}
        self.loads = {}

    # Nets joined by assign statements share one name.
    def net(self, name):
        root = name
        while root in self.parent:
            root = self.parent[root]
        while name != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def join(self, left, right):
        left = self.net(left)
        right = self.net(right)
        if left == right:
            return
        if left.startswith("1'b"):
            left, right = right, left
        self.parent[left] = right

    def bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for bit, port_direction in self.ports.items() if port_direction == direction]


class Netlist:
    """Every module of one or more netlist files, with drivers and loads of each net."""

    def __init__(self, paths, directions):
        self.modules = {}
        for path in paths:
            with open(path) as handle:
                self._parse(list(tokens(handle.read())), path)
        self.directions = directions
        for module in self.modules.values():
            self._connect(module)

    # Parsing
    def _parse(self, stream, path):
        position = 0

        def peek():
            return stream[position][1] if position < len(stream) else None

        def take(expected=None):
            nonlocal position
            if position >= len(stream):
                raise ValueError(f"{path}: unexpected end of file")
            kind, value = stream[position]
            if expected is not None and value != expected:
                raise ValueError(f"{path}: expected '{expected}', found '{value}'")
            position += 1
            return value

        def expression(module):
            if peek() == "{":
                take("{")
                bits = expression(module)
                while peek() == ",":
                    take(",")
                    bits += expression(module)
                take("}")
                return bits
            kind, value = stream[position]
            take()
            if kind == "number":
                return constant_bits(value if "'" in value else f"32'd{value}")
            if peek() == "[":
                take("[")
                high = int(take())
                low = high
                if peek() == ":":
                    take(":")
                    low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            return module.bits(value)

        def declaration(module, direction):
            msb = None
            if peek() in ("wire", "reg"):
                take()
            if peek() == "[":
                take("[")
                msb = int(take())
                take(":")
                lsb = int(take())
                take("]")
            names = [take()]
            while peek() == ",":
                take(",")
                names.append(take())
            take(";")
            for name in names:
                if msb is not None:
                    module.vectors[name] = (msb, lsb)
                if direction != "wire":
                    for bit in module.bits(name):
                        module.ports[bit] = direction

        while position < len(stream):
            take("module")
            module = Module(take())
            self.modules[module.name] = module
            if peek() == "(":
                depth = 0
                while True:
                    value = take()
                    depth += value == "("
                    depth -= value == ")"
                    if depth == 0:
                        break
            take(";")
            while peek() != "endmodule":
                word = take()
                if word in ("input", "output", "inout", "wire"):
                    declaration(module, word)
                elif word == "assign":
                    left = expression(module)
                    take("=")
                    right = expression(module)
                    take(";")
                    for left_bit, right_bit in zip(left, right):
                        module.join(left_bit, right_bit)
                else:
                    if peek() == "#":
                        raise ValueError(f"{path}: parameters on instance of {word} are not handled")
                    instance = Instance(take(), word)
                    take("(")
                    while peek() != ")":
                        take(".")
                        pin = take()
                        take("(")
                        bits = expression(module) if peek() != ")" else []
                        take(")")
                        if len(bits) == 1:
                            instance.pins[pin] = bits[0]
                        else:
                            for index, bit in enumerate(bits):
                                instance.pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                        if peek() == ",":
                            take(",")
                    take(")")
                    take(";")
                    module.instances[instance.name] = instance
            take("endmodule")

    # Drivers and loads
    def direction(self, cell, pin):
        base = pin.split("[")[0]
        if cell in self.modules:
            return self.modules[cell].ports.get(pin)
        pins = self.directions.get(cell)
        if pins is None:
            raise ValueError(f"cell {cell} is in no Liberty file and no netlist")
        if base not in pins and pin not in pins:
            raise ValueError(f"cell {cell} has no pin {pin} in its Liberty view")
        return pins.get(pin, pins.get(base))

    def _connect(self, module):
        for bit, direction in module.ports.items():
            net = module.net(bit)
            if direction == "input":
                module.drivers[net] = ("port", bit)
            else:
                module.loads.setdefault(net, []).append(("port", bit))
        for instance in module.instances.values():
            for pin, bit in list(instance.pins.items()):
                net = module.net(bit)
                instance.pins[pin] = net
                if self.direction(instance.cell, pin) == "output":
                    module.drivers[net] = ("instance", instance, pin)
                else:
                    module.loads.setdefault(net, []).append(("instance", instance, pin))
