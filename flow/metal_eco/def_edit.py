#!/usr/bin/env python3
"""Metal-only ECO on a routed DEF: wires cut back from the pins that leave their nets, and the routed nets spliced in."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ORIENTATIONS = ("N", "S", "FN", "FS")
VIA = re.compile(r"^Via(\d)")


class EditError(Exception):
    pass


def read_pins(lef_paths):
    """Signal pin rectangles (layer, x0, y0, x1, y1 in DEF units) and size of each macro."""
    macros = {}
    for path in lef_paths:
        name = pin = layer = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0, 0), "pins": defaultdict(list)}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macros[name]["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "PIN":
                pin = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                box = [round(float(value) * 1000) for value in words[1:5]]
                macros[name]["pins"][pin].append((layer, *box))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = layer = None
                elif words[1] == name:
                    name = None
    return macros


def place(box, origin, orient, size):
    """A macro rectangle moved to its instance's place and orientation."""
    layer, x0, y0, x1, y1 = box
    width, height = size
    x, y = origin
    if orient in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orient in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    return layer, x + x0, y + y0, x + x1, y + y1


class Def:
    """The parts of a DEF that the edit needs: components, and the NETS section as statements."""

    def __init__(self, path):
        self.text = Path(path).read_text()
        start = self.text.index("\nNETS ")
        end = self.text.index("\nEND NETS", start)
        header_end = self.text.index("\n", start + 1)
        self.before = self.text[:header_end + 1]
        self.after = self.text[end:]
        body = self.text[header_end + 1:end]
        self.nets = {}
        self.order = []
        for statement in re.split(r"\n(?=\s*- )", body.strip("\n")):
            name = statement.split()[1]
            self.nets[name] = statement
            self.order.append(name)
        self.components = {}
        section = self.text[self.text.index("\nCOMPONENTS "):self.text.index("\nEND COMPONENTS")]
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", section):
            self.components[match.group(1)] = (match.group(2), (int(match.group(3)), int(match.group(4))), match.group(5))

    def text_with_nets(self):
        before = re.sub(r"\nNETS \d+ ;", f"\nNETS {len(self.order)} ;", self.before)
        return before + "\n".join(self.nets[name] for name in self.order) + self.after


def split_net(statement):
    """Connections, the text between them and the routing, and the routing elements."""
    routed = re.search(r"\+\s+ROUTED\b", statement)
    head = statement[:routed.start()] if routed else statement
    wiring = statement[routed.start():] if routed else ""
    return head, wiring


def connections(head):
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])


def parse_wiring(wiring):
    """Routing elements as dicts: kind (wire, via, patch), layer, points, text."""
    elements = []
    if not wiring:
        return elements, ""
    body = wiring.strip().rstrip(";").strip()
    body = re.sub(r"^\+\s+ROUTED\s+", "", body)
    tail = ""
    property_at = re.search(r"\s\+\s", body)
    if property_at:
        body, tail = body[:property_at.start()], body[property_at.start():]
    for text in re.split(r"\s+NEW\s+", body):
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        points = []
        rest = []
        index = 1
        previous = None
        while index < len(words):
            if words[index] == "(":
                closing = words.index(")", index)
                values = words[index + 1:closing]
                if rest and rest[-1] == "RECT":
                    rest.append(values)
                else:
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    previous = (x, y)
                    points.append(previous)
                index = closing + 1
            else:
                rest.append(words[index])
                index += 1
        if "RECT" in rest:
            kind = "patch"
        elif rest and VIA.match(rest[-1]):
            kind = "via"
        elif len(points) == 2 and not rest:
            kind = "wire"
        else:
            raise EditError(f"unparsed routing element '{text.strip()}'")
        elements.append({"kind": kind, "layer": layer, "points": points, "rest": rest, "text": text.strip()})
    return elements, tail


def nodes_of(element):
    layer = element["layer"]
    if element["kind"] == "via":
        level = int(VIA.match(element["rest"][-1]).group(1))
        x, y = element["points"][0]
        return [(f"Metal{level}", x, y), (f"Metal{level + 1}", x, y)]
    if element["kind"] == "patch":
        return [(layer, *element["points"][0])]
    return [(layer, *point) for point in element["points"]]


def on_wire(node, element):
    """True where a node lies on a wire segment of its layer, ends included."""
    if element["kind"] != "wire" or element["layer"] != node[0]:
        return False
    (x0, y0), (x1, y1) = element["points"]
    return min(x0, x1) <= node[1] <= max(x0, x1) and min(y0, y1) <= node[2] <= max(y0, y1)


def in_box(node, boxes):
    return any(layer == node[0] and x0 <= node[1] <= x1 and y0 <= node[2] <= y1 for layer, x0, y0, x1, y1 in boxes)


def prune(elements, removed_boxes, kept_boxes):
    """Cuts the wire back from a removed pin to the first node that still joins something.
    Returns the elements kept and the count removed."""
    alive = list(range(len(elements)))

    def touching(node, skip=None):
        found = []
        for index in alive:
            if index == skip or elements[index]["kind"] == "patch":
                continue
            element = elements[index]
            if node in nodes_of(element) or on_wire(node, element):
                found.append(index)
        return found

    frontier = [node for index in alive for node in nodes_of(elements[index])
                if elements[index]["kind"] != "patch" and in_box(node, removed_boxes) and not in_box(node, kept_boxes)]
    if not frontier:
        raise EditError("no wire ends on the removed pin")
    removed = 0
    seen = set()
    while frontier:
        node = frontier.pop()
        if node in seen:
            continue
        seen.add(node)
        users = touching(node)
        if len(users) != 1 or node not in nodes_of(elements[users[0]]):
            continue
        element = elements[users[0]]
        alive.remove(users[0])
        removed += 1
        frontier.extend(other for other in nodes_of(element) if other != node and not in_box(other, kept_boxes))
    # Patches go with the last wire or via at their node.
    for index in list(alive):
        element = elements[index]
        if element["kind"] == "patch":
            node = nodes_of(element)[0]
            if not touching(node):
                alive.remove(index)
                removed += 1
    return [elements[index] for index in alive], removed


def tcl_element(element):
    """One path of the wire encoder: layer, points, then a via or a patch."""
    words = [element["layer"]] + [f"{{{x} {y}}}" for x, y in element["points"]]
    if element["kind"] == "via":
        words.append(f"{{via {element['rest'][-1]}}}")
    elif element["kind"] == "patch":
        words.append("{rect " + " ".join(element["rest"][-1]) + "}")
    return "{" + " ".join(words) + "}"


def cut(args):
    design = Def(args.def_path)
    macros = read_pins(args.lef)
    lines = []
    try:
        moves = []
        for number, line in enumerate(Path(args.edits).read_text().splitlines(), 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 4:
                raise EditError(f"{args.edits}:{number}: expected 'instance pin from-net to-net'")
            moves.append(words)

        def pin_boxes(instance, pin):
            if instance not in design.components:
                raise EditError(f"instance {instance} is not in the DEF")
            master, origin, orient = design.components[instance]
            if orient not in ORIENTATIONS:
                raise EditError(f"instance {instance} has orientation {orient}")
            boxes = macros[master]["pins"].get(pin)
            if not boxes:
                raise EditError(f"{master} has no pin {pin}")
            return [place(box, origin, orient, macros[master]["size"]) for box in boxes]

        wires = []
        losing = defaultdict(list)
        gaining = defaultdict(list)
        for instance, pin, old, new in moves:
            if old != "-":
                if old not in design.nets:
                    raise EditError(f"net {old} is not in the DEF")
                head, _ = split_net(design.nets[old])
                if (instance, pin) not in connections(head):
                    raise EditError(f"{instance} {pin} is not on net {old}")
                losing[old].append((instance, pin))
            if new != "-":
                gaining[new].append((instance, pin))

        for net, pins in losing.items():
            head, wiring = split_net(design.nets[net])
            kept = [(i, p) for i, p in connections(head) if i != "PIN" and (i, p) not in pins]
            kept_boxes = [box for i, p in kept for box in pin_boxes(i, p)]
            removed_boxes = [box for i, p in pins for box in pin_boxes(i, p)]
            parsed, tail = parse_wiring(wiring)
            left, count = prune(parsed, removed_boxes, kept_boxes)
            wires.append((net, left))
            lines.append(f"cut {net}: {len(pins)} pins off, {count} of {len(parsed)} routing elements removed")

    except EditError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 1

    with open(args.output, "w") as handle:
        handle.write(f"# Generated by flow/metal_eco/def_edit.py from {args.def_path} and {args.edits}\n")
        for net, elements in wires:
            handle.write(f"dict set cut_wires {{{net}}} {{\n")
            for element in elements:
                handle.write("    " + tcl_element(element) + "\n")
            handle.write("}\n")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def splice(args):
    """The start DEF with the routed nets' statements of the routed DEF, and without the fill that the route removed."""
    start = Def(args.start)
    routed = Def(args.routed)
    names = [line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()]
    for name in names:
        if name not in routed.nets:
            print(f"ERROR net {name} is not in {args.routed}", file=sys.stderr)
            return 1
        if name not in start.nets:
            start.order.append(name)
        start.nets[name] = routed.nets[name]
    removed = set()
    for line in Path(args.fill_removed).read_text().splitlines():
        if line.strip():
            layer, *box = line.split()
            removed.add((layer, *map(int, box)))
    text = start.text_with_nets()
    fills_at = text.index("\nFILLS ")
    fills_end = text.index("\nEND FILLS", fills_at)
    kept = []
    dropped = 0
    shape = re.compile(r"\s*-\s+LAYER\s+(\S+)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;")
    for line in text[text.index("\n", fills_at + 1) + 1:fills_end].splitlines():
        match = shape.match(line)
        if not match:
            print(f"ERROR unparsed fill line '{line}'", file=sys.stderr)
            return 1
        if (match.group(1), *map(int, match.groups()[1:])) in removed:
            dropped += 1
            continue
        kept.append(line)
    if dropped != len(removed):
        print(f"ERROR {len(removed)} fill shapes removed by the route, {dropped} found in {args.start}", file=sys.stderr)
        return 1
    filled = text[:fills_at] + f"\nFILLS {len(kept)} ;\n" + "\n".join(kept) + text[fills_end:]
    Path(args.filled).write_text(filled)
    fill_lines = Path(args.fill).read_text().splitlines()
    kept_fill = [line for line in fill_lines
                 if (line.split()[0], *map(int, line.split()[1:5])) not in removed]
    if len(fill_lines) - len(kept_fill) != len(removed):
        print(f"ERROR {len(removed)} fill shapes removed by the route, "
              f"{len(fill_lines) - len(kept_fill)} found in {args.fill}", file=sys.stderr)
        return 1
    Path(args.fill_output).write_text("\n".join(kept_fill) + "\n")
    fills_at = filled.index("\nFILLS ")
    Path(args.unfilled).write_text(filled[:fills_at] + filled[filled.index("\n", filled.index("\nEND FILLS", fills_at) + 1):])
    print(f"splice: {len(names)} nets from {args.routed}, {dropped} fill shapes removed")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("cut", help="wires cut back from the pins that leave their nets")
    command.add_argument("--def", dest="def_path", required=True)
    command.add_argument("--edits", required=True, help="lines of: instance pin from-net to-net ('-' for none)")
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--output", required=True, help="Tcl list of the cut-back wires, net by net")
    command.add_argument("--report", required=True)
    command = commands.add_parser("splice", help="the routed nets put into the start DEF")
    command.add_argument("--start", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--fill-removed", required=True)
    command.add_argument("--filled", required=True)
    command.add_argument("--unfilled", required=True)
    command.add_argument("--fill", required=True, help="fill file of the start layout")
    command.add_argument("--fill-output", required=True)
    args = parser.parse_args()
    return cut(args) if args.command == "cut" else splice(args)


if __name__ == "__main__":
    sys.exit(main())
