#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import glob
import os
import re
import sys

GROUPS = ("settings", "utilization", "macros", "pins", "regions", "scan")
PROBE_GAP_UM = 6.0
ROUTING_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
NORTH_PORTS = re.compile(r"^(reg_.*|scan_.*|clk|rst_n)$")
EAST_PORTS = re.compile(r"^rob_")
FLOP_MASTERS = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
SCAN_MASTERS = re.compile(r"^SDF[HL]x[0-9]_ASAP7_75t_")
BUFFER_MASTERS = re.compile(r"^(BUF|HB)[0-9a-z]*_ASAP7_75t_")
INVERTER_MASTERS = re.compile(r"^INVx[0-9a-z]*_ASAP7_75t_")
ORIENTATION = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
               "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class Report:
    def __init__(self):
        self.failures = 0

    def fail(self, group, message):
        self.failures += 1
        print(f"check_floorplan: FAIL {group}: {message}")

    def note(self, group, message):
        print(f"check_floorplan: {group}: {message}")


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes, classes


class Def:
    """Parts of a DEF that the floorplan checks read"""

    def __init__(self, path):
        self.path = path
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.regions = {}
        self.groups = {}
        with open(path) as handle:
            text = "".join(line for line in handle if not line.lstrip().startswith("#"))
        self.parse(text)

    def parse(self, text):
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
                if words[0] in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS", "BLOCKAGES"):
                    section = words[0]
                    words = words[2:]
                    if not words:
                        continue
                elif words[0] == "UNITS":
                    self.units = float(words[3])
                    continue
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.match(r"^-?[0-9.]+$", word)]
                    self.die = [value / self.units for value in numbers[:4]]
                    continue
                elif words[0] == "ROW":
                    self.rows.append(words)
                    continue
                else:
                    continue
            if words[0] != "-":
                continue
            handler = getattr(self, "parse_" + section.lower(), None)
            if handler:
                handler(words)

    def parse_components(self, words):
        name, master = unescape(words[1]), words[2]
        component = {"master": master, "status": None, "x": None, "y": None, "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["status"] = word
                component["x"] = float(words[index + 2]) / self.units
                component["y"] = float(words[index + 3]) / self.units
                component["orient"] = words[index + 5]
            elif word == "UNPLACED":
                component["status"] = word
            elif word == "HALO":
                component["halo"] = [float(value) / self.units for value in words[index + 1:index + 5]]
        self.components[name] = component

    def parse_pins(self, words):
        pin = {"layer": None, "x": None, "y": None, "special": "SPECIAL" in words}
        for index, word in enumerate(words):
            if word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["x"] = float(words[index + 2]) / self.units
                pin["y"] = float(words[index + 3]) / self.units
        self.pins[unescape(words[1])] = pin

    def parse_nets(self, words):
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:]))
        self.nets[unescape(words[1])] = [(unescape(inst), pin) for inst, pin in connections]

    def parse_regions(self, words):
        numbers = [float(word) / self.units for word in words[2:] if re.match(r"^-?[0-9]+$", word)]
        boxes = [numbers[index:index + 4] for index in range(0, len(numbers) - 3, 4)]
        self.regions[words[1]] = boxes

    def parse_groups(self, words):
        members = []
        region = None
        for index, word in enumerate(words[2:], start=2):
            if word == "+":
                if words[index + 1] == "REGION":
                    region = words[index + 2]
                break
            members.append(unescape(word))
        self.groups[words[1]] = {"region": region, "members": members}

    def core(self):
        """Core box as the extent of the rows"""
        boxes = []
        for words in self.rows:
            x, y = float(words[3]) / self.units, float(words[4]) / self.units
            count_x, step_x = int(words[7]), float(words[11]) / self.units
            boxes.append((x, y, x + count_x * step_x))
        if not boxes:
            return None
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[1] for box in boxes) + 0.27)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def check_settings(report, settings_path):
    settings = read_settings(settings_path)
    keys = ("min_routing_layer", "max_routing_layer", "min_clock_routing_layer",
            "pin_layer_horizontal", "pin_layer_vertical")
    for key in keys:
        if key not in settings:
            report.fail("settings", f"{key} is not set in {settings_path}")
        elif settings[key] not in ROUTING_LAYERS:
            report.fail("settings", f"{key} is {settings[key]}, outside M2 to M7")
    if settings.get("min_routing_layer") != "M2":
        report.fail("settings", f"signal routing starts at {settings.get('min_routing_layer')}, not M2")
    if settings.get("max_routing_layer") != "M7":
        report.fail("settings", f"signal routing ends at {settings.get('max_routing_layer')}, not M7")
    report.note("settings", f"{len(keys)} layer settings read from {settings_path}")


def check_utilization(report, layout, sizes, classes):
    core = layout.core()
    if core is None:
        report.fail("utilization", f"{layout.path} has no rows")
        return
    width, height = core[2] - core[0], core[3] - core[1]
    area = 0.0
    for name, component in layout.components.items():
        master = component["master"]
        if master not in sizes:
            report.fail("utilization", f"no LEF size for {master}")
            return
        if classes.get(master, "").startswith("CORE WELLTAP"):
            continue
        area += sizes[master][0] * sizes[master][1]
    utilization = 100.0 * area / (width * height)
    report.note("utilization", f"core {width:.2f} x {height:.2f} um, utilization {utilization:.1f}%")
    if abs(utilization - 50.0) > 2.0:
        report.fail("utilization", f"utilization {utilization:.1f}% is not within 2 points of 50%")
    if abs(width / height - 2.0) > 0.02:
        report.fail("utilization", f"aspect ratio {width / height:.3f} is not 2:1")


def macro_box(component, sizes):
    width, height = sizes[component["master"]]
    if ORIENTATION.get(component["orient"], "") in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_macros(report, layout, sizes, channels_expected):
    core = layout.core() or layout.die
    middle_x = (core[0] + core[2]) / 2
    middle_y = (core[1] + core[3]) / 2
    macros = {name: component for name, component in layout.components.items()
              if component["master"].startswith("fakeregfile_")}
    banks = {"0": 0, "1": 0}
    order = 0
    channels = [boxes[0] for name, boxes in layout.regions.items() if name.startswith("pin_channel_")]
    for name, component in sorted(macros.items()):
        if component["status"] not in ("PLACED", "FIXED"):
            report.fail("macros", f"{name} is not placed")
            continue
        orientation = ORIENTATION.get(component["orient"], component["orient"])
        if orientation not in ("R0", "MY"):
            report.fail("macros", f"{name} has orientation {orientation}, only R0 and MY are allowed")
        if not component["halo"] or min(component["halo"]) <= 0:
            report.fail("macros", f"{name} has no halo")
        x1, y1, x2, y2 = macro_box(component, sizes)
        centre_x = (x1 + x2) / 2
        if component["master"] == "fakeregfile_64x64":
            order += 1
            if abs(centre_x - middle_x) > 0.1 * (core[2] - core[0]) or core[3] - y2 > 1.0:
                report.fail("macros", f"drain order macro {name} is not at the north centre")
            continue
        match = re.search(r"bank[^0-9/]{0,3}([01])", name)
        if not match:
            report.fail("macros", f"{name} names no bank")
            continue
        bank = match.group(1)
        banks[bank] += 1
        if bank == "0" and (orientation != "MY" or centre_x > core[0] + 0.4 * (core[2] - core[0])):
            report.fail("macros", f"{name} of bank 0 is not in the north-west facing east")
        if bank == "1" and (orientation != "R0" or centre_x < core[2] - 0.4 * (core[2] - core[0])):
            report.fail("macros", f"{name} of bank 1 is not in the north-east facing west")
        if y2 < middle_y:
            report.fail("macros", f"{name} lies in the south half")
        pin_edge = x2 if orientation == "MY" else x1
        facing = [box for box in channels
                  if abs((box[0] if orientation == "MY" else box[2]) - pin_edge) < 0.01
                  and box[1] <= y1 + 0.01 and box[3] >= y2 - 0.01]
        if channels_expected and not facing:
            report.fail("macros", f"{name} has no kept-out channel in front of its pins")
    if banks != {"0": 9, "1": 9} or order != 1:
        report.fail("macros", f"found {banks['0']} + {banks['1']} bank macros and {order} order macro, "
                    "expected 9 + 9 and 1")
    report.note("macros", f"{len(macros)} macros, {len(channels)} pin channels")


def check_pins(report, layout, south_path):
    with open(south_path) as handle:
        south = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    die = layout.die
    signal_pins = {name: pin for name, pin in layout.pins.items() if not pin["special"]}
    for name, pin in signal_pins.items():
        if pin["x"] is None:
            report.fail("pins", f"{name} is not placed")
            continue
        if pin["layer"] not in ROUTING_LAYERS:
            report.fail("pins", f"{name} is on {pin['layer']}, outside M2 to M7")
        if name in south:
            edge_ok = abs(pin["y"] - die[1]) < 0.5
            edge = "south"
        elif EAST_PORTS.match(name):
            edge_ok = abs(pin["x"] - die[2]) < 0.5
            edge = "east"
        elif NORTH_PORTS.match(name):
            edge_ok = abs(pin["y"] - die[3]) < 0.5
            edge = "north"
        else:
            report.fail("pins", f"{name} belongs to no edge")
            continue
        if not edge_ok:
            report.fail("pins", f"{name} is not on the {edge} edge")
    missing = [name for name in south if name not in signal_pins]
    if missing:
        report.fail("pins", f"{len(missing)} south pins missing, first {missing[0]}")
    placed = [signal_pins[name]["x"] for name in south if name in signal_pins and signal_pins[name]["x"] is not None]
    for index in range(1, len(placed)):
        if placed[index] <= placed[index - 1]:
            report.fail("pins", f"south pin {south[index]} is not east of {south[index - 1]}")
            break
    report.note("pins", f"{len(signal_pins)} signal pins, {len(south)} in the south order")


def check_probe_regions(report, layout, sizes):
    """Each bank's compare region must sit beside the pin edges of that bank's macros."""
    for bank in ("0", "1"):
        boxes = layout.regions.get(f"probe_{bank}")
        group = layout.groups.get(f"probe_{bank}")
        if not boxes or not group or not group["members"]:
            report.fail("regions", f"region probe_{bank} is missing or has no cells")
            continue
        macros = [macro_box(component, sizes) for name, component in layout.components.items()
                  if component["master"] == "fakeregfile_32x46"
                  and re.search(rf"bank[^0-9/]{{0,3}}{bank}[^0-9]", name)]
        if not macros:
            report.fail("regions", f"no macros of bank {bank}")
            continue
        x1, y1, x2, y2 = boxes[0]
        if bank == "0":
            gap = x1 - max(box[2] for box in macros)
        else:
            gap = min(box[0] for box in macros) - x2
        if gap < 0 or gap > PROBE_GAP_UM:
            report.fail("regions", f"probe_{bank} is {gap:.1f} um from its bank's macros, "
                        f"allowed 0 to {PROBE_GAP_UM} um")
        report.note("regions", f"probe_{bank}: {len(group['members'])} cells, {gap:.1f} um from the macros")


def check_regions(report, layout):
    for name in ("level_one", "port_registers"):
        if name not in layout.regions or not layout.regions[name]:
            report.fail("regions", f"region {name} is missing")
            continue
        group = layout.groups.get(name)
        if not group or not group["members"]:
            report.fail("regions", f"region {name} has no cells")
            continue
        report.note("regions", f"{name}: {len(group['members'])} cells")
    core = layout.core()
    if "level_one" in layout.regions and core:
        x1, y1, x2, y2 = layout.regions["level_one"][0]
        middle = (core[0] + core[2]) / 2
        if abs((x1 + x2) / 2 - middle) > 1.0 or y2 > (core[1] + core[3]) / 2 + 0.3:
            report.fail("regions", "level_one is not in the middle of the south half")
    taps = sum(1 for component in layout.components.values() if component["master"].startswith("TAPCELL"))
    if taps == 0:
        report.fail("regions", "no tap cells")
    report.note("regions", f"{taps} tap cells")


def check_scan(report, layout):
    pin_net = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net

    def reaches_scan_enable(net, depth=0):
        connections = layout.nets.get(net, [])
        if ("PIN", "scan_en") in connections:
            return True, 0
        if depth > 32:
            return False, 0
        for inst, pin in connections:
            master = layout.components.get(inst, {}).get("master", "")
            if pin == "Y" and (BUFFER_MASTERS.match(master) or INVERTER_MASTERS.match(master)):
                found, inversions = reaches_scan_enable(pin_net.get((inst, "A")), depth + 1)
                return found, inversions + (1 if INVERTER_MASTERS.match(master) else 0)
        return False, 0

    flops = 0
    cache = {}
    for name, component in layout.components.items():
        master = component["master"]
        if not FLOP_MASTERS.match(master):
            continue
        flops += 1
        if not SCAN_MASTERS.match(master):
            report.fail("scan", f"{name} ({master}) is not a scan flop")
            continue
        net = pin_net.get((name, "SE"))
        if net is None:
            report.fail("scan", f"{name} has SE unconnected")
            continue
        if net not in cache:
            cache[net] = reaches_scan_enable(net)
        found, inversions = cache[net]
        if not found or inversions % 2:
            report.fail("scan", f"{name} has SE on {net}, not driven by scan_en")
        if (name, "SI") not in pin_net:
            report.fail("scan", f"{name} has SI unconnected")
    if flops == 0:
        report.fail("scan", f"{layout.path} has no flops")
    report.note("scan", f"{flops} flops")


def draw_picture(layout, sizes, path, floorplan=None):
    from die_picture import DiePicture

    picture = DiePicture()
    colours = {"die": 0x000000, "cells": 0x9a9a9a, "level_one": 0x1f77b4, "ports": 0x2ca02c,
               "macros": 0xd62728, "regions": 0xff7f0e, "pins": 0x000000}
    for name, colour in colours.items():
        picture.add_layer(name, colour)

    picture.outline("die", *layout.die, 0.3)
    fences = layout if layout.regions or floorplan is None else floorplan
    level_one = set(fences.groups.get("level_one", {}).get("members", []))
    ports = set(fences.groups.get("port_registers", {}).get("members", []))
    for name, component in layout.components.items():
        if component["x"] is None or component["master"] not in sizes:
            continue
        if component["master"].startswith("fakeregfile_"):
            picture.box("macros", *macro_box(component, sizes))
            continue
        width, height = sizes[component["master"]]
        layer = "level_one" if name in level_one else "ports" if name in ports else "cells"
        picture.box(layer, component["x"], component["y"], component["x"] + width, component["y"] + height)
    for boxes in fences.regions.values():
        for region in boxes:
            picture.outline("regions", *region, 0.3)
    for pin in layout.pins.values():
        if pin["x"] is not None and not pin["special"]:
            picture.box("pins", pin["x"] - 0.1, pin["y"] - 0.4, pin["x"] + 0.1, pin["y"] + 0.4)

    picture.save(path, 1600, 900)
    print(f"check_floorplan: picture written to {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", help="DEF written by the floorplan stage")
    parser.add_argument("--placed", help="DEF written by a placement stage")
    parser.add_argument("--settings", default="flow/setup.tcl", help="flow settings")
    parser.add_argument("--south-pins", default="flow/south_pins.txt")
    parser.add_argument("--lef", nargs="*", help="LEF files (default: the kit's)")
    parser.add_argument("--only", nargs="*", choices=GROUPS, help="run these groups of checks")
    parser.add_argument("--picture", help="draw the placed design into this PNG")
    args = parser.parse_args()

    groups = args.only or list(GROUPS)
    lefs = args.lef or glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                              "platforms", "asap7", "lef", "*.lef"))
    sizes, classes = read_lef_sizes(lefs)
    report = Report()

    needs_floorplan = {"utilization", "macros", "pins", "regions"} & set(groups)
    if needs_floorplan and not args.floorplan:
        report.fail("input", "no floorplan DEF given")
    if "scan" in groups and not args.placed:
        report.fail("input", "no placed DEF given")

    floorplan = Def(args.floorplan) if args.floorplan and (needs_floorplan or args.picture) else None
    placed = Def(args.placed) if args.placed and ("scan" in groups or args.picture) else None

    if "settings" in groups:
        check_settings(report, args.settings)
    if floorplan and "utilization" in groups:
        check_utilization(report, floorplan, sizes, classes)
    if floorplan and "macros" in groups:
        check_macros(report, floorplan, sizes, True)
        if placed:
            check_macros(report, placed, sizes, False)
    if floorplan and "pins" in groups:
        check_pins(report, floorplan, args.south_pins)
    if floorplan and "regions" in groups:
        check_regions(report, floorplan)
        check_probe_regions(report, floorplan, sizes)
    if placed and "scan" in groups:
        check_scan(report, placed)
    if args.picture and placed:
        draw_picture(placed, sizes, args.picture, floorplan)

    if report.failures:
        print(f"check_floorplan: {report.failures} failures")
        sys.exit(1)
    print(f"check_floorplan: passed ({', '.join(groups)})")


if __name__ == "__main__":
    main()
