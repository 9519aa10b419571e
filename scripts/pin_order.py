#!/usr/bin/env python3
# Pin orders of the west and east edges

import argparse
import csv
import sys
from pathlib import Path

SCRIPT = "scripts/pin_order.py"

# Pin shape corners under each placement orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}


class Finding(Exception):
    pass


def read_pins(path):
    """Return the database units, the die box and the signal pins of a DEF."""
    units = None
    die = None
    declared = None
    statements = []
    current = []
    in_pins = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [word for word in words if word.lstrip("-").isdigit()]
                    if len(numbers) != 4:
                        raise Finding(f"line {number}: DIEAREA is not a rectangle")
                    die = tuple(int(value) for value in numbers)
                elif words[0] == "PINS":
                    declared = int(words[1])
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            current.extend(words)
            if current[-1] == ";":
                statements.append((number, current))
                current = []
        else:
            raise Finding("no PINS section ends in the DEF" if in_pins else "the DEF has no PINS section")
    if units is None or die is None:
        raise Finding("the DEF lacks UNITS or DIEAREA ahead of its pins")
    if current:
        raise Finding("the last pin of the PINS section has no closing semicolon")
    if len(statements) != declared:
        raise Finding(f"PINS declares {declared} pins, found {len(statements)}")

    pins = []
    for number, words in statements:
        if words[0] != "-":
            raise Finding(f"line {number}: a pin entry starts with {words[0]}")
        pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": [], "place": None}
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("DIRECTION", "USE"):
                pin[word.lower()] = words[index + 1]
                index += 2
            elif word == "LAYER":
                layer = words[index + 1]
                index += 2
                while words[index] != "(":
                    index += 2 if words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 1
                x1, y1 = int(words[index + 1]), int(words[index + 2])
                x2, y2 = int(words[index + 5]), int(words[index + 6])
                pin["shapes"].append((layer, x1, y1, x2, y2))
                index += 8
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                index += 6
            elif word in ("POLYGON", "VIA"):
                if pin["use"] in ("POWER", "GROUND"):
                    index += 1
                    continue
                raise Finding(f"line {number}: pin {pin['name']} has a {word} shape, which is not handled")
            else:
                index += 1
        pins.append(pin)
    return units, die, pins


def edge_shapes(units, die, pins):
    """Place each signal pin's shape and sort the pins by die edge."""
    left, bottom, right, top = die
    edges = {"west": [], "east": [], "south": [], "north": []}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        name = pin["name"]
        if pin["place"] is None:
            raise Finding(f"pin {name} is not placed")
        if len(pin["shapes"]) != 1:
            raise Finding(f"pin {name} has {len(pin['shapes'])} shapes, where one is handled")
        x, y, orientation = pin["place"]
        if orientation not in ORIENTATIONS:
            raise Finding(f"pin {name} has orientation {orientation}, which is not handled")
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        corners = [ORIENTATIONS[orientation](x1, y1), ORIENTATIONS[orientation](x2, y2)]
        xs = sorted(corner[0] + x for corner in corners)
        ys = sorted(corner[1] + y for corner in corners)
        touched = [edge for edge, hit in (
            ("west", xs[0] == left), ("east", xs[1] == right),
            ("south", ys[0] == bottom), ("north", ys[1] == top)) if hit]
        if len(touched) != 1:
            where = "no edge" if not touched else " and ".join(touched)
            raise Finding(f"pin {name} at ({xs[0] / units:.3f}, {ys[0] / units:.3f}) um lies on {where}")
        edge = touched[0]
        if edge in ("west", "east"):
            position = (ys[0] + ys[1]) / 2 - bottom
            width = ys[1] - ys[0]
        else:
            position = (xs[0] + xs[1]) / 2 - left
            width = xs[1] - xs[0]
        edges[edge].append({
            "name": name,
            "direction": pin["direction"],
            "layer": layer,
            "position": position / units,
            "width": width / units,
            "box": ((xs[0] - left) / units, (ys[0] - bottom) / units, (xs[1] - left) / units, (ys[1] - bottom) / units),
        })
    for edge, placed in edges.items():
        placed.sort(key=lambda entry: entry["position"])
        for before, after in zip(placed, placed[1:]):
            if before["layer"] == after["layer"] and \
                    before["position"] + before["width"] / 2 > after["position"] - after["width"] / 2:
                raise Finding(f"pins {before['name']} and {after['name']} overlap on the {edge} edge")
    return edges


def read_abstract(path):
    """Return the size and each pin's direction and port rectangles of a LEF abstract."""
    size = None
    pins = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = {"direction": None, "rects": []}
            elif name and words[0] == "DIRECTION":
                pins[name]["direction"] = words[1]
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                pins[name]["rects"].append((layer, *(float(value) for value in words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if size is None:
        raise Finding(f"{path} has no SIZE")
    return size, pins


def check_abstract(path, units, die, edges):
    """Hold the DEF's west and east pins to the abstract LEF of the same layout."""
    size, pins = read_abstract(path)
    die_size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    if abs(size[0] - die_size[0]) > 0.0005 or abs(size[1] - die_size[1]) > 0.0005:
        raise Finding(f"the LEF gives a size of {size[0]} x {size[1]} um, the DEF {die_size[0]} x {die_size[1]} um")
    for edge in ("west", "east"):
        for entry in edges[edge]:
            lef = pins.get(entry["name"])
            if lef is None:
                raise Finding(f"pin {entry['name']} is missing from the LEF")
            if lef["direction"] != entry["direction"]:
                raise Finding(f"pin {entry['name']} is {entry['direction']} in the DEF and {lef['direction']} in the LEF")
            wanted = (entry["layer"], *entry["box"])
            if not any(rect[0] == wanted[0] and all(abs(a - b) < 0.0005 for a, b in zip(rect[1:], wanted[1:]))
                       for rect in lef["rects"]):
                raise Finding(f"pin {entry['name']}: the DEF shape {wanted} differs from the LEF's {lef['rects']}")


NEIGHBOURS = {"west": "pulse-compression block", "east": "plot extractor"}
COLUMNS = ["order", "name", "side", "direction", "layer", "position_um", "width_um"]


def write_order(path, edge, entries, source, die_size):
    """Write one edge's pins as CSV."""
    with open(path, "w", newline="") as handle:
        handle.write(f"# Generated by {SCRIPT} from {source}; do not edit\n")
        handle.write(f"# {edge} edge of sea_spike, facing the {NEIGHBOURS[edge]}, die {die_size[0]:.3f} x "
                     f"{die_size[1]:.3f} um, pins from south to north, positions of pin centres from the die's south edge\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        for order, entry in enumerate(entries, 1):
            writer.writerow([order, entry["name"], edge, entry["direction"], entry["layer"],
                             f"{entry['position']:.3f}", f"{entry['width']:.3f}"])


def check_order(path, edge, entries):
    """Read a pin order back and hold every row to the DEF's pins of its edge."""
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = list(csv.reader(lines))
    if not rows or rows[0] != COLUMNS:
        raise Finding(f"{path}: the header is {rows[0] if rows else 'missing'}, not {COLUMNS}")
    rows = rows[1:]
    if len(rows) != len(entries):
        raise Finding(f"{path} lists {len(rows)} pins, and the DEF has {len(entries)} on the {edge} edge")
    for number, (row, entry) in enumerate(zip(rows, entries), 1):
        if len(row) != len(COLUMNS):
            raise Finding(f"{path}: row {number} has {len(row)} fields")
        order, name, side, direction, layer, position, width = row
        try:
            numbers = (int(order), float(position), float(width))
        except ValueError:
            raise Finding(f"{path}: row {number} can't be read: {row}")
        wanted = (number, entry["position"], entry["width"])
        if (name, side, direction, layer) != (entry["name"], edge, entry["direction"], entry["layer"]) or \
                numbers[0] != wanted[0] or any(abs(a - b) > 0.0005 for a, b in zip(numbers[1:], wanted[1:])):
            raise Finding(f"{path}: row {number} reads {row}, and the DEF has {entry['name']} on the {edge} edge, "
                          f"{entry['layer']}, at {entry['position']:.3f} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the block")
    parser.add_argument("--lef", help="abstract LEF of the same layout, to hold the pins to")
    parser.add_argument("--west", required=True, help="CSV file for the west edge")
    parser.add_argument("--east", required=True, help="CSV file for the east edge")
    parser.add_argument("--check-only", action="store_true", help="hold existing pin orders to the DEF, writing nothing")
    arguments = parser.parse_args()

    try:
        if not Path(arguments.layout).is_file():
            raise Finding(f"{arguments.layout} does not exist")
        print(f"pin_order: reading the pins of {arguments.layout}")
        units, die, pins = read_pins(arguments.layout)
        edges = edge_shapes(units, die, pins)
        die_size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
        print(f"pin_order: die {die_size[0]:.3f} x {die_size[1]:.3f} um, {len(pins)} pins, "
              + ", ".join(f"{len(entries)} {edge}" for edge, entries in edges.items()))
        for edge in ("west", "east"):
            if not edges[edge]:
                raise Finding(f"no pin lies on the {edge} edge")
        if arguments.lef:
            if not Path(arguments.lef).is_file():
                raise Finding(f"{arguments.lef} does not exist")
            print(f"pin_order: holding the west and east pins to {arguments.lef}")
            check_abstract(arguments.lef, units, die, edges)
        for edge, path in (("west", arguments.west), ("east", arguments.east)):
            if not arguments.check_only:
                write_order(path, edge, edges[edge], Path(arguments.layout).name, die_size)
            elif not Path(path).is_file():
                raise Finding(f"{path} does not exist")
            check_order(path, edge, edges[edge])
            first, last = edges[edge][0], edges[edge][-1]
            print(f"pin_order: {edge}, facing the {NEIGHBOURS[edge]}: {len(edges[edge])} pins from {first['name']} "
                  f"at {first['position']:.3f} um to {last['name']} at {last['position']:.3f} um, in {path}, "
                  f"read back and held to the DEF")
    except Finding as finding:
        print(f"pin_order: FAIL {finding}")
        return 1
    print("pin_order: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
