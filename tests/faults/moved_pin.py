#!/usr/bin/env python3
# Moved, deleted and unreadable pins in an abstract copy

import argparse
import os
import shutil
import subprocess
import sys
from decimal import Decimal

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHECK = os.path.join(ROOT, "scripts", "check_pins.py")
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(CHECK))
import check_pins

parser = argparse.ArgumentParser()
parser.add_argument("reference", help="LEF abstract whose signal pins are kept")
parser.add_argument("new", help="LEF abstract to damage")
parser.add_argument("--move", default="in_data[5]", help="signal pin to move by one pin pitch along its edge")
parser.add_argument("--delete", default="out_ready", help="signal pin to delete")
parser.add_argument("--order", nargs=2, action="append", default=[], metavar=("REFERENCE", "NEW"),
                    help="pin order held to its reference; the first one is damaged in a copy")
parser.add_argument("--scratch", default=os.environ.get("FAULT_SCRATCH", os.path.join(ROOT, "build", "faults")))
arguments = parser.parse_args()


def fail(message):
    print(f"moved_pin: {message}")
    print("moved_pin: FAIL")
    sys.exit(1)


def pin_lines(lines, name):
    """Return the first and last line index of a pin."""
    first = next((index for index, line in enumerate(lines) if line.split() == ["PIN", name]), None)
    if first is None:
        fail(f"pin {name} is not in {arguments.new}")
    last = next((index for index in range(first, len(lines)) if lines[index].split() == ["END", name]), None)
    if last is None:
        fail(f"pin {name} has no END line in {arguments.new}")
    return first, last


def run_check(path, log, orders=None):
    command = [sys.executable, CHECK, arguments.reference, path]
    for pair in arguments.order if orders is None else orders:
        command += ["--order", *pair]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result.returncode, result.stdout.splitlines()


# Copy the new abstract
if not os.path.isfile(arguments.new):
    fail(f"{arguments.new} does not exist")
folder = os.path.join(arguments.scratch, "moved_pin")
shutil.rmtree(folder, ignore_errors=True)
os.makedirs(folder)
clean = os.path.join(folder, "clean.lef")
shutil.copy(arguments.new, clean)
with open(clean) as handle:
    lines = handle.readlines()
print(f"moved_pin: copied {arguments.new} to {folder}")

# Find the edge and pitch of the pin to move
try:
    macro = check_pins.read_abstract(clean)
except check_pins.ParseError as error:
    fail(f"cannot read {arguments.new}: {error}")
edges = check_pins.edge_order(macro)
edge = next((name for name in ("west", "east", "south", "north") if arguments.move in edges[name]), None)
if edge is None:
    fail(f"pin {arguments.move} is not a signal pin on an edge")
axis = 1 if edge in ("west", "east") else 0
centres = []
for name in edges[edge]:
    layer, *box = check_pins.shapes(macro["pins"][name])[0]
    centres.append((box[axis] + box[axis + 2]) / 2)
pitch = min(after - before for before, after in zip(centres, centres[1:]))
if pitch <= 0:
    fail(f"pins of the {edge} edge overlap in {arguments.new}")

# Move every rectangle of the pin by one pitch along the edge
moved = list(lines)
first, last = pin_lines(moved, arguments.move)
shifted = 0
for index in range(first, last):
    words = moved[index].split()
    if words[:1] == ["RECT"] and len(words) == 6:
        values = [Decimal(word) for word in words[1:5]]
        values[axis] += pitch
        values[axis + 2] += pitch
        indent = moved[index][: len(moved[index]) - len(moved[index].lstrip())]
        moved[index] = f"{indent}RECT  {' '.join(check_pins.text(value) for value in values)} ;\n"
        shifted += 1
if not shifted:
    fail(f"pin {arguments.move} has no rectangle to move")
with open(os.path.join(folder, "moved.lef"), "w") as handle:
    handle.writelines(moved)
print(f"moved_pin: moved {arguments.move} by {check_pins.text(pitch)} um along the {edge} edge")

# Delete a pin
deleted = list(lines)
first, last = pin_lines(deleted, arguments.delete)
del deleted[first : last + 1]
with open(os.path.join(folder, "deleted.lef"), "w") as handle:
    handle.writelines(deleted)
print(f"moved_pin: deleted {arguments.delete}")

# Write the moved pin's shape as a polygon, which the check does not read
unread = list(lines)
first, last = pin_lines(unread, arguments.move)
index = next(index for index in range(first, last) if unread[index].split()[:1] == ["RECT"])
x1, y1, x2, y2 = unread[index].split()[1:5]
unread[index] = f"        POLYGON  {x1} {y1} {x2} {y1} {x2} {y2} {x1} {y2} ;\n"
with open(os.path.join(folder, "unread.lef"), "w") as handle:
    handle.writelines(unread)
print(f"moved_pin: wrote the shape of {arguments.move} as a polygon")

# Swap the names of the first two pins of a pin order
swapped_pins = []
if arguments.order:
    order_reference, order_new = arguments.order[0]
    if not os.path.isfile(order_new):
        fail(f"{order_new} does not exist")
    with open(order_new) as handle:
        order_lines = handle.readlines()
    rows = [index for index, line in enumerate(order_lines) if line[:1].isdigit()]
    if len(rows) < 2:
        fail(f"{order_new} has fewer than two pins")
    first, second = (order_lines[index].split(",") for index in rows[:2])
    first[1], second[1] = second[1], first[1]
    order_lines[rows[0]], order_lines[rows[1]] = ",".join(first), ",".join(second)
    swapped_pins = [first[1], second[1]]
    swapped = os.path.join(folder, "swapped_" + os.path.basename(order_new))
    with open(swapped, "w") as handle:
        handle.writelines(order_lines)
    print(f"moved_pin: swapped {swapped_pins[0]} and {swapped_pins[1]} in a copy of {order_new}")

# Check the undamaged copy for findings that the faults could hide behind
status, output = run_check(clean, os.path.join(folder, "clean.log"))
print(f"moved_pin: undamaged copy, exit {status}: {output[-1] if output else 'no output'}")
if status not in (0, 1):
    fail("the check did not read the undamaged copy")
for name in (arguments.move, arguments.delete):
    if any(line.startswith(f"check-pins: DIFF {name} ") for line in output):
        fail(f"the undamaged copy already differs at {name}")
if swapped_pins and any(line.startswith(f"check-pins: DIFF {os.path.basename(order_new)} ") for line in output):
    fail(f"{order_new} already differs from {order_reference}")

# Run the check on each damaged copy
FAULTS = [
    ("moved", 1, arguments.move),
    ("deleted", 1, arguments.delete),
    ("unread", 2, arguments.move),
]
missed = 0
for fault, wanted, name in FAULTS:
    status, output = run_check(os.path.join(folder, f"{fault}.lef"), os.path.join(folder, f"{fault}.log"))
    for line in output:
        if line.startswith(("check-pins: DIFF", "check-pins: FAIL, cannot read")):
            print(f"moved_pin:   {line}")
    if wanted == 1:
        findings = [line for line in output if line.startswith(f"check-pins: DIFF {name} ")]
    else:
        findings = [line for line in output[-1:] if line.startswith("check-pins: FAIL, cannot read") and name in line]
    last_line = output[-1] if output else ""
    if status == wanted and findings and last_line.startswith("check-pins: FAIL"):
        print(f"moved_pin: PASS {fault}, {name} found, exit {status}")
    else:
        print(f"moved_pin: FAIL {fault}, exit {status} where {wanted} is expected, "
              f"{len(findings)} findings naming {name}, last line: {last_line or 'none'}")
        missed += 1

# Run the check with the swapped pin order in place of the first one
if swapped_pins:
    FAULTS.append(("swapped", 1, swapped_pins[0]))
    orders = [(order_reference, swapped)] + arguments.order[1:]
    status, output = run_check(clean, os.path.join(folder, "swapped.log"), orders)
    findings = [line for line in output
                if line.startswith(f"check-pins: DIFF {os.path.basename(swapped)} ") and swapped_pins[0] in line]
    for line in findings:
        print(f"moved_pin:   {line}")
    last_line = output[-1] if output else ""
    if status == 1 and len(findings) == 2 and last_line.startswith("check-pins: FAIL"):
        print(f"moved_pin: PASS swapped, rows of {' and '.join(swapped_pins)} found, exit {status}")
    else:
        print(f"moved_pin: FAIL swapped, exit {status} where 1 is expected, {len(findings)} findings naming "
              f"{swapped_pins[0]} where 2 are expected, last line: {last_line or 'none'}")
        missed += 1

if missed:
    print(f"moved_pin: FAIL, {missed} of {len(FAULTS)} faults not found, logs in {folder}")
    sys.exit(1)
print(f"moved_pin: PASS, all {len(FAULTS)} faults found")
