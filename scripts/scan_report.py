#!/usr/bin/env python3
"""Scan chains of a stitched level: lengths, lockup latches, test-pin order and balance."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import Netlist, liberty_directions  # noqa: E402
from report_text import finish  # noqa: E402

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LATCH = re.compile(r"^sg13g2_dl[hl]")
PASS = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
TIE = {"sg13g2_tiehi": "1'b1", "sg13g2_tielo": "1'b0"}


class ChainError(Exception):
    pass


class Element:
    """A flop or latch of a chain, seen from the top of the level."""

    def __init__(self, kind, level, path, instance, clock):
        self.kind = kind
        self.level = level
        self.path = path
        self.instance = instance
        self.clock = clock

    @property
    def name(self):
        return ".".join(self.path + [self.instance.name])

    @property
    def place(self):
        return self.path[0] if self.path else self.level


class Level:
    def __init__(self, netlist, top):
        self.netlist = netlist
        if top not in netlist.modules:
            raise ChainError(f"no module {top} in the netlists")
        self.top = netlist.modules[top]

    # Walk back from a net through buffers and inverters to the cell or port
    # that drives it. The parity counts the inverters on the way.
    def source(self, frames, net):
        parity = 0
        for _ in range(64):
            module = frames[-1][0]
            if net in ("1'b0", "1'b1"):
                return frames, ("constant", net), parity
            driver = module.drivers.get(net)
            if driver is None:
                return frames, ("undriven", net), parity
            if driver[0] == "port":
                if len(frames) == 1:
                    return frames, driver, parity
                _, instance = frames[-1]
                frames = frames[:-1]
                net = instance.pins.get(driver[1])
                if net is None:
                    return frames, ("undriven", f"{instance.name}/{driver[1]}"), parity
                continue
            _, instance, pin = driver
            if PASS.match(instance.cell):
                net = instance.pins["A"]
                continue
            if INVERTER.match(instance.cell):
                parity ^= 1
                net = instance.pins["A"]
                continue
            if instance.cell in TIE:
                return frames, ("constant", TIE[instance.cell]), parity
            return frames, driver, parity
        raise ChainError(f"no source found within 64 cells behind net {net}")

    # The clock of a flop or latch is the port at the top of the level behind
    # buffers, inverters and clock gates, and it may arrive inverted.
    def clock(self, frames, net):
        parity = 0
        for _ in range(32):
            frames, driver, flips = self.source(frames, net)
            parity ^= flips
            if driver[0] == "port":
                return driver[1], parity
            if driver[0] == "instance" and CLOCK_GATE.match(driver[1].cell):
                net = driver[1].pins["CLK"]
                continue
            if driver[0] == "instance":
                return f"{driver[1].name} ({driver[1].cell})", parity
            return driver[1], parity
        raise ChainError(f"clock behind net {net} not found")

    # One chain, walked back from a scan output port to the scan input port
    # that feeds it. Elements come out in shift order.
    def chain(self, scan_out):
        frames = [(self.top, None)]
        net = self.top.net(scan_out)
        elements = []
        for _ in range(100000):
            frames, driver, parity = self.source(frames, net)
            if parity:
                raise ChainError(f"{scan_out}: the scan path inverts before {self.describe(frames, driver)}")
            if driver[0] == "port":
                elements.reverse()
                return driver[1], elements
            if driver[0] != "instance":
                raise ChainError(f"{scan_out}: chain ends on {driver[0]} {driver[1]}")
            _, instance, pin = driver
            path = [frame[1].name for frame in frames[1:]]
            if instance.cell in self.netlist.modules:
                child = self.netlist.modules[instance.cell]
                frames = frames + [(child, instance)]
                net = child.net(pin)
                continue
            if SCAN_FLOP.match(instance.cell) and pin in ("Q", "Q_N"):
                if pin == "Q_N":
                    raise ChainError(f"{scan_out}: chain taken from Q_N of {instance.name}")
                clock = self.clock(frames, instance.pins["CLK"])
                elements.append(Element("flop", self.top.name, path, instance, clock))
                net = instance.pins["SCD"]
                continue
            if LATCH.match(instance.cell) and pin == "Q":
                gate = "GATE_N" if "GATE_N" in instance.pins else "GATE"
                clock = self.clock(frames, instance.pins[gate])
                element = Element("latch", self.top.name, path, instance, clock)
                element.transparent_low = (gate == "GATE_N") != bool(clock[1])
                element.reset = self.reset_level(frames, instance)
                elements.append(element)
                net = instance.pins["D"]
                continue
            raise ChainError(f"{scan_out}: chain broken at {self.describe(frames, driver)}")
        raise ChainError(f"{scan_out}: no scan input found")

    def reset_level(self, frames, instance):
        if "RESET_B" not in instance.pins:
            return "1'b1"
        _, driver, parity = self.source(frames, instance.pins["RESET_B"])
        if driver[0] == "constant":
            value = int(driver[1][-1]) ^ parity
            return f"1'b{value}"
        return "driven"

    def scan_enable(self, element):
        frames = [(self.top, None)]
        module = self.top
        for name in element.path:
            instance = module.instances[name]
            module = self.netlist.modules[instance.cell]
            frames.append((module, instance))
        _, driver, parity = self.source(frames, element.instance.pins.get("SCE", "1'b0"))
        return driver[1] if driver[0] == "port" and not parity else None

    def describe(self, frames, driver):
        if driver[0] == "instance":
            path = [frame[1].name for frame in frames[1:]] + [driver[1].name]
            return f"{'.'.join(path)}/{driver[2]} ({driver[1].cell})"
        return f"{driver[0]} {driver[1]}"

    def scan_flops(self, module=None, path=()):
        module = module or self.top
        for instance in module.instances.values():
            if SCAN_FLOP.match(instance.cell):
                yield ".".join(path + (instance.name,))
            elif instance.cell in self.netlist.modules:
                yield from self.scan_flops(self.netlist.modules[instance.cell], path + (instance.name,))


def clock_name(clock):
    port, inverted = clock
    return f"{port} (falling)" if inverted else port


def index_of(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else -1


# Flop count of each chain by its scan_out index
def chain_lengths(level):
    lengths = {}
    for scan_out in (bit for bit in level.top.port_bits("output") if bit.startswith("scan_out[")):
        _, elements = level.chain(scan_out)
        lengths[index_of(scan_out)] = sum(1 for element in elements if element.kind == "flop")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist of the level, then those of its hardened partitions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--chains", type=int, required=True, help="number of chains the level must have")
    parser.add_argument("--spread", type=float, default=0.05, help="longest over shortest chain, less one")
    parser.add_argument("--synchronizer-first", action="append", default=[],
                        help="regular expression for the first stage of a synchronizer")
    parser.add_argument("--before", action="append", default=[],
                        help="netlists of an earlier layout of the level, whose chain lengths are listed beside these")
    parser.add_argument("--report", help="report file, besides standard output")
    arguments = parser.parse_args()

    lines = []
    problems = []

    def say(text=""):
        lines.append(text)

    try:
        directions = liberty_directions(arguments.liberty)
        netlist = Netlist(arguments.netlist, directions)
        level = Level(netlist, arguments.top)
    except (OSError, ValueError, ChainError) as error:
        print(f"scan report: cannot read the level: {error}")
        print("scan report: FAIL")
        return 2

    before = {}
    if arguments.before:
        try:
            before = chain_lengths(Level(Netlist(arguments.before, directions), arguments.top))
        except (OSError, ValueError, ChainError) as error:
            print(f"scan report: cannot trace the earlier layout: {error}")
            print("scan report: FAIL")
            return 2

    outputs = sorted((bit for bit in level.top.port_bits("output") if bit.startswith("scan_out[")), key=index_of)
    chains = []
    for scan_out in outputs:
        try:
            scan_in, elements = level.chain(scan_out)
            chains.append((scan_in, scan_out, elements))
        except ChainError as error:
            problems.append(str(error))

    say(f"Scan chains of {arguments.top}: {', '.join(arguments.netlist)}")
    say()

    # Chains
    say(f"{'chain':<6} {'scan_in':<13} {'flops':>6} {'in blocks':>10} {'own':>5} {'latches':>8}  last flop")
    lengths = []
    for scan_in, scan_out, elements in chains:
        flops = [element for element in elements if element.kind == "flop"]
        latches = [element for element in elements if element.kind == "latch"]
        inside = sum(1 for flop in flops if flop.path)
        lengths.append(len(flops))
        last = flops[-1].name if flops else "-"
        say(f"{index_of(scan_out):<6} {scan_in:<13} {len(flops):>6} {inside:>10} {len(flops) - inside:>5} "
            f"{len(latches):>8}  {last}")
    say()

    # Lockup latches and crossings
    say("Crossings (clock domain or partition boundary) and their lockup latches")
    say(f"{'chain':<6} {'crossing':<36} {'latch':<18} {'latch clock':<22} from -> to")
    latch_count = 0
    crossings = 0
    for scan_in, scan_out, elements in chains:
        previous = None
        between = []
        for element in elements:
            if element.kind == "latch":
                latch_count += 1
                between.append(element)
                if element.reset != "1'b1":
                    problems.append(f"{scan_out}: lockup latch {element.name} has its reset {element.reset}")
                continue
            if previous is not None:
                kinds = []
                if previous.clock != element.clock:
                    kinds.append(f"{clock_name(previous.clock)} -> {clock_name(element.clock)}")
                if previous.place != element.place:
                    kinds.append(f"{previous.place} -> {element.place}")
                crossing = ", ".join(kinds)
                crossings += bool(kinds) or bool(between)
                if kinds and not between:
                    problems.append(f"{scan_out}: no lockup latch at {crossing} "
                                    f"between {previous.name} and {element.name}")
                    say(f"{index_of(scan_out):<6} {crossing:<36} {'MISSING':<18} {'-':<22} "
                        f"{previous.name} -> {element.name}")
                for latch in between:
                    mode = "open low" if latch.transparent_low else "open high"
                    say(f"{index_of(scan_out):<6} {crossing or 'none':<36} {latch.name:<18} "
                        f"{clock_name(latch.clock) + ', ' + mode:<22} {previous.name} -> {element.name}")
                    if not kinds:
                        problems.append(f"{scan_out}: lockup latch {latch.name} where the chain crosses nothing")
                    elif latch.clock[0] != previous.clock[0] or latch.transparent_low == bool(previous.clock[1]):
                        problems.append(f"{scan_out}: lockup latch {latch.name} does not hold while "
                                        f"{clock_name(previous.clock)} launches")
            elif between:
                problems.append(f"{scan_out}: latch {between[0].name} ahead of the first flop")
            previous = element
            between = []
        if between:
            problems.append(f"{scan_out}: latch {between[0].name} behind the last flop")
    if not crossings:
        say("(none)")
    say()

    # Test-pin order
    say("Test-pin order")
    for scan_in, scan_out, elements in chains:
        steps = [scan_in]
        run = None
        for element in elements:
            key = (element.kind, element.place, clock_name(element.clock))
            if element.kind == "latch":
                steps.append(f"{element.name} ({clock_name(element.clock)})")
                run = None
            elif run and run[0] == key:
                run[1] += 1
                steps[-1] = f"{element.place}: {run[1]} flops on {clock_name(element.clock)}"
            else:
                run = [key, 1]
                steps.append(f"{element.place}: 1 flop on {clock_name(element.clock)}")
        steps.append(scan_out)
        say(" -> ".join(steps))
        if index_of(scan_in) != index_of(scan_out):
            problems.append(f"{scan_out} is fed from {scan_in}")
    say()

    # Lengths against the earlier layout
    if arguments.before:
        say(f"Chain lengths against {', '.join(arguments.before)}")
        say(f"{'chain':<6} {'before':>7} {'after':>7} {'change':>7}")
        after = {index_of(scan_out): sum(1 for element in elements if element.kind == "flop")
                 for _, scan_out, elements in chains}
        for index in sorted(set(before) | set(after)):
            old = before.get(index)
            new = after.get(index)
            change = f"{new - old:+d}" if old is not None and new is not None else "-"
            say(f"{index:<6} {'-' if old is None else old:>7} {'-' if new is None else new:>7} {change:>7}")
        for name, figures in (("before", list(before.values())), ("after", list(after.values()))):
            if figures:
                spread = (max(figures) - min(figures)) / min(figures) if min(figures) else float("inf")
                say(f"  {name + ':':<7} {sum(figures)} flops, {min(figures)} to {max(figures)} a chain, "
                    f"spread {100 * spread:.2f}%")
        say()

    # Figures
    say("Checks")
    if len(chains) != arguments.chains:
        problems.append(f"{len(chains)} chains traced, {arguments.chains} expected")
    say(f"  chains traced:   {len(chains)} of {arguments.chains}")
    if lengths:
        shortest = min(lengths)
        longest = max(lengths)
        spread = (longest - shortest) / shortest if shortest else float("inf")
        say(f"  chain lengths:   {shortest} to {longest} flops, spread {100 * spread:.2f}% "
            f"(limit {100 * arguments.spread:.0f}%)")
        if spread > arguments.spread:
            problems.append(f"chain lengths {shortest} to {longest} differ by {100 * spread:.1f}%, "
                            f"over {100 * arguments.spread:.0f}%")
    say(f"  lockup latches:  {latch_count}")

    chained = {element.name for _, _, elements in chains for element in elements if element.kind == "flop"}
    every = set(level.scan_flops())
    loose = sorted(every - chained)
    say(f"  scan flops:      {len(every)}, {len(loose)} on no chain")
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, first {loose[0]}")

    off_enable = []
    for _, _, elements in chains:
        for element in elements:
            if element.kind == "flop" and level.scan_enable(element) != "scan_en":
                off_enable.append(element.name)
    say(f"  scan enable:     {len(off_enable)} chain flops not on scan_en")
    if off_enable:
        problems.append(f"{len(off_enable)} chain flops have SCE off scan_en, first {off_enable[0]}")

    patterns = [re.compile(pattern) for pattern in arguments.synchronizer_first]
    for _, scan_out, elements in chains:
        flops = [element for element in elements if element.kind == "flop"]
        if flops and any(pattern.search(flops[-1].name) for pattern in patterns):
            problems.append(f"{scan_out} ends on the synchronizer stage {flops[-1].name}")
    say(f"  chain ends on a synchronizer's first stage: "
        f"{sum(1 for problem in problems if 'synchronizer stage' in problem)}")
    say()

    return finish(lines, problems, "scan report", arguments.report)


if __name__ == "__main__":
    sys.exit(main())
