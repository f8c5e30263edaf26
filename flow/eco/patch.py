#!/usr/bin/env python3
"""Functional patch of a routed netlist towards a resynthesized one.

Both netlists are simulated on the same random values of their ports, register outputs and
macro outputs. A register, macro or output port whose input differs gets the new logic. The
new netlist's cone is copied only down to nets that the routed netlist already computes, and
a routed gate that feeds nothing else is rewired in place where the new cone has a gate of the
same function there. Nothing of the routed netlist is removed.
"""

import argparse
import concurrent.futures
import copy
import hashlib
import os
import random
import re
import subprocess
import sys

CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}
SCAN_PINS = {"SCD", "SCE"}
SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
CHUNK = 256
REGISTER_SUFFIX = re.compile(r"\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|ALDFF|DLATCH)_\w*$")
TIE_CELLS = {0: ("sg13g2_tielo", "L_LO"), 1: ("sg13g2_tiehi", "L_HI")}


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.buses = {}
        self.sequential = False

    def function_key(self):
        return tuple(sorted(self.outputs.items())), tuple(sorted(self.inputs))


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        depth = 0
        cell_depth = None
        group = []
        pin = None
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                header = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', stripped)
                if header:
                    kind, name = header.groups()
                    depth += 1
                    group.append((kind, name))
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell(name))
                        cell_depth = depth
                    elif kind in ("ff", "latch", "statetable") and cell is not None:
                        cell.sequential = True
                    elif kind == "bus" and cell is not None and depth == cell_depth + 1:
                        pin = (name, "bus")
                    elif kind == "pin" and cell is not None and depth == cell_depth + 1:
                        pin = (name, "pin")
                    continue
                if stripped.startswith("}"):
                    if group:
                        kind, name = group.pop()
                        if kind == "cell":
                            cell = None
                    depth -= 1
                    continue
                if cell is None or pin is None:
                    continue
                direction = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                if direction and group and group[-1][1] == pin[0]:
                    if pin[1] == "bus":
                        cell.buses[pin[0]] = direction.group(1)
                    elif direction.group(1) == "input":
                        cell.inputs.append(pin[0])
                    elif direction.group(1) == "output":
                        cell.outputs.setdefault(pin[0], None)
                function = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                if function and group and group[-1][1] == pin[0] and pin[1] == "pin":
                    cell.outputs[pin[0]] = function.group(1)
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)), key=len, reverse=True)
    for name in names:
        expression = re.sub(rf"\b{name}\b", f"v['{name}']", expression)
    expression = re.sub(r"\b1\b", "mask", expression)
    return eval(f"lambda v, mask: ({expression}) & mask")


def smt_function(text, operand):
    """A Liberty function as an SMT-LIB term, with operand(pin) naming each input."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            term = disjunction()
            take()
            return term
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return operand(token)

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "!", "(") or (peek() and re.match(r"[A-Za-z_]", peek())):
            if peek() == "*":
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else f"(xor {' '.join(terms)})"

    def disjunction():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return disjunction()


class Prover:
    """Exact comparison of nets of two netlists, by Z3 on their combinational cones."""

    def __init__(self, netlists, held):
        self.netlists = netlists
        self.held = held
        self.defined = {}
        self.sources = set()
        self.solver = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.lines = []

    def source(self, key):
        symbol = "s" + str(abs(hash(key)))
        if symbol not in self.sources:
            self.sources.add(symbol)
            self.lines.append(f"(declare-const {symbol} Bool)")
        return symbol

    def term(self, side, net):
        netlist = self.netlists[side]
        key = (side, net)
        if key in self.defined:
            return self.defined[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in self.defined:
                stack.pop()
                continue
            if current in ("const0", "const1"):
                self.defined[(side, current)] = "true" if current == "const1" else "false"
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                self.defined[(side, current)] = self.source(f"undriven:{current}")
                stack.pop()
                continue
            name, pin = driver
            if name == "":
                port = pin.split("[")[0]
                if port in self.held:
                    self.defined[(side, current)] = "true" if self.held[port] else "false"
                else:
                    self.defined[(side, current)] = self.source(f"port:{pin}")
                stack.pop()
                continue
            cell = netlist.liberty.get(netlist.masters[name])
            function = cell.outputs.get(pin) if cell else None
            if cell is None or cell.sequential or function is None:
                if function == "IQN":
                    self.defined[(side, current)] = f"(not {self.source(f'state:{base(name)}')})"
                else:
                    key_name = f"state:{base(name)}" if function == "IQ" else f"state:{base(name)}/{pin}"
                    self.defined[(side, current)] = self.source(key_name)
                stack.pop()
                continue
            pins = netlist.instances[name]
            missing = [pins[p] for p in cell.inputs if p in pins and (side, pins[p]) not in self.defined]
            if missing:
                stack.extend(missing)
                continue
            symbol = f"{side}{len(self.defined)}"
            body = smt_function(function, lambda p: self.defined[(side, pins[p])])
            self.lines.append(f"(define-fun {symbol} () Bool {body})")
            self.defined[(side, current)] = symbol
            stack.pop()
        return self.defined[key]

    def equal(self, old_net, new_net):
        left = self.term("o", old_net)
        right = self.term("n", new_net)
        self.lines.append(f"(push)(assert (distinct {left} {right}))(check-sat)(pop)")
        self.solver.stdin.write("\n".join(self.lines) + "\n")
        self.solver.stdin.flush()
        self.lines = []
        answer = self.solver.stdout.readline().strip()
        if answer not in ("sat", "unsat"):
            raise SystemExit(f"patch: the solver answered '{answer}' on {old_net} against {new_net}")
        return answer == "unsat"


# Verilog

class Netlist:
    def __init__(self, path, top, liberty):
        self.ports = {}
        self.instances = {}
        self.masters = {}
        text = open(path).read()
        body = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\bendmodule", text, re.S).group(1)
        body = body.split(";", 1)[1]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)", statement, re.S)
            if declaration:
                kind, msb, lsb, names = declaration.groups()
                if kind == "wire":
                    continue
                for name in names.split(","):
                    name = normal(name)
                    if msb is None:
                        self.ports[name] = kind
                    else:
                        for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                            self.ports[f"{name}[{bit}]"] = kind
                continue
            instance = re.match(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                raise SystemExit(f"patch: can't read the statement '{statement[:80]}' in {path}")
            master, name, connections = instance.groups()
            name = normal(name)
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections, re.S):
                expression = expression.strip()
                if not expression:
                    continue
                if expression.startswith("{"):
                    bits = [normal(part) for part in split_concatenation(expression[1:-1])]
                    for index, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = net
                else:
                    pins[pin] = normal(expression)
            self.instances[name] = pins
            self.masters[name] = master
        self.liberty = liberty
        self.index()

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, pins in self.instances.items():
            cell = self.liberty.get(self.masters[name])
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("", port)
            else:
                self.loads.setdefault(port, []).append(("", port))

    @staticmethod
    def is_output(cell, pin):
        if cell is None:
            return False
        base = pin.split("[")[0]
        return pin in cell.outputs or cell.buses.get(base) == "output"


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    if re.fullmatch(r"\d+'[bh][01]", name):
        return f"const{name[-1]}"
    return name


def base(name):
    """A register's name without the suffix that synthesis gives its kind of flip-flop."""
    return REGISTER_SUFFIX.sub("", name)


def split_concatenation(text):
    return [part for part in re.split(r",(?![^\[]*\])", text) if part.strip()]


# Simulation

class Simulator:
    def __init__(self, netlist, width, values, held):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.values = values
        self.held = held
        self.nets = {}
        self.functions = {}

    def source(self, key):
        """Random words, each chunk leaning to 0 or 1 by its own amount, so that wide conditions occur."""
        if key not in self.values:
            self.random = random.Random(f"{self.seed}:{key}")
            value = 0
            for chunk in range(0, self.width, CHUNK):
                lean = self.random.randint(-5, 5)
                word = self.random.getrandbits(CHUNK)
                for _ in range(abs(lean)):
                    if lean > 0:
                        word |= self.random.getrandbits(CHUNK)
                    else:
                        word &= self.random.getrandbits(CHUNK)
                value |= word << chunk
            self.values[key] = value
        return self.values[key]

    def run(self, seed):
        self.seed = seed
        self.nets = {"const0": 0, "const1": self.mask}
        for net in list(self.netlist.driver):
            self.value(net)
        return self.nets

    def value(self, net):
        if net in self.nets:
            return self.nets[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.nets:
                stack.pop()
                continue
            if current not in self.netlist.driver:
                self.nets[current] = self.source(f"undriven:{current}")
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            if name == "":
                port = pin.split("[")[0]
                if port in self.held:
                    self.nets[current] = self.mask if self.held[port] else 0
                else:
                    self.nets[current] = self.source(f"port:{pin}")
                stack.pop()
                continue
            master = self.netlist.masters[name]
            cell = self.netlist.liberty.get(master)
            function = cell.outputs.get(pin) if cell else None
            if cell is None or cell.sequential or function is None:
                if function == "IQN":
                    self.nets[current] = ~self.source(f"state:{base(name)}") & self.mask
                else:
                    key = f"state:{base(name)}" if function == "IQ" else f"state:{base(name)}/{pin}"
                    self.nets[current] = self.source(key)
                stack.pop()
                continue
            pins = self.netlist.instances[name]
            missing = [pins[p] for p in cell.inputs if p in pins and pins[p] not in self.nets]
            if missing:
                stack.extend(missing)
                if len(stack) > 200000:
                    raise SystemExit(f"patch: combinational loop through {current}")
                continue
            key = (master, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(function)
            inputs = {p: self.nets[pins[p]] for p in cell.inputs if p in pins}
            self.nets[current] = self.functions[key](inputs, self.mask)
            stack.pop()
        return self.nets[net]


def sinks(netlist):
    """Register, clock gate and macro inputs and output ports, by a name that both netlists share."""
    result = {}
    for name, pins in netlist.instances.items():
        cell = netlist.liberty.get(netlist.masters[name])
        if cell is None or not (cell.sequential or cell.buses or netlist.masters[name].startswith("RM_")):
            continue
        for pin, net in pins.items():
            if Netlist.is_output(cell, pin) or pin in CLOCK_PINS or pin in SCAN_PINS:
                continue
            result[(base(name), pin)] = net
    for port, kind in netlist.ports.items():
        if kind == "output":
            result[("", port)] = port
    return result


def function_id(cell):
    """A short name for what a cell computes, the same for every drive strength."""
    return hashlib.sha256(repr(cell.function_key()).encode()).hexdigest()[:10]


def unloaded(netlist, names):
    """Gates of the given ones whose outputs now reach nothing but other such gates."""
    dead = set()
    changed = True
    while changed:
        changed = False
        for name in names:
            if name in dead:
                continue
            cell = netlist.liberty.get(netlist.masters[name])
            if cell is None or cell.sequential or not cell.outputs:
                continue
            outputs = [net for pin, net in netlist.instances[name].items() if pin in cell.outputs]
            if outputs and all(net not in netlist.ports and all(load[0] in dead for load in netlist.loads.get(net, []))
                               for net in outputs):
                dead.add(name)
                changed = True
    return dead


def clock_root(netlist, net):
    """The port or clock gate that a clock net comes from, through buffers and inverters."""
    inverted = False
    while True:
        driver = netlist.driver.get(net)
        if driver is None:
            return f"undriven:{net}"
        name, pin = driver
        if name == "":
            return f"{'~' if inverted else ''}{pin}"
        cell = netlist.liberty.get(netlist.masters[name])
        function = cell.outputs.get(pin) if cell else None
        if cell is None or cell.sequential or function not in ("A", "!(A)", "!A"):
            return f"{'~' if inverted else ''}{name}/{pin}"
        inverted ^= function != "A"
        net = netlist.instances[name]["A"]


def clock_leaves(netlist):
    """Nets that clock registers, latches or clock gates directly, by their root."""
    leaves = {}
    for name, pins in netlist.instances.items():
        cell = netlist.liberty.get(netlist.masters[name])
        if cell is None or not cell.sequential:
            continue
        clock_pins = ("CLK", "GATE", "GATE_N") if netlist.masters[name].startswith("sg13g2_dl") else ("CLK",)
        for pin in clock_pins:
            if pin in pins and pins[pin] not in leaves and pins[pin] not in ("const0", "const1"):
                leaves[pins[pin]] = clock_root(netlist, pins[pin])
    return leaves


# Patch

class Patch:
    def __init__(self, old, new, old_values, new_values, width, prefix, prover):
        self.prover = prover
        self.old = old
        self.new = new
        self.old_values = old_values
        self.new_values = new_values
        self.mask = (1 << width) - 1
        self.floor = width // 128
        self.prefix = prefix
        self.resolved = {}
        self.scan_roots = None
        self.old_names = {base(name) for name in old.instances}
        self.modified = set()
        self.cells = []
        self.flops = []
        self.rewires = []
        self.count = 0
        self.by_value = {}
        clock = old_values.get("clk")
        for net, value in old_values.items():
            if net.startswith("const") or not self.strong(value):
                continue
            if net not in old.driver or old.driver[net][0] and old.masters[old.driver[net][0]].startswith("sg13g2_tie"):
                continue
            if value == clock or net in old.ports:
                continue
            self.by_value.setdefault(value, []).append(net)
        for nets in self.by_value.values():
            nets.sort(key=lambda net: len(old.loads.get(net, [])))

    def scanned(self, name):
        """Whether the release's registers of this register's clock are mostly in scan chains."""
        if self.scan_roots is None:
            self.scan_roots = {}
            for old_name, pins in self.old.instances.items():
                cell = self.old.liberty.get(self.old.masters[old_name])
                if cell is None or not cell.sequential or "CLK" not in pins:
                    continue
                root = clock_root(self.old, pins["CLK"])
                counts = self.scan_roots.setdefault(root, [0, 0])
                counts["SCD" in pins] += 1
        counts = self.scan_roots.get(clock_root(self.new, self.new.instances[name]["CLK"]), [1, 0])
        return counts[1] > counts[0]

    def strong(self, value):
        ones = bin(value).count("1")
        return self.floor <= ones <= self.mask.bit_length() - self.floor

    def name(self, kind):
        self.count += 1
        return f"{self.prefix}_{kind}_{self.count}"

    def add_cell(self, master, pins, flop=None):
        name = flop or self.name("cell")
        self.old.instances[name] = {}
        self.old.masters[name] = master
        self.cells.append((name, master, self.old.instances[name]))
        for pin, net in pins.items():
            self.connect(name, pin, net)
        if flop:
            self.flops.append(name)
        return name

    def connect(self, instance, pin, net):
        """Connect a pin, keeping the routed netlist's loads up to date."""
        cell = self.old.liberty.get(self.old.masters[instance])
        previous = self.old.instances[instance].get(pin)
        output = Netlist.is_output(cell, pin)
        if previous is not None and not output:
            self.old.loads[previous].remove((instance, pin))
        if net is None:
            return
        self.old.instances[instance][pin] = net
        if output:
            self.old.driver[net] = (instance, pin)
        else:
            self.old.loads.setdefault(net, []).append((instance, pin))

    def resolve(self, net):
        """An old net, existing or new, that carries the new net's function."""
        if net in self.resolved:
            return self.resolved[net]
        value = self.new_values[net]
        driver = self.new.driver.get(net)
        tie = driver and driver[0] and self.new.masters[driver[0]] in (TIE_CELLS[0][0], TIE_CELLS[1][0])
        if net in ("const0", "const1") or tie:
            constant = 1 if value == self.mask else 0
            master, pin = TIE_CELLS[constant]
            result = self.name("net")
            self.add_cell(master, {pin: result})
            self.resolved[net] = result
            return result
        if self.strong(value):
            for candidate in [n for n in self.by_value.get(value, []) if n not in self.modified][:8]:
                if self.prover.equal(candidate, net):
                    self.resolved[net] = candidate
                    return candidate
        name, pin = self.new.driver[net]
        if name == "":
            raise SystemExit(f"patch: the new netlist's port {pin} has no counterpart")
        master = self.new.masters[name]
        cell = self.new.liberty[master]
        if cell.sequential:
            if base(name) in self.old_names:
                raise SystemExit(f"patch: register {name} differs in its outputs")
            result = self.name("net")
            self.resolved[net] = result
            self.new_register(name, {pin: result})
            return result
        result = self.name("net")
        self.resolved[net] = result
        pins = {}
        for input_pin in cell.inputs:
            if input_pin in self.new.instances[name]:
                pins[input_pin] = self.resolve(self.new.instances[name][input_pin])
        for output_pin, output_net in self.new.instances[name].items():
            if output_pin in cell.outputs:
                pins[output_pin] = result if output_net == net else self.resolve_output(output_net)
        self.add_cell(master, pins)
        return result

    def resolve_output(self, net):
        result = self.name("net")
        self.resolved[net] = result
        return result

    def new_register(self, name, outputs):
        master = self.new.masters[name]
        cell = self.new.liberty[master]
        pins = dict(outputs)
        for pin, net in self.new.instances[name].items():
            if pin in CLOCK_PINS:
                continue
            if pin in cell.outputs and pin not in pins:
                pins[pin] = self.resolve_output(net)
        self.add_cell(SCAN_TWINS.get(master, master) if self.scanned(name) else master, pins, flop=name)
        for pin, net in self.new.instances[name].items():
            if pin not in CLOCK_PINS and pin not in cell.outputs:
                self.connect(name, pin, self.resolve(net))

    def fix(self, instance, pin, new_net, depth=0):
        """Make the old pin see the new net's function, in place where the old gate is private."""
        old_net = self.old.instances[instance][pin]
        if self.old_values.get(old_net) == self.new_values[new_net] and self.prover.equal(old_net, new_net):
            return
        driver = self.old.driver.get(old_net)
        new_driver = self.new.driver.get(new_net)
        if depth < 8 and driver and new_driver and driver[0] and new_driver[0]:
            old_cell = self.old.liberty.get(self.old.masters[driver[0]])
            new_cell = self.new.liberty.get(self.new.masters[new_driver[0]])
            private = len(self.old.loads.get(old_net, [])) == 1 and old_net not in self.old.ports
            if (private and old_cell and new_cell and not old_cell.sequential and not new_cell.sequential
                    and len(old_cell.outputs) == 1 and old_cell.function_key() == new_cell.function_key()):
                new_pins = self.new.instances[new_driver[0]]
                self.modified.add(old_net)
                for input_pin in old_cell.inputs:
                    self.fix(driver[0], input_pin, new_pins[input_pin], depth + 1)
                return
        replacement = self.resolve(new_net)
        self.rewires.append((instance, pin, old_net, replacement))
        self.connect(instance, pin, replacement)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 held in both netlists")
    parser.add_argument("--inserted", action="append", default=[], help="output port that layout drives (scan)")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--width", type=int, default=16384)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    liberty = read_liberty(arguments.liberty)
    held = {item.split("=")[0]: int(item.split("=")[1]) for item in arguments.hold}
    old = Netlist(arguments.old, arguments.top, liberty)
    new = Netlist(arguments.new, arguments.top, liberty)
    values = {}
    old_values = Simulator(old, arguments.width, values, held).run(1)
    new_values = Simulator(new, arguments.width, values, held).run(1)

    old_sinks = sinks(old)
    new_sinks = sinks(new)
    old_names = {base(name): name for name in old.instances}
    frozen = copy.deepcopy(old)
    prover = Prover({"o": frozen, "n": new}, held)

    def differing(values_old, values_new, pairs, netlists):
        """Keys of the pairs whose nets differ: by signature, else by proof on four solvers."""
        result = {key for key, (left, right) in pairs.items() if values_old[left] != values_new[right]}
        rest = sorted(key for key in pairs if key not in result)
        shares = [rest[index::4] for index in range(4)]

        def prove(share):
            solver = Prover(netlists, held)
            return [key for key in share if not solver.equal(*pairs[key])]

        with concurrent.futures.ThreadPoolExecutor(4) as pool:
            for found in pool.map(prove, shares):
                result.update(found)
        return result, len(rest)

    changed = []
    added = []
    for key in [key for key in new_sinks if key[0] == "" and key[1].split("[")[0] in arguments.inserted]:
        del new_sinks[key]
    pairs = {}
    for key, net in sorted(new_sinks.items()):
        if key[0] and key[0] not in old_names:
            added.append(key)
        elif key not in old_sinks:
            raise SystemExit(f"patch: {key[0]}/{key[1]} has no counterpart in the routed netlist")
        else:
            pairs[key] = (old_sinks[key], net)
    found, proved = differing(old_values, new_values, pairs, {"o": frozen, "n": new})
    changed = sorted(found)
    for key in changed:
        print(f"patch: changed {key[0]}/{key[1]}")
    print(f"patch: {len(new_sinks)} sinks compared, {proved} of them by proof, {len(changed)} changed, "
          f"{len(set(k[0] for k in added))} registers added")

    patch = Patch(old, new, old_values, new_values, arguments.width, arguments.prefix, prover)
    new_names = {base(name): name for name in new.instances}
    for name in sorted(new_names[key] for key in set(k[0] for k in added)):
        if name not in patch.old.instances:
            cell = liberty[new.masters[name]]
            outputs = {pin: patch.resolve_output(net) for pin, net in new.instances[name].items() if pin in cell.outputs}
            for pin, net in new.instances[name].items():
                if pin in cell.outputs:
                    patch.resolved[net] = outputs[pin]
            patch.new_register(name, outputs)
    for instance, pin in changed:
        if instance == "":
            raise SystemExit(f"patch: output port {pin} changes, which the ECO does not allow")
        patch.fix(old_names[instance], pin, new_sinks[(instance, pin)])

    # Check the patched netlist against the new one on fresh values.
    old.index()
    check_values = {}
    patched = Simulator(old, arguments.width, check_values, held).run(2)
    reference = Simulator(new, arguments.width, check_values, held).run(2)
    patched_sinks = sinks(old)
    pairs = {key: (patched_sinks[key], net) for key, net in new_sinks.items() if key in patched_sinks}
    found, proved = differing(patched, reference, pairs, {"o": old, "n": new})
    wrong = sorted(found)
    print(f"patch: the patched netlist checked at {len(new_sinks)} sinks, {proved} of them by proof")
    for key in wrong[:20]:
        print(f"patch: still differs at {key[0]}/{key[1]}")
    print(f"patch: {len(patch.cells)} cells added ({len(patch.flops)} registers), {len(patch.rewires)} pins rewired, "
          f"{len(wrong)} sinks still differ")

    # Release gates that the patch leaves without loads may take new gates' places.
    new_names = {name for name, _, _ in patch.cells}
    spares = unloaded(old, [name for name in frozen.instances if name not in new_names])
    print(f"patch: {len(spares)} release gates left without loads, offered as spares")

    os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write(f"# written by flow/eco/patch.py from {arguments.old} and {arguments.new}\n")
        for name, master, pins in patch.cells:
            kind = "register" if name in patch.flops else "cell"
            handle.write(f"{kind} {{{name}}} {master} {function_id(liberty[master])}\n")
            for pin, net in sorted(pins.items()):
                handle.write(f"connect {{{name}}} {pin} {{{net}}}\n")
        for instance, pin, old_net, net in patch.rewires:
            handle.write(f"rewire {{{instance}}} {pin} {{{old_net}}} {{{net}}}\n")
        for name in patch.flops:
            handle.write(f"clock {{{name}}} {{{clock_root(new, new.instances[name]['CLK'])}}}\n")
        for net, root in sorted(clock_leaves(old).items()):
            handle.write(f"leaf {{{net}}} {{{root}}}\n")
        for name in sorted(spares):
            handle.write(f"spare {{{name}}} {function_id(liberty[old.masters[name]])}\n")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
