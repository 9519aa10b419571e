#!/usr/bin/env python3
# Signal pins of an abstract against a reference

import argparse
import csv
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

SUPPLY_USES = ("POWER", "GROUND")
EDGES = ("west", "east", "south", "north", "off edge")

# Statements read at each level
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "SOURCE", "EEQ", "PROPERTY", "FIXEDMASK"}

# Antenna figures follow the routing inside the block, so they are read but never compared.
ANTENNA_STATEMENTS = {
    "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA",
    "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR",
}


class ParseError(Exception):
    pass


def text(value):
    """Write a coordinate without trailing zeros or an exponent."""
    return format(value.normalize(), "f")


def statement(words, number, where):
    """Return the words of a statement that must end on its own line."""
    if len(words) < 3 or words[-1] != ";":
        raise ParseError(f"line {number}: {' '.join(words)} in {where} does not end with ' ;' on its line")
    return words[:-1]


def numbers(words, count, number, where):
    if len(words) != count:
        raise ParseError(f"line {number}: {where} needs {count} numbers, found {' '.join(words) or 'none'}")
    try:
        return [Decimal(word) for word in words]
    except InvalidOperation:
        raise ParseError(f"line {number}: {where} has a value that is not a number: {' '.join(words)}")


def rectangle(words, number, where):
    """Return a RECT as its lower left and upper right corners."""
    if words[:1] == ["MASK"]:
        words = words[2:]
    x1, y1, x2, y2 = numbers(words, 4, number, f"RECT in {where}")
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_abstract(path):
    """Return the macro of a LEF abstract with its size, pins and obstructions."""
    if not Path(path).is_file():
        raise ParseError("no such file")
    macro = None
    macros = 0
    pin = None
    port = None
    layer = None
    block = "top"
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            keyword = words[0]

            # Header
            if block == "top":
                if keyword in HEADER_STATEMENTS:
                    statement(words, number, "the header")
                elif keyword in ("UNITS", "PROPERTYDEFINITIONS") and len(words) == 1:
                    block = keyword
                elif keyword == "MACRO" and len(words) == 2:
                    macros += 1
                    if macros > 1:
                        raise ParseError(f"line {number}: a second macro, {words[1]}, where one is handled")
                    macro = {"name": words[1], "size": None, "origin": (Decimal(0), Decimal(0)),
                             "pins": {}, "obstructions": [], "ended": False}
                    block = "macro"
                elif words == ["END", "LIBRARY"]:
                    block = "end"
                else:
                    raise ParseError(f"line {number}: {keyword} is not handled outside a macro")
            elif block in ("UNITS", "PROPERTYDEFINITIONS"):
                if words == ["END", block]:
                    block = "top"
                else:
                    statement(words, number, block)
            elif block == "end":
                raise ParseError(f"line {number}: {keyword} after END LIBRARY")

            # Macro
            elif block == "macro":
                if keyword in MACRO_STATEMENTS:
                    values = statement(words, number, "the macro")
                    if keyword == "SIZE":
                        if len(values) != 4 or values[2] != "BY":
                            raise ParseError(f"line {number}: SIZE is not 'SIZE width BY height ;'")
                        macro["size"] = tuple(numbers([values[1], values[3]], 2, number, "SIZE"))
                    elif keyword == "ORIGIN":
                        macro["origin"] = tuple(numbers(values[1:], 2, number, "ORIGIN"))
                elif keyword == "PIN" and len(words) == 2:
                    if words[1] in macro["pins"]:
                        raise ParseError(f"line {number}: pin {words[1]} appears twice")
                    pin = {"name": words[1], "direction": None, "use": None, "shape": None, "ports": []}
                    macro["pins"][pin["name"]] = pin
                    block = "pin"
                elif words == ["OBS"]:
                    layer = None
                    block = "obs"
                elif words == ["END", macro["name"]]:
                    macro["ended"] = True
                    block = "top"
                else:
                    raise ParseError(f"line {number}: {' '.join(words)} is not handled in macro {macro['name']}")

            # Pin
            elif block == "pin":
                where = f"pin {pin['name']}"
                if keyword in ("DIRECTION", "USE", "SHAPE"):
                    values = statement(words, number, where)
                    pin[keyword.lower()] = " ".join(values[1:])
                elif keyword in ANTENNA_STATEMENTS:
                    values = statement(words, number, where)
                    if len(values) not in (2, 4) or (len(values) == 4 and values[2] != "LAYER"):
                        raise ParseError(f"line {number}: {keyword} of {where} is not '{keyword} value [LAYER name] ;'")
                elif words == ["PORT"]:
                    port = []
                    pin["ports"].append(port)
                    layer = None
                    block = "port"
                elif words == ["END", pin["name"]]:
                    block = "macro"
                else:
                    raise ParseError(f"line {number}: {' '.join(words)} is not handled in {where}")

            # Port of a pin
            elif block == "port":
                where = f"the port of pin {pin['name']}"
                if keyword == "LAYER":
                    values = statement(words, number, where)
                    if len(values) != 2:
                        raise ParseError(f"line {number}: LAYER in {where} has options, which are not handled")
                    layer = values[1]
                elif keyword == "RECT":
                    values = statement(words, number, where)
                    if layer is None:
                        raise ParseError(f"line {number}: RECT in {where} before any LAYER")
                    port.append((layer, *rectangle(values[1:], number, where)))
                elif keyword == "CLASS":
                    statement(words, number, where)
                elif words == ["END"]:
                    block = "pin"
                else:
                    raise ParseError(f"line {number}: {' '.join(words)} is not handled in {where}")

            # Obstructions
            elif block == "obs":
                if keyword == "LAYER":
                    layer = statement(words, number, "OBS")[1:2]
                    if not layer:
                        raise ParseError(f"line {number}: LAYER in OBS names no layer")
                    layer = layer[0]
                elif keyword in ("RECT", "POLYGON"):
                    values = statement(words, number, "OBS")
                    if layer is None:
                        raise ParseError(f"line {number}: {keyword} in OBS before any LAYER")
                    box = rectangle(values[1:], number, "OBS") if keyword == "RECT" else None
                    macro["obstructions"].append((layer, box))
                elif words == ["END"]:
                    block = "macro"
                else:
                    raise ParseError(f"line {number}: {' '.join(words)} is not handled in OBS")

    if macro is None:
        raise ParseError("no MACRO")
    if not macro["ended"]:
        inside = {"pin": f"pin {pin['name']}", "port": f"the port of pin {pin['name']}", "obs": "OBS"}.get(block, "the macro")
        raise ParseError(f"the file ends inside {inside}")
    if macro["size"] is None:
        raise ParseError(f"macro {macro['name']} has no SIZE")
    for entry in macro["pins"].values():
        if not entry["ports"] or not all(entry["ports"]):
            raise ParseError(f"pin {entry['name']} has a port without shapes")
    return macro


def is_signal(pin):
    return pin["use"] not in SUPPLY_USES


def shapes(pin):
    return sorted(shape for port in pin["ports"] for shape in port)


def shape_text(found):
    return ", ".join(f"{layer} {' '.join(text(value) for value in box)}" for layer, *box in found)


def pin_text(pin):
    if pin is None:
        return "missing"
    layers = sorted({shape[0] for shape in shapes(pin)})
    return f"{pin['direction']} {pin['use'] or 'no USE'} on {', '.join(layers)}"


def edge_order(macro):
    """Sort the signal pins of each edge by the centre of their shape on it."""
    width, height = macro["size"]
    left, bottom = -macro["origin"][0], -macro["origin"][1]
    right, top = left + width, bottom + height
    edges = {edge: [] for edge in EDGES}
    for pin in macro["pins"].values():
        if not is_signal(pin):
            continue
        places = set()
        for layer, x1, y1, x2, y2 in shapes(pin):
            touched = [edge for edge, hit in (("west", x1 == left), ("east", x2 == right),
                                              ("south", y1 == bottom), ("north", y2 == top)) if hit]
            if len(touched) == 1:
                along = (y1 + y2) / 2 if touched[0] in ("west", "east") else (x1 + x2) / 2
                places.add((touched[0], along))
        if len({edge for edge, along in places}) == 1:
            edge, along = min(places, key=lambda place: place[1])
        else:
            edge, along = "off edge", Decimal(0)
        edges[edge].append((along, pin["name"]))
    return {edge: [name for along, name in sorted(placed)] for edge, placed in edges.items()}


def summary_of_supply(pin):
    if pin is None:
        return "missing"
    found = shapes(pin)
    layers = sorted({shape[0] for shape in found})
    total = sum(min(x2 - x1, y2 - y1) for layer, x1, y1, x2, y2 in found)
    return f"{len(found)} shapes on {', '.join(layers)} ({text(total)} um total width)"


def summary_of_obstructions(macro):
    found = macro["obstructions"]
    layers = sorted({layer for layer, box in found})
    return f"{len(found)} shapes on {len(layers)} layers ({', '.join(layers)})"


def read_order(path):
    """Return the rows of a pin order, without its comment lines."""
    if not Path(path).is_file():
        raise ParseError("no such file")
    with open(path, newline="") as handle:
        rows = [row for row in csv.reader(line for line in handle if not line.startswith("#")) if row]
    if not rows or rows[0][:2] != ["order", "name"]:
        raise ParseError("no header row 'order,name,...'")
    return rows


def compare(reference, new):
    """Return one line for each difference in the macro and its signal pins."""
    differences = []

    def differ(subject, what, before, after):
        differences.append(f"check-pins: DIFF {subject} {what}: reference {before}, new {after}")

    # Macro
    if reference["name"] != new["name"]:
        differ("macro", "name", reference["name"], new["name"])
    if reference["size"] != new["size"]:
        differ("macro", "size", " x ".join(map(text, reference["size"])) + " um",
               " x ".join(map(text, new["size"])) + " um")
    if reference["origin"] != new["origin"]:
        differ("macro", "origin", " ".join(map(text, reference["origin"])), " ".join(map(text, new["origin"])))

    # Signal pins one by one
    names = sorted({name for macro in (reference, new) for name, pin in macro["pins"].items() if is_signal(pin)})
    for name in names:
        before = reference["pins"].get(name)
        after = new["pins"].get(name)
        if before is None or after is None:
            differ(name, "pin", pin_text(before), pin_text(after))
            continue
        for field in ("direction", "use", "shape"):
            if before[field] != after[field]:
                differ(name, field, before[field] or "none", after[field] or "none")
        if len(before["ports"]) != len(after["ports"]):
            differ(name, "ports", len(before["ports"]), len(after["ports"]))
        shapes_before, shapes_after = shapes(before), shapes(after)
        layers_before = sorted({shape[0] for shape in shapes_before})
        layers_after = sorted({shape[0] for shape in shapes_after})
        if layers_before != layers_after:
            differ(name, "layers", ", ".join(layers_before), ", ".join(layers_after))
        if sorted(shape[1:] for shape in shapes_before) != sorted(shape[1:] for shape in shapes_after):
            differ(name, "rectangles", shape_text(shapes_before), shape_text(shapes_after))
    return names, differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="LEF abstract whose signal pins are kept")
    parser.add_argument("new", help="LEF abstract of the new layout")
    parser.add_argument("--order", nargs=2, action="append", default=[], metavar=("REFERENCE", "NEW"),
                        help="pin order of the new layout, held row by row to the reference's")
    arguments = parser.parse_args()

    # Read both abstracts
    macros = {}
    for role, path in (("reference", arguments.reference), ("new", arguments.new)):
        print(f"check-pins: reading the {role} abstract {path}")
        try:
            macros[role] = read_abstract(path)
        except (ParseError, OSError, UnicodeDecodeError) as error:
            print(f"check-pins: FAIL, cannot read the {role} abstract {path}: {error}")
            return 2
        macro = macros[role]
        signals = sum(1 for pin in macro["pins"].values() if is_signal(pin))
        print(f"check-pins: {role}: macro {macro['name']}, {' x '.join(map(text, macro['size']))} um, "
              f"{signals} signal pins, {len(macro['pins']) - signals} supply pins")
    reference, new = macros["reference"], macros["new"]

    # Compare the macro and every signal pin
    names, differences = compare(reference, new)
    for line in differences:
        print(line)

    # Compare the order along each edge
    order_before, order_after = edge_order(reference), edge_order(new)
    for edge in EDGES[:4]:
        before, after = order_before[edge], order_after[edge]
        if before == after:
            if before:
                print(f"check-pins: {edge} order: {len(before)} pins, same order, {before[0]} to {before[-1]}")
            continue
        place = next((index for index, pair in enumerate(zip(before, after)) if pair[0] != pair[1]),
                     min(len(before), len(after)))
        at_before = before[place] if place < len(before) else "no pin"
        at_after = after[place] if place < len(after) else "no pin"
        differences.append(f"check-pins: DIFF {edge} order at place {place + 1}: reference {at_before} "
                           f"({len(before)} pins), new {at_after} ({len(after)} pins)")
        print(differences[-1])
    before, after = order_before["off edge"], order_after["off edge"]
    if before != after:
        differences.append(f"check-pins: DIFF pins on no edge: reference {', '.join(before) or 'none'}, "
                           f"new {', '.join(after) or 'none'}")
        print(differences[-1])
    elif before:
        print(f"check-pins: pins on no edge in both: {', '.join(before)}")

    # Hold each pin order to its reference, row by row
    for reference_path, new_path in arguments.order:
        orders = {}
        for role, path in (("reference", reference_path), ("new", new_path)):
            try:
                orders[role] = read_order(path)
            except (ParseError, OSError, UnicodeDecodeError, csv.Error) as error:
                print(f"check-pins: FAIL, cannot read the {role} pin order {path}: {error}")
                return 2
        before, after = orders["reference"], orders["new"]
        name = Path(new_path).name
        found = 0
        for number, (row_before, row_after) in enumerate(zip(before, after)):
            if row_before != row_after:
                found += 1
                differences.append(f"check-pins: DIFF {name} row {number}: reference {','.join(row_before)}, "
                                   f"new {','.join(row_after)}")
                print(differences[-1])
        if len(before) != len(after):
            found += 1
            differences.append(f"check-pins: DIFF {name} rows: reference {len(before) - 1} pins, new {len(after) - 1}")
            print(differences[-1])
        if not found:
            print(f"check-pins: {name}: {len(after) - 1} pins, equal to {reference_path}")

    # Report the supply pins and obstructions without judging them
    supplies = sorted({name for macro in (reference, new) for name, pin in macro["pins"].items() if not is_signal(pin)})
    for name in supplies:
        print(f"check-pins: supply {name}, not compared: reference {summary_of_supply(reference['pins'].get(name))}, "
              f"new {summary_of_supply(new['pins'].get(name))}")
    print(f"check-pins: obstructions, not compared: reference {summary_of_obstructions(reference)}, "
          f"new {summary_of_obstructions(new)}")

    print(f"check-pins: {len(names)} signal pins compared, {len(differences)} differences")
    if differences:
        print(f"check-pins: FAIL, {len(differences)} differences between {arguments.new} and {arguments.reference}")
        return 1
    orders = f" and {len(arguments.order)} pin orders" if arguments.order else ""
    print(f"check-pins: PASS, the macro and its {len(names)} signal pins in {arguments.new}{orders} match "
          f"{arguments.reference}{' and theirs' if orders else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
