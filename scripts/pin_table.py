"""Pin placement table"""

import argparse
import csv
import os
import sys

# odb comes with OpenROAD's interpreter, so run this with openroad -python -exit
import odb

EDGE_ORDER = ("south", "east", "north", "west")


def fail(message):
    print(f"pins: FAIL {message}", flush=True)
    return 1


def pin_edge(box, die):
    """Return the die edge that a pin shape touches, or None."""
    touching = []
    if box.yMin() == die.yMin():
        touching.append("south")
    if box.xMax() == die.xMax():
        touching.append("east")
    if box.yMax() == die.yMax():
        touching.append("north")
    if box.xMin() == die.xMin():
        touching.append("west")
    return touching[0] if len(touching) == 1 else None


def read_order(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="final database")
    parser.add_argument("--out", required=True, help="CSV file to write")
    parser.add_argument("--south-order", help="south pins, west to east, that the table must follow")
    options = parser.parse_args()

    # Read the database
    print(f"pins: reading {options.odb}", flush=True)
    if not os.path.isfile(options.odb):
        return fail(f"{options.odb} not found")
    database = odb.dbDatabase.create()
    if odb.read_db(database, options.odb) is None:
        return fail(f"cannot read {options.odb}")
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # Find each signal pin's shape, layer and edge
    rows = []
    problems = []
    supplies = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            supplies += 1
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(boxes) != 1:
            problems.append(f"{name} has {len(boxes)} shapes, expected 1")
            continue
        box = boxes[0]
        edge = pin_edge(box, die)
        if edge is None:
            problems.append(f"{name} does not lie on exactly one die edge")
            continue
        rows.append({
            "name": name,
            "direction": bterm.getIoType().lower(),
            "edge": edge,
            "layer": box.getTechLayer().getName(),
            "x_um": (box.xMin() + box.xMax()) / 2 / units,
            "y_um": (box.yMin() + box.yMax()) / 2 / units,
        })
    for problem in problems:
        print(f"pins: FAIL {problem}", flush=True)

    # Order the pins along each edge, counter-clockwise from the south-west corner
    def position(row):
        along = {"south": row["x_um"], "east": row["y_um"], "north": -row["x_um"], "west": -row["y_um"]}
        return EDGE_ORDER.index(row["edge"]), along[row["edge"]]
    rows.sort(key=position)
    for edge in EDGE_ORDER:
        on_edge = [row for row in rows if row["edge"] == edge]
        layers = sorted({row["layer"] for row in on_edge})
        if on_edge:
            print(f"pins: {edge}: {len(on_edge)} pins on {', '.join(layers)}", flush=True)
        else:
            print(f"pins: {edge}: no pins", flush=True)
    print(f"pins: {supplies} supply pins left out, they are the straps of the abstract", flush=True)

    # Hold the south edge to the pin order file
    if options.south_order:
        expected = read_order(options.south_order)
        found = [row["name"] for row in rows if row["edge"] == "south"]
        if found != expected:
            index = next((i for i, (a, b) in enumerate(zip(found, expected)) if a != b), min(len(found), len(expected)))
            problems.append(f"south pins differ from {options.south_order} at position {index} "
                            f"({found[index] if index < len(found) else 'none'} against "
                            f"{expected[index] if index < len(expected) else 'none'}), "
                            f"{len(found)} pins against {len(expected)}")
            print(f"pins: FAIL {problems[-1]}", flush=True)
        else:
            print(f"pins: south edge follows {options.south_order}, {len(found)} pins", flush=True)

    # Write the table
    with open(options.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["name", "direction", "edge", "layer", "x_um", "y_um"])
        for row in rows:
            writer.writerow([row["name"], row["direction"], row["edge"], row["layer"],
                             f"{row['x_um']:.3f}", f"{row['y_um']:.3f}"])
    print(f"pins: written {options.out}, {len(rows)} signal pins", flush=True)
    if problems:
        print(f"pins: FAIL {len(problems)} problem{'s' if len(problems) > 1 else ''}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
