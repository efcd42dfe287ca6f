#!/usr/bin/env python3
"""Stepping B0 layout check"""

import argparse
import re
import sys

FILL_MASTERS = re.compile(r"^(FILLER|DECAP)")
FLOP_MASTERS = re.compile(r"^(DFF|SDF)")
BUFFER_MASTERS = re.compile(r"^(BUF|HB|INV)")
MACRO_MASTERS = re.compile(r"^fakeregfile_")
CLOCK_CELL_MASTERS = re.compile(r"^(CKINV|ICG)")
DRIVER_PINS = ("Y", "GCLK", "QN", "Q")


class Report:
    def __init__(self):
        self.failures = 0

    def fail(self, group, message):
        self.failures += 1
        print(f"check_b0_layout: FAIL {group}: {message}")

    def note(self, message):
        print(f"check_b0_layout: {message}")


def unescape(name):
    return name.replace("\\", "")


class Def:
    """Components and nets of a DEF"""

    def __init__(self, path):
        self.units = 1000.0
        self.components = {}
        self.nets = {}
        self.clock_nets = set()
        with open(path) as handle:
            text = "".join(line for line in handle if not line.lstrip().startswith("#"))
        section = None
        for statement in text.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "END" and len(words) >= 2:
                section = None
                words = words[2:]
                if not words:
                    continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS", "VIAS", "REGIONS", "GROUPS"):
                    section = words[0]
                    words = words[2:]
                    if not words:
                        continue
                elif words[0] == "UNITS":
                    self.units = float(words[3])
                    continue
                else:
                    continue
            if words[0] != "-":
                continue
            if section == "COMPONENTS":
                self.parse_component(words)
            elif section == "NETS":
                self.parse_net(words)

    def parse_component(self, words):
        name, master = unescape(words[1]), words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        self.components[name] = (master, place)

    def parse_net(self, words):
        name = unescape(words[1])
        body = " ".join(words[2:])
        routed = body.find("+ ROUTED")
        head = body if routed < 0 else body[:routed]
        self.nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                           if inst != "PIN"]
        if re.search(r"\+\s*USE\s+CLOCK", body):
            self.clock_nets.add(name)

    def pin_nets(self):
        """{(instance, pin): net}"""
        pins = {}
        for net, connections in self.nets.items():
            for connection in connections:
                pins[connection] = net
        return pins

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if pin in DRIVER_PINS:
                return inst
        return None


def read_chains(path):
    """{flop: (chain, position)}"""
    positions = {}
    chain = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["chain"]:
                chain = int(fields[1])
            elif fields[:1] == ["flop"] and chain is not None:
                positions[unescape(fields[2])] = (chain, int(fields[1]))
    return positions


def compare(report, a0, b0):
    """Count the cells added, removed, resized and moved, fill apart"""
    counts = {"added": [], "removed": [], "resized": [], "moved": []}
    for name, (master, place) in b0.components.items():
        if FILL_MASTERS.match(master):
            continue
        if name not in a0.components:
            counts["added"].append(name)
            continue
        old_master, old_place = a0.components[name]
        if old_master != master:
            counts["resized"].append(name)
        if old_place != place:
            counts["moved"].append(name)
    for name, (master, place) in a0.components.items():
        if not FILL_MASTERS.match(master) and name not in b0.components:
            counts["removed"].append(name)
    for kind, names in counts.items():
        sample = ", ".join(sorted(names)[:5])
        report.note(f"cells {kind} {len(names)}" + (f" ({sample}{', ...' if len(names) > 5 else ''})" if names else ""))
    masters = [b0.components[name][0] for name in counts["added"]]
    flops = sum(1 for master in masters if FLOP_MASTERS.match(master))
    buffers = sum(1 for master in masters if BUFFER_MASTERS.match(master))
    report.note(f"cells added by kind: logic {len(masters) - flops - buffers}, flops {flops}, "
                f"buffers and inverters {buffers}")
    return counts


def check_clocks(report, a0, b0, added):
    """Each new flop hangs on a clock leaf of A0, and no clock cell is new"""
    pins = b0.pin_nets()
    a0_clock_drivers = {a0.driver(net) for net in a0.clock_nets} - {None}
    flops = sorted(name for name in added if FLOP_MASTERS.match(b0.components[name][0]))
    for flop in flops:
        net = pins.get((flop, "CLK"))
        if net is None:
            report.fail("clock", f"{flop} has no clock net")
            continue
        driver = b0.driver(net)
        if net not in b0.clock_nets or driver is None or driver not in a0_clock_drivers:
            report.fail("clock", f"{flop} is clocked by {net}, which no clock buffer of A0 drives")
            continue
        report.note(f"{flop} clocked by {net} from {driver}")
    for name in sorted(added):
        master = b0.components[name][0]
        drives_clock = any(pins.get((name, pin)) in b0.clock_nets for pin in ("Y", "GCLK"))
        if CLOCK_CELL_MASTERS.match(master) or drives_clock:
            report.fail("clock", f"{name} ({master}) is a new clock cell")
    return flops


def check_chains(report, flops, chains_path):
    positions = read_chains(chains_path)
    for flop in flops:
        if flop not in positions:
            report.fail("scan", f"{flop} is on no chain of {chains_path}")
        else:
            chain, position = positions[flop]
            report.note(f"{flop} on chain {chain} at position {position}")


def check_limits(report, a0, counts, args):
    cells = sum(1 for master, place in a0.components.values()
                if not FILL_MASTERS.match(master) and not MACRO_MASTERS.match(master))
    moved_limit = int(cells * args.max_moved_percent / 100)
    changed = len(counts["added"]) + len(counts["resized"])
    report.note(f"{changed} cells added or resized of {args.max_changed}, "
                f"{len(counts['moved'])} moved of {moved_limit} ({args.max_moved_percent}% of {cells})")
    if changed > args.max_changed:
        report.fail("limits", f"{changed} cells added or resized, more than {args.max_changed}")
    if len(counts["moved"]) > moved_limit:
        report.fail("limits", f"{len(counts['moved'])} cells moved, more than {moved_limit}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--a0", required=True, help="A0's final DEF")
    parser.add_argument("--b0", required=True, help="B0's final DEF")
    parser.add_argument("--chains", required=True, help="B0's chain file")
    parser.add_argument("--max-changed", type=int, default=250, help="cells added or resized")
    parser.add_argument("--max-moved-percent", type=float, default=2.0, help="share of A0's cells moved")
    args = parser.parse_args()

    report = Report()
    report.note(f"reading {args.a0} and {args.b0}")
    a0 = Def(args.a0)
    b0 = Def(args.b0)
    counts = compare(report, a0, b0)
    flops = check_clocks(report, a0, b0, counts["added"])
    if not flops:
        report.fail("scan", "no new flop in B0")
    check_chains(report, flops, args.chains)
    check_limits(report, a0, counts, args)
    if report.failures:
        print(f"check_b0_layout: {report.failures} failures")
        sys.exit(1)
    print("check_b0_layout: passed")


if __name__ == "__main__":
    main()
