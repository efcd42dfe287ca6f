#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import itertools
import re
import sys

SUPPLY_PINS = ("VDD", "VSS")
SUPPLY_TYPES = {"VDD": "primary_power", "VSS": "primary_ground"}
CORNER_ORDER = ("ss", "tt", "ff")
SCALING_SHARE = 0.8
TOKEN = re.compile(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+')


class Report:
    def __init__(self):
        self.failures = 0

    def fail(self, message):
        self.failures += 1
        print(f"check: FAIL {message}")

    def note(self, message):
        print(f"check: {message}")


class Model:
    def __init__(self):
        self.latency = {}
        self.clock_to_output = {}
        self.setup = {}
        self.hold = {}


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.repeated = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0
    root = Group("root", [])
    stack = [root]

    # Read groups, complex attributes (name (args);) and simple ones (name : value;)
    # The simple attribute's semicolon is optional, as the model writer leaves out some.
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if tokens[position + 1] == ":":
            stack[-1].attributes[token] = tokens[position + 2].strip('"')
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        if tokens[position + 1] != "(":
            raise ValueError(f"{path}: unexpected '{token}' near token {position}")
        end = tokens.index(")", position)
        args = [word.strip('"') for word in tokens[position + 2:end] if word != ","]
        position = end + 1
        if position < len(tokens) and tokens[position] == "{":
            group = Group(token, args)
            stack[-1].groups.append(group)
            stack.append(group)
            position += 1
        else:
            stack[-1].attributes.setdefault(token, args)
            stack[-1].repeated.setdefault(token, []).append(args)
            if position < len(tokens) and tokens[position] == ";":
                position += 1
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


def liberty_pins(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for pin in group.find("pin"):
                pins[pin.args[0]] = pin
    return pins


def first(names):
    return ", ".join(names[:5])


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def table_at(table, load):
    values = numbers(table.attributes["values"][0])
    if "index_1" not in table.attributes:
        return values[0]
    index = numbers(table.attributes["index_1"][0])
    if load <= index[0]:
        low = 0
    elif load >= index[-1]:
        low = len(index) - 2
    else:
        low = max(i for i in range(len(index) - 1) if index[i] <= load)
    fraction = (load - index[low]) / (index[low + 1] - index[low])
    return values[low] + fraction * (values[low + 1] - values[low])


def arcs(pin, timing_type):
    return [arc for arc in pin.find("timing") if arc.attributes.get("timing_type") == timing_type]


def read_verilog_ports(path, module):
    ports = {}
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"^\s*module\s+{module}\b", line) is not None
                continue
            if line.strip().startswith("endmodule"):
                break
            match = declaration.match(line)
            if not match:
                continue
            direction, high, low, names = match.groups()
            for name in (word.strip().lstrip("\\") for word in names.split(",")):
                if high is None:
                    ports[name] = direction
                    continue
                step = 1 if int(low) >= int(high) else -1
                for bit in range(int(high), int(low) + step, step):
                    ports[f"{name}[{bit}]"] = direction
    if not inside:
        raise ValueError(f"{path}: no module {module}")
    return ports


def read_def(path):
    pins = {}
    die = None
    units = None
    with open(path) as handle:
        in_pins = False
        statement = ""
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                corners = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                die = (corners[2] - corners[0], corners[3] - corners[1])
            elif words[0] == "PINS":
                in_pins = True
            elif in_pins and words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    fields = statement.split()
                    use = fields[fields.index("USE") + 1] if "USE" in fields else "SIGNAL"
                    direction = fields[fields.index("DIRECTION") + 1] if "DIRECTION" in fields else ""
                    pins[fields[1].replace("\\", "")] = (use, direction)
                    statement = ""
    if die is None or units is None:
        raise ValueError(f"{path}: no DIEAREA or UNITS")
    return pins, (die[0] / units, die[1] / units)


def read_lef(path, macro):
    pins = {}
    size = None
    with open(path) as handle:
        inside = False
        pin = None
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif not inside:
                continue
            elif words[:2] == ["END", macro]:
                break
            elif words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1].replace("\\", "")
                pins[pin] = {"use": "SIGNAL", "direction": "", "shapes": 0}
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin and words[0] in ("RECT", "POLYGON"):
                pins[pin]["shapes"] += 1
    if size is None:
        raise ValueError(f"{path}: no MACRO {macro} with a SIZE")
    return pins, size


def check_ports(report, verilog_ports, def_pins):
    signal_pins = {name: use for name, (use, _) in def_pins.items() if use not in ("POWER", "GROUND")}
    only_verilog = sorted(set(verilog_ports) - set(signal_pins))
    only_def = sorted(set(signal_pins) - set(verilog_ports))
    if only_verilog:
        report.fail(f"ports: {len(only_verilog)} netlist ports have no DEF pin, first {first(only_verilog)}")
    if only_def:
        report.fail(f"ports: {len(only_def)} DEF signal pins are not netlist ports, first {first(only_def)}")
    report.note(f"ports: {len(verilog_ports)} signal ports in the netlist, {len(signal_pins)} in the DEF")


def check_lef(report, ports, lef_pins, lef_size, die):
    missing = sorted(name for name in ports if name not in lef_pins)
    if missing:
        report.fail(f"lef: pins missing for {len(missing)} of {len(ports)} ports, first {first(missing)}")
    extra = sorted(name for name in lef_pins if name not in ports and name not in SUPPLY_PINS)
    if extra:
        report.fail(f"lef: {len(extra)} pins are not ports, first {first(extra)}")
    wrong = sorted(name for name in ports if name in lef_pins
                   and lef_pins[name]["direction"].lower() != ports[name])
    if wrong:
        report.fail(f"lef: {len(wrong)} pins with a direction other than the netlist's, first {first(wrong)}")
    empty = sorted(name for name, pin in lef_pins.items() if pin["shapes"] == 0)
    if empty:
        report.fail(f"lef: {len(empty)} pins without a shape, first {first(empty)}")

    # Check the supply pins and their use
    for name, use in zip(SUPPLY_PINS, ("POWER", "GROUND")):
        if name not in lef_pins:
            report.fail(f"lef: no {name} pin")
        elif lef_pins[name]["use"] != use:
            report.fail(f"lef: {name} has USE {lef_pins[name]['use']}, not {use}")
        else:
            report.note(f"lef: {name} pin with {lef_pins[name]['shapes']} shapes")

    # Compare the outline with the die to the nanometre
    if abs(lef_size[0] - die[0]) > 0.001 or abs(lef_size[1] - die[1]) > 0.001:
        report.fail(f"lef: SIZE {lef_size[0]:.3f} x {lef_size[1]:.3f} um, die {die[0]:.3f} x {die[1]:.3f} um")
    else:
        report.note(f"lef: SIZE {lef_size[0]:.2f} x {lef_size[1]:.2f} um, as the die")
    report.note(f"lef: {len(lef_pins)} pins")


def check_supplies(report, corner, library, cell, pins, ports):
    voltages = {}
    for args in library.repeated.get("voltage_map", []):
        if len(args) == 2:
            voltages[args[0]] = float(args[1])
    if "nom_voltage" not in library.attributes:
        report.fail(f"{corner}: no nom_voltage")
    nominal = float(library.attributes.get("nom_voltage", 0))
    expected = {"VDD": nominal, "VSS": 0.0}
    pg_pins = {group.args[0]: group for group in cell.find("pg_pin")}

    # Check each supply's pg_pin and voltage map
    for name, pg_type in SUPPLY_TYPES.items():
        if name in pins:
            report.fail(f"{corner}: {name} is a plain {pins[name].attributes.get('direction', '')} pin, not a pg_pin")
            continue
        if name not in pg_pins:
            report.fail(f"{corner}: no pg_pin {name}")
            continue
        attributes = pg_pins[name].attributes
        if attributes.get("pg_type") != pg_type:
            report.fail(f"{corner}: pg_pin {name} has pg_type {attributes.get('pg_type')}, not {pg_type}")
        voltage_name = attributes.get("voltage_name")
        if voltage_name not in voltages:
            report.fail(f"{corner}: pg_pin {name} names voltage {voltage_name}, which has no voltage_map")
        elif abs(voltages[voltage_name] - expected[name]) > 0.001:
            report.fail(f"{corner}: {name} maps to {voltages[voltage_name]:g} V, "
                        f"expected {expected[name]:g} V (nom_voltage {nominal:g})")
        else:
            report.note(f"{corner}: pg_pin {name}, {pg_type} at {voltages[voltage_name]:g} V")
    extra = sorted(set(pg_pins) - set(SUPPLY_TYPES))
    if extra:
        report.fail(f"{corner}: {len(extra)} pg_pins that are no supply of the block, first {first(extra)}")

    # Check that every signal pin names both supplies
    unrelated = sorted(name for name in ports if name in pins
                       and (pins[name].attributes.get("related_power_pin") != "VDD"
                            or pins[name].attributes.get("related_ground_pin") != "VSS"))
    if unrelated:
        report.fail(f"{corner}: {len(unrelated)} pins without VDD and VSS as related supplies, first {first(unrelated)}")


def check_liberty(report, corner, path, ports, cell_name, load):
    library = parse_liberty(path).find("library")
    cells = [cell for cell in library[0].find("cell") if cell.args[0] == cell_name] if library else []
    if not cells:
        report.fail(f"{corner}: no cell {cell_name} in {path}")
        return None
    pins = liberty_pins(cells[0])
    check_supplies(report, corner, library[0], cells[0], pins, ports)
    missing = sorted(name for name in ports if name not in pins)
    if missing:
        report.fail(f"{corner}: pins missing for {len(missing)} of {len(ports)} ports, first {first(missing)}")
    extra = sorted(name for name in pins if name not in ports and name not in SUPPLY_PINS)
    if extra:
        report.fail(f"{corner}: {len(extra)} pins are not ports, first {first(extra)}")
    wrong = sorted(name for name in ports if name in pins
                   and pins[name].attributes.get("direction") != ports[name])
    if wrong:
        report.fail(f"{corner}: {len(wrong)} pins with a direction other than the netlist's, first {first(wrong)}")

    # Gather clock latency, clock-to-output at the given load, and setup and hold at the inputs
    model = Model()
    for name, pin in pins.items():
        for arc in arcs(pin, "max_clock_tree_path"):
            model.latency[name] = max(table_at(table, 0) for kind in ("cell_rise", "cell_fall")
                                      for table in arc.find(kind))
        for arc in arcs(pin, "rising_edge"):
            delay = max(table_at(table, load) for kind in ("cell_rise", "cell_fall") for table in arc.find(kind))
            if name not in model.clock_to_output or delay > model.clock_to_output[name][1]:
                model.clock_to_output[name] = (arc.attributes.get("related_pin"), delay)
        for timing_type, found in (("setup_rising", model.setup), ("hold_rising", model.hold)):
            for arc in arcs(pin, timing_type):
                value = max(table_at(table, 0) for kind in ("rise_constraint", "fall_constraint")
                            for table in arc.find(kind))
                found[name] = max(value, found.get(name, value))
    if not model.latency:
        report.fail(f"{corner}: no clock latency")
    if not model.clock_to_output or not model.setup or not model.hold:
        report.fail(f"{corner}: no clock-to-output, setup or hold arcs")
        return None

    delays = {name: delay for name, (_, delay) in model.clock_to_output.items()}
    worst_output = max(delays, key=delays.get)
    worst_setup = max(model.setup, key=model.setup.get)
    worst_hold = max(model.hold, key=model.hold.get)
    latency = ", ".join(f"{clock} {value:.1f}" for clock, value in sorted(model.latency.items()))
    report.note(f"{corner}: {len(pins)} pins, {len(delays)} outputs timed, {len(model.setup)} inputs with setup, "
                f"unit {library[0].attributes.get('time_unit')}, latest clock arrival {latency}")
    report.note(f"{corner}: worst clock-to-output {delays[worst_output]:.1f} at {load:g} fF ({worst_output}), "
                f"setup {model.setup[worst_setup]:.1f} ({worst_setup}), "
                f"hold {model.hold[worst_hold]:.1f} ({worst_hold})")
    return model


def compare_corners(report, slow_corner, slow, fast_corner, fast):
    pair = f"{slow_corner}/{fast_corner}"
    if set(slow.clock_to_output) != set(fast.clock_to_output):
        report.fail(f"corners: {pair} models time different outputs "
                    f"({len(slow.clock_to_output)} and {len(fast.clock_to_output)})")
    tree = {}
    for clock in sorted(set(slow.latency) & set(fast.latency)):
        tree[clock] = slow.latency[clock] / fast.latency[clock]
        if tree[clock] <= 1:
            report.fail(f"corners: {clock} arrives no later at {slow_corner} than at {fast_corner}")

    # Scale clock-to-output as the clock tree scales
    # Both pass through the same kind of cells. A fast model written with the slow corner
    # loaded as well was only 3% faster than the slow one, where the tree was 1.7 times faster.
    slow_outputs = []
    ratios = []
    for name in sorted(set(slow.clock_to_output) & set(fast.clock_to_output)):
        clock, slow_delay = slow.clock_to_output[name]
        ratio = slow_delay / fast.clock_to_output[name][1]
        ratios.append(ratio)
        if clock not in tree:
            report.fail(f"corners: no {pair} latency of {clock}, which launches {name}")
        elif ratio < SCALING_SHARE * tree[clock]:
            slow_outputs.append((name, ratio, clock))
    if slow_outputs:
        name, ratio, clock = slow_outputs[0]
        report.fail(f"corners: {len(slow_outputs)} outputs scale by less than {SCALING_SHARE:g} times "
                    f"the {pair} clock tree ratio, first {name} ({ratio:.2f} against {tree[clock]:.2f} for {clock})")
    if ratios:
        trees = ", ".join(f"{clock} {value:.2f}" for clock, value in tree.items())
        report.note(f"corners: {pair} clock-to-output ratio {min(ratios):.2f} to {max(ratios):.2f}, "
                    f"clock tree ratio {trees}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=PATH")
    parser.add_argument("--design", default="store_queue")
    parser.add_argument("--load", type=float, default=5.0, help="output load in fF")
    args = parser.parse_args()
    report = Report()

    # Read the netlist's ports and the DEF's pins
    report.note(f"reading {args.verilog} and {args.def_path}")
    ports = read_verilog_ports(args.verilog, args.design)
    def_pins, die = read_def(args.def_path)
    check_ports(report, ports, def_pins)

    # Check the abstract
    report.note(f"reading {args.lef}")
    lef_pins, lef_size = read_lef(args.lef, args.design)
    check_lef(report, ports, lef_pins, lef_size, die)

    # Check each corner's model
    models = {}
    for item in args.lib:
        corner, _, path = item.partition("=")
        report.note(f"reading {path}")
        models[corner] = check_liberty(report, corner, path, ports, args.design, args.load)

    # Compare each pair of corners, slow against fast
    if "ss" not in models or "ff" not in models:
        report.fail("corners: both an ss and an ff model are needed")
    found = [corner for corner in CORNER_ORDER if models.get(corner)]
    for slow_corner, fast_corner in itertools.combinations(found, 2):
        compare_corners(report, slow_corner, models[slow_corner], fast_corner, models[fast_corner])

    if report.failures:
        plural = "s" if report.failures > 1 else ""
        print(f"check: FAIL views, {report.failures} problem{plural}")
        return 1
    print("check: views pass")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"check: FAIL cannot read the views: {error}")
        sys.exit(1)
