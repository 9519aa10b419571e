#!/usr/bin/env python3
# Damaged copies of the hand-off inputs

import argparse
import shutil
import sys
from pathlib import Path

FAULTS = {
    "pin_count": "drop the last signal pin from the DEF's pin section, keeping the declared count",
    "off_edge": "move the first west pin 50 um into the die",
    "overlap": "move the first west pin 0.84 um north, onto its neighbour",
    "lef_shift": "move the first east pin 0.42 um north, away from its shape in the abstract LEF",
    "hidden_port": "hide in_valid behind a false path in the constraints",
    "empty_netlist": "write an empty netlist",
    "order_swap": "swap the names of the first two pins of the west pin order",
}


def pin_entries(lines):
    """Return the first and last line index of each pin entry in the PINS section."""
    start = next(index for index, line in enumerate(lines) if line.startswith("PINS "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END PINS"))
    entries = []
    for index in range(start + 1, end):
        if lines[index].lstrip().startswith("- "):
            entries.append([index, index])
        entries[-1][1] = index
    return entries


def shift_pin(lines, entries, wanted, dx, dy):
    """Move the first pin entry that satisfies wanted by dx and dy database units."""
    for first, last in entries:
        name = lines[first].split()[1]
        placed = lines[last].split()
        if placed[0] != "+" or placed[1] not in ("PLACED", "FIXED"):
            continue
        x, y = int(placed[3]), int(placed[4])
        if "USE SIGNAL" in lines[first] and wanted(x, y):
            indent = lines[last][: len(lines[last]) - len(lines[last].lstrip())]
            lines[last] = f"{indent}+ {placed[1]} ( {x + dx} {y + dy} ) {placed[6]} ;\n"
            return name
    raise SystemExit("handoff_bad: no pin to move")


def damage_def(fault, source, damaged):
    # Read only up to the pin section and stream the rest
    head = []
    with open(source) as handle:
        for line in handle:
            head.append(line)
            if line.startswith("END PINS"):
                break
        entries = pin_entries(head)
        if fault == "pin_count":
            signal = [entry for entry in entries if "USE SIGNAL" in head[entry[0]]]
            first, last = signal[-1]
            name = head[first].split()[1]
            del head[first : last + 1]
            print(f"handoff_bad: dropped pin {name}")
        elif fault == "off_edge":
            name = shift_pin(head, entries, lambda x, y: x < 1000, 50000, 0)
            print(f"handoff_bad: moved pin {name} 50 um east, off the west edge")
        elif fault == "overlap":
            name = shift_pin(head, entries, lambda x, y: x < 1000, 0, 840)
            print(f"handoff_bad: moved pin {name} 0.84 um north")
        else:
            die = next(line for line in head if line.startswith("DIEAREA"))
            die_right = int(die.replace("(", " ").replace(")", " ").split()[3])
            name = shift_pin(head, entries, lambda x, y: x > die_right - 1000, 0, 420)
            print(f"handoff_bad: moved pin {name} 0.42 um north")
        with open(damaged, "w") as output:
            output.writelines(head)
            shutil.copyfileobj(handle, output)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("source")
    parser.add_argument("damaged")
    arguments = parser.parse_args()

    source = Path(arguments.source)
    damaged = Path(arguments.damaged)
    if not source.is_file():
        print(f"handoff_bad: {source} does not exist")
        return 1
    if damaged.resolve() == source.resolve():
        print("handoff_bad: the damaged copy would overwrite its source")
        return 1
    print(f"handoff_bad: {arguments.fault}: {FAULTS[arguments.fault]}, from {source} to {damaged}")

    if arguments.fault == "hidden_port":
        text = source.read_text()
        damaged.write_text(text + "\nset_false_path -from [get_ports in_valid]\n")
    elif arguments.fault == "empty_netlist":
        damaged.write_text("")
    elif arguments.fault == "order_swap":
        lines = source.read_text().split("\n")
        rows = [index for index, line in enumerate(lines) if line[:1].isdigit()]
        if len(rows) < 2:
            print(f"handoff_bad: {source} has fewer than two pins")
            return 1
        first, second = (lines[index].split(",") for index in rows[:2])
        first[1], second[1] = second[1], first[1]
        lines[rows[0]], lines[rows[1]] = ",".join(first), ",".join(second)
        damaged.write_text("\n".join(lines))
        print(f"handoff_bad: swapped {second[1]} and {first[1]}")
    else:
        damage_def(arguments.fault, source, damaged)
    return 0


if __name__ == "__main__":
    sys.exit(main())
