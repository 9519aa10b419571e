#!/usr/bin/env python3
# Utilization fault in a placed DEF copy

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("damaged")
parser.add_argument("--fault", choices=["cells", "core"], required=True)
parser.add_argument("--lef", help="standard-cell LEF, for the size of the added cell")
parser.add_argument("--cell", default="sg13g2_buf_16")
parser.add_argument("--points", type=float, default=3.0, help="cell area to add, in points of the core")
parser.add_argument("--taller", type=float, default=0.10, help="share of the core height to add")
arguments = parser.parse_args()

if os.path.abspath(arguments.def_file) == os.path.abspath(arguments.damaged):
    sys.exit("fault: the damaged copy must not replace the DEF")
with open(arguments.def_file) as source:
    text = source.read()

units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE).group(1))
rows = []
for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$", text, re.MULTILINE):
    name, site, x, y, orient, count, lines, step_x, step_y = match.groups()
    rows.append((site, int(x), int(y), orient, int(count), int(step_x)))
if not rows:
    sys.exit(f"fault: no rows in {arguments.def_file}")
left = min(row[1] for row in rows)
right = max(row[1] + row[4] * row[5] for row in rows)
bottom = min(row[2] for row in rows)
top = max(row[2] for row in rows)
levels = sorted({row[2] for row in rows})
if len(levels) < 2:
    sys.exit(f"fault: too few rows in {arguments.def_file}")
row_height = min(upper - lower for lower, upper in zip(levels, levels[1:]))
core = (right - left) * (top + row_height - bottom)
print(f"fault: {len(rows)} rows, core {(right - left) / units:.2f} x {(top + row_height - bottom) / units:.2f} um")

if arguments.fault == "cells":
    # Add buffers at the core origin until the cell area grows by the given points
    if not arguments.lef:
        sys.exit("fault: --lef is needed to size the added cells")
    with open(arguments.lef) as source:
        lef = source.read()
    size = re.search(rf"^MACRO {arguments.cell}\s*$.*?^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", lef, re.MULTILINE | re.DOTALL)
    if size is None:
        sys.exit(f"fault: no {arguments.cell} in {arguments.lef}")
    cell_area = float(size.group(1)) * float(size.group(2)) * units * units
    added = int(arguments.points / 100 * core / cell_area) + 1
    header = re.search(r"^COMPONENTS (\d+) ;$", text, re.MULTILINE)
    if header is None:
        sys.exit(f"fault: no COMPONENTS section in {arguments.def_file}")
    lines = "".join(f"    - fault_cell_{index} {arguments.cell} + PLACED ( {left} {bottom} ) N ;\n" for index in range(added))
    end = text.index("END COMPONENTS", header.end())
    text = text[:header.start()] + f"COMPONENTS {int(header.group(1)) + added} ;" + text[header.end():end] + lines + text[end:]
    print(f"fault: added {added} {arguments.cell}, {added * cell_area / units / units:.0f} um2")
else:
    # Add full-width rows above the top row and raise the die edge with them
    added = int(arguments.taller * (top + row_height - bottom) / row_height) + 1
    site = rows[0][0]
    orients = {row[2]: row[3] for row in rows}
    flip = {"N": "FS", "FS": "N"}
    orient = orients[top]
    lines = ""
    for index in range(added):
        orient = flip.get(orient, "N")
        y = top + (index + 1) * row_height
        lines += f"ROW FAULT_ROW_{index} {site} {left} {y} {orient} DO {(right - left) // rows[0][5]} BY 1 STEP {rows[0][5]} 0 ;\n"
    last = list(re.finditer(r"^ROW .*\n", text, re.MULTILINE))[-1]
    text = text[:last.end()] + lines + text[last.end():]
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", text, re.MULTILINE)
    if die is None:
        sys.exit(f"fault: no rectangular DIEAREA in {arguments.def_file}")
    raised = int(die.group(4)) + added * row_height
    text = text[:die.start()] + f"DIEAREA ( {die.group(1)} {die.group(2)} ) ( {die.group(3)} {raised} ) ;" + text[die.end():]
    print(f"fault: added {added} rows, core {(top + (added + 1) * row_height - bottom) / units:.2f} um tall")

with open(arguments.damaged, "w") as target:
    target.write(text)
print(f"fault: wrote {arguments.damaged}")
