#!/usr/bin/env python3
"""Layout picture from a DEF"""

import argparse
import glob
import os
import re
import sys

from check_floorplan import Def, macro_box, read_lef_sizes
from die_picture import HOLLOW, DiePicture

# Units by top-level instance name, in legend order
UNITS = (
    ("level one", r"u_level_one", 0x1f77b4),
    ("search", r"(gen_search\[[0-9]+\]\.)?u_search", 0x17becf),
    ("probe", r"u_probe", 0x2ca02c),
    ("banks", r"(gen_bank\[[0-9]+\]\.)?u_bank", 0x9467bd),
    ("filter", r"u_filter", 0xbcbd22),
    ("migration", r"u_migration", 0xe377c2),
    ("drain", r"u_drain", 0x8c564b),
    ("commit", r"u_commit", 0xd62728),
    ("register port", r"u_reg_port", 0xff9896),
)
OTHER = ("other", 0xc7c7c7)
PHYSICAL_MASTERS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DRIVER_PINS = ("Y", "GCLK")


class LayoutDef(Def):
    """A DEF with the use and the routed segments of each clock net"""

    def __init__(self, path):
        self.clock_nets = {}
        self.declared = {}
        super().__init__(path)

    def parse(self, text):
        for section, count in re.findall(r"^\s*(COMPONENTS|PINS|NETS)\s+([0-9]+)\s*;", text, re.MULTILINE):
            self.declared[section] = int(count)
        super().parse(text)

    def short_sections(self):
        """Sections holding fewer statements than their headers declare"""
        found = {"COMPONENTS": len(self.components), "PINS": len(self.pins), "NETS": len(self.nets)}
        return [f"{section} {found[section]} of {count}" for section, count in self.declared.items()
                if found[section] != count]

    def parse_nets(self, words):
        super().parse_nets(words)
        uses = [words[index + 1] for index, word in enumerate(words[:-1]) if word == "USE"]
        if "CLOCK" in uses:
            # Take the connections ahead of the first option, as route points look alike
            end = words.index("+") if "+" in words else len(words)
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:end]))
            self.clock_nets[words[1].replace("\\", "")] = {
                "connections": [(inst.replace("\\", ""), pin) for inst, pin in connections],
                "segments": route_segments(words, self.units)}


def route_segments(words, units):
    """Wire segments of a net's regular wiring, as (layer, x1, y1, x2, y2) in microns"""
    segments = []
    layer = None
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") and index + 1 < len(words):
            layer = words[index + 1]
            last = None
            index += 2
            continue
        if word == "RECT":
            index = words.index(")", index) + 1
            continue
        # A virtual point only moves the wire's end, with no metal to it
        virtual = word == "VIRTUAL"
        if virtual:
            index += 1
            word = words[index]
        if word == "(" and layer is not None:
            end = words.index(")", index)
            values = words[index + 1:end]
            x = last[0] if values[0] == "*" else float(values[0]) / units
            y = last[1] if values[1] == "*" else float(values[1]) / units
            if last is not None and (x, y) != last and not virtual:
                segments.append((layer, last[0], last[1], x, y))
            last = (x, y)
            index = end + 1
            continue
        if word == "+" and layer is not None:
            layer = None
        index += 1
    return segments


def complete(path):
    """True if the DEF ends with END DESIGN"""
    with open(path, "rb") as handle:
        handle.seek(max(0, os.path.getsize(path) - 256))
        tail = handle.read().decode("ascii", "replace").split()
    return tail[-2:] == ["END", "DESIGN"]


def unit_of(name, patterns):
    for label, pattern in patterns:
        if pattern.match(name):
            return label
    return OTHER[0]


def centre(component, sizes):
    width, height = sizes[component["master"]]
    return component["x"] + width / 2, component["y"] + height / 2


def draw(layout, fences, sizes, path, width):
    picture = DiePicture()
    for label, _, colour in UNITS:
        picture.add_layer(label, colour)
    picture.add_layer(OTHER[0], OTHER[1])
    picture.add_layer("macros", 0x4d4d4d)
    picture.add_layer("regions", 0xff7f0e)
    picture.add_layer("clock tree", 0x000000, HOLLOW, 1)
    picture.add_layer("clock buffers", 0x000000)
    picture.add_layer("pins", 0x000000)
    picture.add_layer("die", 0x000000)
    picture.add_layer("legend", 0x000000)

    # Place the cells by unit
    patterns = [(label, re.compile(rf"^{pattern}[./]")) for label, pattern, _ in UNITS]
    counts = {label: 0 for label, _, _ in UNITS}
    counts[OTHER[0]] = 0
    macros = 0
    for name, component in layout.components.items():
        master = component["master"]
        if PHYSICAL_MASTERS.match(master):
            continue
        if master.startswith("fakeregfile_"):
            picture.box("macros", *macro_box(component, sizes))
            macros += 1
            continue
        label = unit_of(name, patterns)
        counts[label] += 1
        cell_width, cell_height = sizes[master]
        picture.box(label, component["x"], component["y"], component["x"] + cell_width, component["y"] + cell_height)
    print("layout_picture: cells by unit: " + ", ".join(f"{label} {count}" for label, count in counts.items()))
    empty = [label for label, _, _ in UNITS if counts[label] == 0]

    # Outline the pin channels and regions
    for boxes in fences.regions.values():
        for region in boxes:
            picture.outline("regions", *region, 0.35)
    channels = sum(1 for name in fences.regions if name.startswith("pin_channel_"))
    print(f"layout_picture: {macros} macros, {channels} pin channels and "
          f"{len(fences.regions) - channels} other regions from {fences.path}")

    # Find the clock buffers and gates as the drivers of clock nets
    buffers = set()
    for net in layout.clock_nets.values():
        buffers.update(inst for inst, pin in net["connections"] if pin in DRIVER_PINS and inst in layout.components)

    # Draw the routes, or else the flight lines, of the nets that drive clock
    # buffers and gates. Nets that drive only flops and macros are left out, as
    # their wires would cover the units.
    routed = 0
    lines = 0
    for net in layout.clock_nets.values():
        driver = None
        sinks = []
        tree = False
        for inst, pin in net["connections"]:
            if inst == "PIN":
                port = layout.pins.get(pin)
                if port and port["x"] is not None:
                    driver = (port["x"], port["y"])
            elif inst in layout.components:
                location = centre(layout.components[inst], sizes)
                if pin in DRIVER_PINS:
                    driver = location
                else:
                    sinks.append(location)
                    tree = tree or inst in buffers
        if not tree:
            continue
        if net["segments"]:
            routed += 1
            for _, x1, y1, x2, y2 in net["segments"]:
                picture.line("clock tree", x1, y1, x2, y2)
        elif driver is not None:
            for x, y in sinks:
                picture.line("clock tree", driver[0], driver[1], x, y)
                lines += 1
    for inst in buffers:
        x, y = centre(layout.components[inst], sizes)
        cell_width, _ = sizes[layout.components[inst]["master"]]
        half = max(cell_width / 2, 0.4)
        picture.box("clock buffers", x - half, y - 0.4, x + half, y + 0.4)
    if layout.clock_nets:
        print(f"layout_picture: {len(layout.clock_nets)} clock nets, {len(buffers)} clock buffers and gates, "
              f"{routed} tree nets drawn by their routes, {lines} flight lines")
    else:
        print(f"layout_picture: no net is marked USE CLOCK in {layout.path}, no clock tree drawn")

    # Mark the I/O pins on their edges
    die_x1, die_y1, die_x2, die_y2 = layout.die
    pins = 0
    for pin in layout.pins.values():
        if pin["x"] is None or pin["special"]:
            continue
        pins += 1
        x, y = pin["x"], pin["y"]
        if min(x - die_x1, die_x2 - x) < min(y - die_y1, die_y2 - y):
            picture.box("pins", x - 0.6, y - 0.15, x + 0.6, y + 0.15)
        else:
            picture.box("pins", x - 0.15, y - 0.6, x + 0.15, y + 0.6)
    picture.outline("die", *layout.die, 0.3)
    print(f"layout_picture: {pins} signal pins")

    # Add the legend under the die
    entries = [(label, "box") for label, _, _ in UNITS] + [(OTHER[0], "box")]
    entries += [("macros", "box"), ("regions", "outline"), ("pins", "box")]
    if layout.clock_nets:
        entries += [("clock buffers", "box"), ("clock tree", "line")]
    texts = {"macros": "register files", "regions": "pin channels, regions",
             "clock buffers": "clock buffers, gates",
             "clock tree": "clock tree " + ("flight lines" if not routed else "routes" if not lines
                                           else "routes, flight lines"), "pins": "I/O pins"}
    x, y = die_x1, die_y1 - 5.0
    for layer, shape in entries:
        text = texts.get(layer, layer)
        text_width = picture.text_width(text, 2.0)
        if x + 3.2 + text_width > die_x2:
            x, y = die_x1, y - 3.6
        if shape == "box":
            picture.box(layer, x, y, x + 2.4, y + 2.4)
        elif shape == "outline":
            picture.outline(layer, x + 0.2, y + 0.2, x + 2.2, y + 2.2, 0.35)
        else:
            picture.line(layer, x, y + 1.2, x + 2.4, y + 1.2)
        picture.text("legend", x + 3.2, y + 0.2, text, 2.0)
        x += 3.2 + text_width + 4.0

    # Frame the die and the legend
    box = picture.bbox().enlarged(2.0, 2.0)
    height = max(1, round(width * box.height() / box.width()))
    picture.save(path, width, height, box)
    return empty


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed or final DEF to draw")
    parser.add_argument("--floorplan", help="floorplan DEF with the regions, if the drawn DEF has none")
    parser.add_argument("--lef", nargs="*", help="LEF files (default: the kit's)")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    args = parser.parse_args()

    # Remove the last picture, so that a failed run leaves none behind
    if os.path.isfile(args.out):
        os.remove(args.out)

    # Read the LEF sizes and the DEFs
    lefs = args.lef or glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                              "platforms", "asap7", "lef", "*.lef"))
    paths = lefs + [args.layout] + ([args.floorplan] if args.floorplan else [])
    for path in paths:
        if not os.path.isfile(path) or not os.access(path, os.R_OK):
            print(f"layout_picture: FAIL {path} not found or not readable")
            return 1
    try:
        sizes, _ = read_lef_sizes(lefs)
        for path in paths[len(lefs):]:
            if not complete(path):
                print(f"layout_picture: FAIL {path} does not end with END DESIGN, truncated")
                return 1
        layout = LayoutDef(args.layout)
        floorplan = LayoutDef(args.floorplan) if args.floorplan else None
    except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        print(f"layout_picture: FAIL cannot read the inputs: {error}")
        return 1
    for design in (layout, floorplan):
        if design and design.short_sections():
            print(f"layout_picture: FAIL {design.path} is damaged: {', '.join(design.short_sections())} read")
            return 1
    print(f"layout_picture: read {args.layout}, {len(layout.components)} components, "
          f"{len(layout.nets)} nets, {len(sizes)} LEF masters")

    # Check that there is a placed design to draw
    if layout.die is None or len(layout.die) != 4:
        print(f"layout_picture: FAIL {args.layout} has no DIEAREA")
        return 1
    unplaced = [name for name, component in layout.components.items() if component["x"] is None]
    if not layout.components or unplaced:
        print(f"layout_picture: FAIL {args.layout} has {len(unplaced)} unplaced of "
              f"{len(layout.components)} components")
        return 1
    unknown = sorted({component["master"] for component in layout.components.values()} - set(sizes))
    if unknown:
        print(f"layout_picture: FAIL no LEF size for {len(unknown)} masters, first {unknown[0]}")
        return 1
    fences = layout if layout.regions or floorplan is None else floorplan
    if not fences.regions:
        print(f"layout_picture: FAIL no regions in {args.layout}" +
              (f" or {args.floorplan}" if args.floorplan else ", and no floorplan DEF given"))
        return 1

    empty = draw(layout, fences, sizes, args.out, args.width)
    if not os.path.isfile(args.out) or os.path.getsize(args.out) == 0:
        print(f"layout_picture: FAIL no picture written to {args.out}")
        return 1
    print(f"layout_picture: written {args.out}, {os.path.getsize(args.out) // 1024} kB")
    if empty:
        print(f"layout_picture: FAIL no cells found for {', '.join(empty)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
