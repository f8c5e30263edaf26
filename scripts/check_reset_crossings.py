#!/usr/bin/env python3
"""Reset-domain crossings of a gate netlist: registers that feed another clock domain and read an
asynchronously asserted net that does not clear them as well."""

import argparse
import re
import sys
import time
from collections import Counter, defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import TOKEN, Netlist  # noqa: E402
from report_text import finish  # noqa: E402


class Undecided(Exception):
    pass


# Liberty groups

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def all(self, kind):
        return [child for child in self.children if child.kind == kind]


def unquote(token):
    return token[1:-1].replace("\\\n", "").replace("\\\r\n", "") if token.startswith('"') else token


def read_groups(path):
    text = Path(path).read_text()
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise Undecided(f"{path}:{line}: cannot read '{text[position:match.start()][:40]}'")
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith("/*") or token.startswith("\\"):
            continue
        tokens.append(token)
    if position != len(text):
        raise Undecided(f"{path}: cannot read the end of the file")

    root = Group("root", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise Undecided(f"{path}: unbalanced braces")
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < count else None
        if following == ":":
            stack[-1].attributes[token] = unquote(tokens[index + 2])
            index += 3
        elif following == "(":
            arguments = []
            current = ""
            index += 2
            while tokens[index] != ")":
                if tokens[index] == ",":
                    arguments.append(current)
                    current = ""
                else:
                    current += unquote(tokens[index])
                index += 1
            if current or arguments:
                arguments.append(current)
            index += 1
            if index < count and tokens[index] == "{":
                group = Group(token, arguments)
                stack[-1].children.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(f"{token}()", arguments)
        else:
            raise Undecided(f"{path}: unexpected '{token}' in group {stack[-1].kind}")
    if len(stack) != 1:
        raise Undecided(f"{path}: unbalanced braces at the end")
    return root


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def compile_function(text):
    """The names a Liberty function reads and a Python function of a {name: 0 | 1} dictionary."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise Undecided(f"cannot read the function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    names = []
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(1 - {primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise Undecided(f"unbalanced parentheses in '{text}'")
            term = f"({inner})"
        elif token in ("0", "1"):
            term = token
        elif re.match(r"[A-Za-z_]", token):
            if token not in names:
                names.append(token)
            term = f"v[{token!r}]"
        else:
            raise Undecided(f"unexpected '{token}' in '{text}'")
        while peek() == "'":
            take()
            term = f"(1 - {term})"
        return term

    def conjunction():
        term = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            term = f"({term} & {primary()})"
        return term

    def exclusive():
        term = conjunction()
        while peek() == "^":
            take()
            term = f"({term} ^ {conjunction()})"
        return term

    def disjunction():
        term = exclusive()
        while peek() in ("+", "|"):
            take()
            term = f"({term} | {exclusive()})"
        return term

    body = disjunction()
    if index != len(tokens):
        raise Undecided(f"cannot read the function '{text}'")
    return names, eval(f"lambda v: {body}")


def dependence(function, names, fixed):
    """Whether the function is constant under the fixed values, and the names it then depends on."""
    free = [name for name in names if name not in fixed]
    values = dict(fixed)
    outputs = set()
    sensitive = set()
    for pattern in range(1 << len(free)):
        for bit, name in enumerate(free):
            values[name] = (pattern >> bit) & 1
        result = function(values)
        outputs.add(result)
        for bit, name in enumerate(free):
            if not (pattern >> bit) & 1:
                values[name] = 1
                if function(values) != result:
                    sensitive.add(name)
                values[name] = 0
    constant = outputs.pop() if len(outputs) == 1 else None
    return constant, [name for name in free if name in sensitive]


# Cell models

class CellModel:
    def __init__(self, name):
        self.name = name
        self.kind = "physical"
        self.directions = {}
        self.functions = {}
        self.problem = None
        self.clock_pins = []
        self.clears = []
        self.data_pins = []
        self.data_clock = {}
        self.outputs = []
        self.output_clock = {}
        self.enable_pins = []


def expand_bits(name, types, bus_type):
    match = re.match(r"^(\w+)\[(\d+)(?::(\d+))?\]$", name)
    if match:
        base, first, last = match.group(1), int(match.group(2)), match.group(3)
        last = first if last is None else int(last)
        step = -1 if first >= last else 1
        return [f"{base}[{bit}]" for bit in range(first, last + step, step)]
    if bus_type in types:
        first, last = types[bus_type]
        step = -1 if first >= last else 1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
    return [name]


def cell_pins(cell, types):
    """Every pin bit of a cell with its attributes and timing arcs, bus attributes inherited."""
    pins = {}
    for group in cell.children:
        if group.kind == "pin":
            for name in group.arguments:
                pins[name] = (dict(group.attributes), timing_arcs(group))
        elif group.kind == "bus":
            name = group.arguments[0]
            bits = expand_bits(name, types, group.attributes.get("bus_type"))
            for bit in bits:
                pins[bit] = (dict(group.attributes), timing_arcs(group))
            for member in group.all("pin"):
                for member_name in member.arguments:
                    for bit in expand_bits(member_name, types, None):
                        attributes, arcs = pins.get(bit, (dict(group.attributes), timing_arcs(group)))
                        attributes.update(member.attributes)
                        pins[bit] = (attributes, arcs + timing_arcs(member))
    return pins


def timing_arcs(group):
    return [(timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", ""))
            for timing in group.all("timing")]


def pin_names(expression_names, pins):
    return [name for name in expression_names if name in pins]


def cell_model(cell, types):
    model = CellModel(cell.arguments[0])
    pins = cell_pins(cell, types)
    for name, (attributes, _) in pins.items():
        direction = attributes.get("direction")
        if direction in ("input", "output", "inout"):
            model.directions[name] = direction
            model.directions.setdefault(name.split("[")[0], direction)
    inputs = [name for name in pins if pins[name][0].get("direction") == "input"]
    outputs = [name for name in pins if pins[name][0].get("direction") == "output"]
    model.outputs = outputs

    if any(pins[name][0].get("direction") == "inout" for name in pins):
        model.kind = "unknown"
        model.problem = "has an inout pin"
        return model

    states = cell.all("ff") + cell.all("latch")
    scan_enables = set()
    for test in cell.all("test_cell"):
        for pin in test.all("pin"):
            if pin.attributes.get("signal_type") in ("test_scan_enable", "test_scan_enable_inverted"):
                scan_enables.update(pin.arguments)

    if states:
        if len(states) > 1:
            model.kind = "unknown"
            model.problem = "holds more than one ff or latch group"
            return model
        state = states[0]
        variables = set(state.arguments)
        model.kind = "register"
        clock = state.attributes.get("clocked_on") or state.attributes.get("enable")
        if not clock:
            model.kind = "unknown"
            model.problem = "has a register without clock"
            return model
        names, _ = compile_function(clock)
        model.clock_pins = pin_names(names, pins)
        for kind in ("clear", "preset"):
            if kind in state.attributes:
                names, function = compile_function(state.attributes[kind])
                model.clears.append((kind, pin_names(names, pins), names, function))
        data = state.attributes.get("next_state") or state.attributes.get("data_in")
        if not data:
            model.kind = "unknown"
            model.problem = "has a register without next state"
            return model
        names, function = compile_function(data)
        fixed = {}
        for name in names:
            if name in scan_enables:
                fixed[name] = 1 if pins[name][0].get("signal_type") == "test_scan_enable_inverted" else 0
        _, sensitive = dependence(function, names, fixed)
        model.data_pins = pin_names(sensitive, pins)
        for name in outputs:
            text = pins[name][0].get("function")
            if text is None:
                model.kind = "unknown"
                model.problem = f"output {name} has no function"
                return model
            names, function = compile_function(text)
            if not set(names) <= variables:
                model.kind = "unknown"
                model.problem = f"output {name} is not the register's state"
                return model
        return model

    gate_clock = [name for name in inputs if pins[name][0].get("clock_gate_clock_pin") == "true"]
    if "clock_gating_integrated_cell" in cell.attributes or gate_clock:
        model.kind = "clock_gate"
        model.clock_pins = gate_clock
        model.enable_pins = [name for name in inputs if pins[name][0].get("clock_gate_enable_pin") == "true"
                             or pins[name][0].get("clock_gate_test_pin") == "true"]
        model.outputs = [name for name in outputs if pins[name][0].get("clock_gate_out_pin") == "true"]
        if len(gate_clock) != 1 or len(model.outputs) != 1:
            model.kind = "unknown"
            model.problem = "is a clock gate without one clock pin and one gated output"
        return model

    clocks = [name for name in inputs if pins[name][0].get("clock") == "true"]
    if cell.all("memory") or clocks:
        model.kind = "macro"
        model.clock_pins = clocks
        for name in outputs:
            related = {pin for pin, kind in pins[name][1] if kind in ("rising_edge", "falling_edge")}
            if len(related) != 1 or next(iter(related)) not in clocks:
                model.kind = "unknown"
                model.problem = f"output {name} has no single clock arc"
                return model
            model.output_clock[name] = related.pop()
        for name in inputs:
            if name in clocks:
                continue
            related = {pin for pin, kind in pins[name][1] if kind.startswith(("setup_", "hold_"))}
            if len(related) > 1:
                model.kind = "unknown"
                model.problem = f"input {name} is checked against more than one clock"
                return model
            model.data_pins.append(name)
            model.data_clock[name] = related.pop() if related else None
        return model

    for name in outputs:
        text = pins[name][0].get("function")
        if text is None:
            model.kind = "unknown"
            model.problem = f"output {name} has no function"
            return model
        if "three_state" in pins[name][0]:
            model.kind = "unknown"
            model.problem = f"output {name} is three-state"
            return model
        names, function = compile_function(text)
        if not set(names) <= set(inputs):
            model.kind = "unknown"
            model.problem = f"output {name} reads more than the inputs"
            return model
        model.functions[name] = (names, function)
    if outputs:
        model.kind = "combinational"
    return model


def read_liberty(paths):
    models = {}
    for path in paths:
        root = read_groups(path)
        for library in root.all("library"):
            types = {}
            for group in library.all("type"):
                first = int(group.attributes.get("bit_from", 0))
                last = int(group.attributes.get("bit_to", 0))
                if group.attributes.get("downto") == "true" and first < last:
                    first, last = last, first
                types[group.arguments[0]] = (first, last)
            for cell in library.all("cell"):
                models.setdefault(cell.arguments[0], cell_model(cell, types))
    if not models:
        raise Undecided("no cells in the Liberty files")
    return models


# Netlists

def check_tokens(path):
    """Every character of a netlist must belong to a token the reader knows."""
    text = Path(path).read_text()
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise Undecided(f"{path}:{line}: cannot read '{text[position:position + 40].splitlines()[0]}'")


class Design:
    """The top module with its blocks flattened in: nets, cells, drivers and loads."""

    def __init__(self, netlist, top, models):
        self.models = models
        self.parent = []
        self.names = []
        self.cells = []
        self.constant = {"1'b0": self.new("1'b0"), "1'b1": self.new("1'b1")}
        if top not in netlist.modules:
            raise Undecided(f"no module {top} in the netlists")
        self.netlist = netlist
        self.top = netlist.modules[top]
        self.ports = {}
        local = self.elaborate(self.top, "", {})
        for bit, direction in self.top.ports.items():
            self.ports[bit] = (direction, self.resolve_local(local, "", self.top.net(bit)))
        self.top_nets = local
        self.finish()

    def new(self, name):
        self.parent.append(len(self.parent))
        self.names.append(name)
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left == right:
            return
        constants = {self.find(net) for net in self.constant.values()}
        if left in constants and right in constants:
            raise Undecided("a net is tied to both 0 and 1")
        if left in constants:
            left, right = right, left
        self.parent[left] = right

    def resolve_local(self, local, path, root):
        if root in self.constant:
            return self.constant[root]
        if root.startswith("1'b"):
            raise Undecided(f"net {path}{root} is tied to {root}")
        if root not in local:
            local[root] = self.new(path + root)
        return local[root]

    def elaborate(self, module, path, binding):
        local = dict(binding)
        for instance in module.instances.values():
            if instance.cell in self.netlist.modules:
                child = self.netlist.modules[instance.cell]
                for pin in instance.pins:
                    if pin not in child.ports:
                        raise Undecided(f"{path}{instance.name}: block {instance.cell} has no port {pin}")
                child_binding = {}
                for bit in child.ports:
                    if bit not in instance.pins:
                        continue
                    net = self.resolve_local(local, path, instance.pins[bit])
                    root = child.net(bit)
                    if root in self.constant:
                        self.union(net, self.constant[root])
                    elif root in child_binding:
                        self.union(child_binding[root], net)
                    else:
                        child_binding[root] = net
                self.elaborate(child, f"{path}{instance.name}.", child_binding)
                continue
            model = self.models.get(instance.cell)
            if model is None:
                raise Undecided(f"{path}{instance.name}: cell {instance.cell} is in no Liberty file and no netlist")
            pins = {pin: self.resolve_local(local, path, net) for pin, net in instance.pins.items()}
            self.cells.append((path + instance.name, model, pins))
        return local

    def finish(self):
        for index, (name, model, pins) in enumerate(self.cells):
            self.cells[index] = (name, model, {pin: self.find(net) for pin, net in pins.items()})
        self.constant = {key: self.find(net) for key, net in self.constant.items()}
        self.ports = {bit: (direction, self.find(net)) for bit, (direction, net) in self.ports.items()}
        self.drivers = {}
        self.loads = defaultdict(list)
        for bit, (direction, net) in self.ports.items():
            if direction == "input":
                self.drive(net, ("port", bit))
            else:
                self.loads[net].append(("port", bit))
        for index, (name, model, pins) in enumerate(self.cells):
            if model.kind == "unknown":
                raise Undecided(f"{name}: cell {model.name} {model.problem}")
            for pin, net in pins.items():
                direction = model.directions.get(pin) or model.directions.get(pin.split("[")[0])
                if direction is None:
                    raise Undecided(f"{name}: cell {model.name} has no pin {pin}")
                if direction == "output":
                    if net in self.constant.values():
                        raise Undecided(f"{name}/{pin} drives a constant")
                    self.drive(net, ("cell", index, pin))
                else:
                    self.loads[net].append(("cell", index, pin))

    def drive(self, net, driver):
        if net in self.drivers:
            raise Undecided(f"net {self.names[net]} has two drivers: {self.describe(self.drivers[net])} "
                            f"and {self.describe(driver)}")
        self.drivers[net] = driver

    def describe(self, driver):
        if driver[0] == "port":
            return f"port {driver[1]}"
        return f"{self.cells[driver[1]][0]}/{driver[2]}"

    def top_net(self, name):
        """A net of the top by its name, or else the one net whose name ends in .name."""
        known = set(self.top_nets) | set(self.top.parent)
        if name in known:
            candidates = [name]
        else:
            candidates = [other for other in known if other.endswith(f".{name}")]
        found = {self.find(self.top_nets[self.top.net(other)]) for other in candidates
                 if self.top.net(other) in self.top_nets}
        if len(found) != 1:
            raise Undecided(f"{len(found)} nets of the top are named {name} or *.{name}")
        return found.pop()


# Analysis

class Register:
    """A flop, a latch, or the outputs of a macro on one of its clocks."""

    def __init__(self, cell, name, outputs, data, clock_net):
        self.cell = cell
        self.name = name
        self.outputs = outputs
        self.data = data
        self.clock_net = clock_net
        self.clock = None
        self.clears = []
        self.sources = set()
        self.origins = set()
        self.reset_names = []
        self.first_stage = False


class Check:
    def __init__(self, design, held, resets, clocks, synchronizer_first):
        self.design = design
        self.resets = resets
        self.clocks = clocks
        self.undecided = []
        self.tied_clock = []
        self.values = {design.constant["1'b0"]: 0, design.constant["1'b1"]: 1}
        self.held = {}
        for name, value in held.items():
            net = design.top_net(name)
            self.held[net] = value
            self.values[net] = value
        for port in list(resets) + list(clocks):
            if port not in design.ports or design.ports[port][0] != "input":
                raise Undecided(f"the top has no input port {port}")
        self.propagate()
        self.arcs = {}
        self.clock_cache = {}
        self.registers = []
        self.by_output = {}
        self.receivers = []
        self.collect(synchronizer_first)

    # Constants of the held nets and the ties, through the combinational cells
    def propagate(self):
        cells = self.design.cells
        pending = deque(index for index, (_, model, _) in enumerate(cells) if model.kind == "combinational")
        queued = set(pending)
        while pending:
            index = pending.popleft()
            queued.discard(index)
            _, model, pins = cells[index]
            for output, (names, function) in model.functions.items():
                net = pins.get(output)
                if net is None or net in self.values:
                    continue
                fixed = {name: self.values[pins[name]] for name in names if pins.get(name) in self.values}
                constant, _ = dependence(function, names, fixed)
                if constant is None:
                    continue
                self.values[net] = constant
                for load in self.design.loads.get(net, []):
                    if load[0] == "cell" and cells[load[1]][1].kind == "combinational" and load[1] not in queued:
                        pending.append(load[1])
                        queued.add(load[1])

    # Inputs of a combinational cell that its output follows with the constants in place
    def sensitive(self, index, output):
        key = (index, output)
        if key not in self.arcs:
            _, model, pins = self.design.cells[index]
            names, function = model.functions[output]
            for name in names:
                if name not in pins:
                    raise Undecided(f"{self.design.cells[index][0]}: input {name} is not connected")
            fixed = {name: self.values[pins[name]] for name in names if pins[name] in self.values}
            _, sensitive = dependence(function, names, fixed)
            self.arcs[key] = [pins[name] for name in sensitive]
        return self.arcs[key]

    # Start points behind nets: ports, register and macro outputs, clock gates, undriven nets
    def cone(self, nets, through_gates=False):
        sources = set()
        seen = set()
        pending = [net for net in nets if net not in self.values]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.values:
                continue
            driver = self.design.drivers.get(net)
            if driver is None:
                sources.add(("undriven", net))
                continue
            if driver[0] == "port":
                sources.add(driver)
                continue
            _, index, pin = driver
            model = self.design.cells[index][1]
            if model.kind == "combinational":
                pending.extend(self.sensitive(index, pin))
            elif model.kind == "clock_gate" and through_gates:
                pending.append(self.design.cells[index][2][model.clock_pins[0]])
            else:
                sources.add(driver)
        return sources

    def clock_of(self, net):
        cache = self.clock_cache
        if net not in cache:
            if net in self.values:
                cache[net] = (None, "its clock is tied")
            else:
                sources = self.cone([net], through_gates=True)
                ports = {source[1] for source in sources if source[0] == "port"}
                others = [source for source in sources if source[0] != "port"]
                if len(ports) == 1 and not others:
                    port = ports.pop()
                    cache[net] = (port, None) if port in self.clocks else (None, f"its clock comes from port {port}")
                elif others:
                    cache[net] = (None, f"its clock comes from {self.describe_source(others[0])}")
                else:
                    cache[net] = (None, f"its clock comes from ports {', '.join(sorted(ports))}")
        return cache[net]

    def describe_source(self, source):
        if source[0] == "undriven":
            return f"undriven net {self.design.names[source[1]]}"
        return self.design.describe(source)

    # Registers, their clocks and clears, and the data inputs that receive into each clock
    def collect(self, synchronizer_first):
        for index, (name, model, pins) in enumerate(self.design.cells):
            if model.kind == "register":
                if len(model.clock_pins) != 1 or model.clock_pins[0] not in pins:
                    self.undecided.append(f"{name}: register without one connected clock pin")
                    continue
                outputs = [pins[pin] for pin in model.outputs if pin in pins]
                data = [pins[pin] for pin in model.data_pins if pin in pins]
                register = Register(index, name, outputs, data, pins[model.clock_pins[0]])
                for kind, clear_pins, names, function in model.clears:
                    fixed = {pin: self.values[pins[pin]] for pin in clear_pins if pins.get(pin) in self.values}
                    unconnected = [pin for pin in clear_pins if pin not in pins]
                    if unconnected:
                        self.undecided.append(f"{name}: {kind} pin {unconnected[0]} is not connected")
                        continue
                    constant, _ = dependence(function, names, fixed)
                    if constant == 1 and pins[model.clock_pins[0]] in self.values:
                        continue
                    if constant == 1:
                        self.undecided.append(f"{name}: held in {kind} with the held nets in place")
                    elif constant is None:
                        register.clears.extend(pins[pin] for pin in clear_pins if pins[pin] not in self.values)
                self.add_register(register, model.outputs, pins)
            elif model.kind == "macro":
                for clock_pin in model.clock_pins:
                    output_pins = [pin for pin in model.outputs if model.output_clock[pin] == clock_pin]
                    if not output_pins or clock_pin not in pins:
                        continue
                    data = [pins[pin] for pin in model.data_pins if pin in pins]
                    register = Register(index, f"{name}/{clock_pin}", [pins[pin] for pin in output_pins if pin in pins],
                                        data, pins[clock_pin])
                    self.add_register(register, output_pins, pins)
            elif model.kind == "clock_gate":
                register = Register(index, name, [pins[pin] for pin in model.outputs if pin in pins],
                                    [pins[pin] for pin in model.enable_pins if pin in pins],
                                    pins.get(model.clock_pins[0]))
                self.add_register(register, model.outputs, pins)

        for register in self.registers:
            if register.clock_net is None:
                self.undecided.append(f"{register.name}: clock pin not connected")
                continue
            register.clock, problem = self.clock_of(register.clock_net)
            if register.clock_net in self.values:
                # A register on a tied clock (a spare cell) never captures, so it
                # receives nothing and its output moves only with its clear.
                self.tied_clock.append(register.name)
            elif problem:
                self.undecided.append(f"{register.name}: no clock found, {problem}")
            register.first_stage = any(pattern.search(register.name) for pattern in synchronizer_first)

        # data inputs, each in the domain of the clock it is checked against
        for register in self.registers:
            if self.design.cells[register.cell][1].kind != "macro" and register.clock is not None:
                for net in register.data:
                    self.receivers.append((net, register.clock, register.first_stage))
        for index, (name, model, pins) in enumerate(self.design.cells):
            if model.kind == "macro":
                clocks = {}
                for clock_pin in model.clock_pins:
                    if clock_pin in pins:
                        clocks[clock_pin] = self.clock_of(pins[clock_pin])[0]
                for pin in model.data_pins:
                    if pin not in pins:
                        continue
                    clock_pin = model.data_clock[pin]
                    if clock_pin is None:
                        domains = set(clocks.values())
                        if len(domains) != 1 or None in domains:
                            self.undecided.append(f"{name}/{pin}: untimed macro input, and the macro's clocks "
                                                  f"are not one")
                            continue
                        clock = domains.pop()
                    else:
                        clock = clocks.get(clock_pin)
                    if clock is not None:
                        self.receivers.append((pins[pin], clock, False))

    def add_register(self, register, output_pins, pins):
        self.registers.append(register)
        for pin in output_pins:
            if pin in pins:
                self.by_output[(register.cell, pin)] = register

    def register_of(self, source):
        return self.by_output.get((source[1], source[2]))

    # Clears: the reset pins behind each, with the clear-to-Q arcs of registers on the way
    def classify_resets(self):
        cache = {}
        for register in self.registers:
            for net in register.clears:
                if net not in cache:
                    cache[net] = self.cone([net])
                for source in cache[net]:
                    if source[0] == "port":
                        if source[1] in self.resets:
                            register.origins.add(source[1])
                        else:
                            self.undecided.append(f"{register.name}: its clear comes from port {source[1]}, "
                                                  f"which is no reset")
                    elif source[0] == "undriven":
                        self.undecided.append(f"{register.name}: its clear comes from an undriven net "
                                              f"{self.design.names[source[1]]}")
                    else:
                        other = self.register_of(source)
                        if other is None:
                            self.undecided.append(f"{register.name}: its clear comes from "
                                                  f"{self.describe_source(source)}")
                        else:
                            register.sources.add(other)
            register.reset_names = sorted({self.reset_name(net) for net in register.clears})
        changed = True
        while changed:
            changed = False
            for register in self.registers:
                for other in register.sources:
                    if not other.origins <= register.origins:
                        register.origins |= other.origins
                        changed = True

    # The net named for a reset: behind buffers, inverters and muxes with a held select.
    # A gate that joins resets under a name of the synthesis is named by its inputs.
    def reset_name(self, net, depth=0):
        for _ in range(1000):
            driver = self.design.drivers.get(net)
            if driver is None or driver[0] == "port":
                break
            _, index, pin = driver
            if self.design.cells[index][1].kind != "combinational":
                break
            inputs = self.sensitive(index, pin)
            if len(inputs) != 1:
                name = self.design.names[net]
                if depth < 2 and re.search(r"(^|\.)_\d+_$", name):
                    parts = ", ".join(self.reset_name(item, depth + 1) for item in inputs)
                    return f"{name} ({self.design.cells[index][1].name} of {parts})"
                return name
            net = inputs[0]
        return self.design.names[net]

    # Nets whose cone reaches a data input in each domain, outside the synchronizers' first stages
    def domains_reached(self):
        reached = defaultdict(set)
        for domain in self.clocks:
            pending = [net for net, clock, first in self.receivers if clock == domain and not first]
            seen = set()
            while pending:
                net = pending.pop()
                if net in seen or net in self.values:
                    continue
                seen.add(net)
                reached[net].add(domain)
                driver = self.design.drivers.get(net)
                if driver and driver[0] == "cell" and self.design.cells[driver[1]][1].kind == "combinational":
                    pending.extend(self.sensitive(driver[1], driver[2]))
        return reached


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def base_name(name):
    return re.sub(r"(\[\d+\])?(\$_\w+)?$", "", name.split("/")[0])


def group_of(name):
    return name.rsplit(".", 1)[0] if "." in name else "(top)"


def reset_text(register):
    if not register.reset_names:
        return "no reset"
    kind = "asynchronous" if register.origins else "synchronous"
    return f"reset {' + '.join(register.reset_names)} {kind}"


def crossings(check, reached, host_inputs):
    """Registers that feed another domain, the asynchronously asserted nets each reads, and the
    host inputs each reads through gates alone."""
    feeding = []
    for register in check.registers:
        if register.clock is None:
            continue
        domains = set()
        for net in register.outputs:
            domains |= reached.get(net, set())
        domains.discard(register.clock)
        if domains:
            feeding.append((register, sorted(domains)))

    # A source whose clear can be asserted from a reset pin that does not clear the
    # register as well changes under it without a clock edge.
    violations = []
    host_reads = []
    for register, domains in feeding:
        for source in sorted(check.cone(register.data), key=str):
            if source[0] == "undriven":
                check.undecided.append(f"{register.name}: its data input comes from an undriven net "
                                       f"{check.design.names[source[1]]}")
                continue
            if source[0] == "port":
                if source[1] in check.resets and source[1] not in register.origins:
                    violations.append((register, domains, None, source[1]))
                # A host may change these once a reset pin falls, at no fixed time
                # against the clock, so a register that crosses may not sample them.
                if any(pattern.fullmatch(source[1].split("[")[0]) for pattern in host_inputs):
                    host_reads.append((register, domains, source[1]))
                continue
            other = check.register_of(source) if source[0] == "cell" else None
            if other is not None and other.origins - register.origins:
                violations.append((register, domains, other, None))
    return feeding, violations, host_reads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist of the top, then those of its hardened partitions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True, help="clock port of the top")
    parser.add_argument("--reset", action="append", required=True, help="reset port of the top")
    parser.add_argument("--hold", action="append", default=[], metavar="NET=0|1",
                        help="net of the top held at a value, by its name or as the one net named *.NET")
    parser.add_argument("--synchronizer-first", action="append", default=[],
                        help="regular expression for the first stage of a synchronizer")
    parser.add_argument("--host-input", action="append", default=[], metavar="REGEX",
                        help="input port (by name without its bit index) that the host may change when a "
                             "reset pin falls")
    parser.add_argument("--report", help="report file, besides standard output")
    arguments = parser.parse_args()

    start = time.monotonic()
    try:
        held = {}
        for item in arguments.hold:
            name, _, value = item.partition("=")
            if value not in ("0", "1"):
                raise Undecided(f"--hold {item}: the value must be 0 or 1")
            held[name] = int(value)
        models = read_liberty(arguments.liberty)
        directions = {name: model.directions for name, model in models.items()}
        for path in arguments.netlist:
            check_tokens(path)
        netlist = Netlist(arguments.netlist, directions)
        design = Design(netlist, arguments.top, models)
        check = Check(design, held, arguments.reset, arguments.clock,
                      [re.compile(pattern) for pattern in arguments.synchronizer_first])
        check.classify_resets()
        host_inputs = [re.compile(pattern) for pattern in arguments.host_input]
        unmatched = [pattern.pattern for pattern in host_inputs
                     if not any(pattern.fullmatch(port.split("[")[0]) and direction == "input"
                                for port, (direction, _) in design.ports.items())]
        if unmatched:
            raise Undecided(f"--host-input {unmatched[0]} names no input port of the top")
        feeding, violations, host_reads = crossings(check, check.domains_reached(), host_inputs)
    except (OSError, ValueError, KeyError, Undecided) as error:
        print(f"reset crossings: cannot read the design: {error}")
        print("reset crossings: FAIL")
        return 2

    lines = [f"Reset-domain crossings of {arguments.top}: {', '.join(arguments.netlist)}",
             f"Held: {', '.join(f'{name}={value}' for name, value in held.items()) or 'nothing'}", ""]
    problems = []

    def say(text=""):
        lines.append(text)

    # Clocks and clears
    registers = [register for register in check.registers if design.cells[register.cell][1].kind != "clock_gate"]
    say("Registers by clock")
    clock_counts = Counter(register.clock for register in registers)
    for clock in arguments.clock:
        say(f"  {clock:<12} {clock_counts.get(clock, 0):>7}")
    if check.tied_clock:
        say(f"  {'tied':<12} {len(check.tied_clock):>7}  (spare registers, which never capture)")
    undecided_clock = clock_counts.get(None, 0) - len(check.tied_clock)
    if undecided_clock:
        say(f"  {'(none)':<12} {undecided_clock:>7}")
    say()

    say("Clear nets")
    say(f"  {'class':<13} {'from':<22} {'clocks':<16} {'registers':>9}  net")
    resets = defaultdict(list)
    for register in registers:
        if register.reset_names:
            resets[(" + ".join(register.reset_names), "asynchronous" if register.origins else "synchronous",
                    ", ".join(sorted(register.origins)) or "-")].append(register)
    for (name, kind, origins), members in sorted(resets.items(), key=lambda item: (item[0][1], item[0][2], item[0][0])):
        clocks = ", ".join(sorted({str(member.clock) for member in members}))
        say(f"  {kind:<13} {origins:<22} {clocks:<16} {len(members):>9}  {name}")
    unreset = [register for register in registers if not register.reset_names]
    clocks = ", ".join(sorted({str(member.clock) for member in unreset}))
    say(f"  {'none':<13} {'-':<22} {clocks:<16} {len(unreset):>9}")
    say()

    # Registers that feed another domain
    say("Registers that feed another domain")
    say(f"  {'group':<40} {'registers':>9}  clock -> domains, reset")
    groups = defaultdict(list)
    for register, domains in feeding:
        groups[(group_of(register.name), register.clock, ", ".join(domains), reset_text(register))].append(register)
    for (group, clock, domains, reset), members in sorted(groups.items()):
        bases = Counter(base_name(member.name).rsplit(".", 1)[-1] for member in members)
        say(f"  {group:<40} {len(members):>9}  {clock} -> {domains}, {reset}")
        say(f"      {', '.join(f'{base} ({count})' if count > 1 else base for base, count in sorted(bases.items()))}")
    if not feeding:
        say("  (none)")
    say()

    # Violations
    say("Violations: registers that feed another domain and read an asynchronously asserted net that does not "
        "clear them")
    by_group = defaultdict(list)
    for violation in violations:
        by_group[group_of(violation[0].name)].append(violation)
    for group in sorted(by_group):
        items = by_group[group]
        count = len({item[0].name for item in items})
        say(f"{group}: {counted(count, 'register')}, {counted(len(items), 'violation')}")
        for register, domains, other, port in items:
            target = f"reset pin {port}" if other is None else \
                f"{other.name} ({reset_text(other)} from {', '.join(sorted(other.origins))})"
            say(f"  VIOLATION {register.name} ({register.clock}, {reset_text(register)}) reads {target}, "
                f"feeds {', '.join(domains)}")
        sources = Counter(group_of(item[2].name) if item[2] else f"pin {item[3]}" for item in items)
        say(f"  read from: {', '.join(f'{name} ({number})' for name, number in sorted(sources.items()))}")
        domains = ", ".join(sorted({domain for item in items for domain in item[1]}))
        problems.append(f"{group}: {counted(len(items), 'violation')} in {counted(count, 'register')} "
                        f"feeding {domains}")
    if not violations:
        say("(none)")
    say()

    # Host inputs
    say("Host inputs read through gates alone by registers that feed another domain")
    host_groups = defaultdict(list)
    for item in host_reads:
        host_groups[group_of(item[0].name)].append(item)
    for group in sorted(host_groups):
        items = host_groups[group]
        count = len({item[0].name for item in items})
        say(f"{group}: {counted(count, 'register')}, {counted(len(items), 'host input read')}")
        for register, domains, port in items:
            say(f"  VIOLATION {register.name} ({register.clock}, {reset_text(register)}) reads host input {port}, "
                f"feeds {', '.join(domains)}")
        domains = ", ".join(sorted({domain for item in items for domain in item[1]}))
        problems.append(f"{group}: {counted(len(items), 'host input read')} in {counted(count, 'register')} "
                        f"feeding {domains}")
    if not arguments.host_input:
        say("(no host inputs given)")
    elif not host_reads:
        say("(none)")
    say()

    # Outside the rule
    say("Registers that feed another domain and are cleared asynchronously themselves (not judged)")
    own = [(register, domains) for register, domains in feeding if register.origins]
    own_groups = Counter((group_of(register.name), register.clock, ", ".join(domains)) for register, domains in own)
    for (group, clock, domains), count in sorted(own_groups.items()):
        say(f"  {group:<40} {count:>5}  {clock} -> {domains}")
    if not own:
        say("  (none)")
    say()

    problems.extend(f"cannot decide: {problem}" for problem in check.undecided)
    say(f"reset crossings: {counted(len(registers), 'register')}, {len(feeding)} feed another domain, "
        f"{len({item[0].name for item in violations})} of them in violation "
        f"({counted(len(violations), 'violation')} in {counted(len(by_group), 'group')}), "
        f"{len({item[0].name for item in host_reads})} reading host inputs, "
        f"{len(own)} cleared asynchronously themselves, {len(check.undecided)} undecided; "
        f"{time.monotonic() - start:.1f} s")
    status = finish(lines, problems, "reset crossings", arguments.report)
    return 2 if check.undecided else status


if __name__ == "__main__":
    sys.exit(main())
