#!/usr/bin/env python3
# Thin, solid and missing TopMetal1 in copies of a block GDS

import argparse
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHECK = os.path.join(ROOT, "scripts", "check_density.py")
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(CHECK))
import check_density

parser = argparse.ArgumentParser()
parser.add_argument("gds", nargs="?", default=os.environ.get("CHECK_DENSITY_GDS"),
                    help="GDS of the block, which must pass the check")
parser.add_argument("--scratch", default=os.environ.get("FAULT_SCRATCH", os.path.join(ROOT, "build", "faults")))
parser.add_argument("--keep", action="store_true", help="keep the damaged copies after a pass")
arguments = parser.parse_args()

COUNTED = (check_density.TOPMETAL1_DRAWING, check_density.TOPMETAL1_FILLER)


def fail(message):
    print(f"thin_straps: {message}", flush=True)
    print("thin_straps: FAIL", flush=True)
    sys.exit(1)


def run_check(path, log):
    result = subprocess.run([sys.executable, CHECK, path], capture_output=True, text=True)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result.returncode, result.stdout.splitlines()


def is_strap(box):
    return max(box.width(), box.height()) >= 10 * min(box.width(), box.height()) > 0


def thin_straps(layout):
    """Cut every TopMetal1 strap of the top cell to a quarter of its width about its centre."""
    top = layout.top_cell()
    cut = 0
    for layer in COUNTED:
        index = layout.find_layer(*layer)
        if index is None:
            continue
        kept = db.Shapes()
        thinned = []
        for shape in top.shapes(index).each():
            box = shape.bbox()
            rectangle = (shape.is_box() or shape.is_path() or shape.is_polygon()) and shape.polygon.is_box()
            if not rectangle or not is_strap(box):
                kept.insert(shape)
                continue
            centre = box.center()
            if box.height() > box.width():
                quarter = box.width() // 8
                thinned.append(db.Box(centre.x - quarter, box.bottom, centre.x + quarter, box.top))
            else:
                quarter = box.height() // 8
                thinned.append(db.Box(box.left, centre.y - quarter, box.right, centre.y + quarter))
        top.shapes(index).clear()
        top.shapes(index).insert(kept)
        for box in thinned:
            top.shapes(index).insert(box)
        cut += len(thinned)
    return cut


def cover_die(layout):
    """Draw one TopMetal1 plate over the whole top cell."""
    top = layout.top_cell()
    index = layout.layer(*check_density.TOPMETAL1_DRAWING)
    top.shapes(index).insert(top.bbox())
    return 1


def remove_topmetal1(layout):
    """Clear every datatype of the TopMetal1 layer in every cell."""
    cleared = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == check_density.TOPMETAL1_DRAWING[0]:
            layout.clear_layer(index)
            cleared += 1
    return cleared


# Damaged copies, each with its expected exit status and finding
# The thin copy keeps the pin shapes (126/2) at full width, so a check that counted pins would miss it.
FAULTS = [
    ("thin", thin_straps, "straps cut to a quarter of their width", 1, "check-density: FAIL TM1.c "),
    ("solid", cover_die, "TopMetal1 plate over the die", 1, "check-density: FAIL TM1.d "),
    ("none", remove_topmetal1, "no TopMetal1 at all", 2, "check-density: FAIL, cannot check: no TopMetal1 shapes"),
]

# Check the undamaged GDS, which every fault must turn from a pass
if not arguments.gds or not os.path.isfile(arguments.gds):
    fail(f"no GDS at {arguments.gds or '(none given)'}")
if check_density.db is None:
    fail(f"the klayout module is missing from {sys.executable}")
db = check_density.db
folder = os.path.join(arguments.scratch, "thin_straps")
os.makedirs(folder, exist_ok=True)
print(f"thin_straps: checking the undamaged {arguments.gds}", flush=True)
status, output = run_check(arguments.gds, os.path.join(folder, "clean.log"))
print(f"thin_straps: undamaged, exit {status}: {output[-1] if output else 'no output'}", flush=True)
if status != 0:
    fail("the undamaged GDS does not pass, so no damage could be told from it")

# Read the GDS once and damage a duplicate for each fault
original = db.Layout()
original.read(arguments.gds)
if len(original.top_cells()) != 1:
    fail(f"{arguments.gds} has {len(original.top_cells())} top cells where one is handled")

missed = 0
for fault, damage, description, wanted, finding in FAULTS:
    layout = original.dup()
    changed = damage(layout)
    if not changed:
        fail(f"nothing to damage for the {fault} copy ({description})")
    path = os.path.join(folder, f"{fault}.gds")
    layout.write(path)
    layout._destroy()
    print(f"thin_straps: wrote {path}, {description} ({changed} changed)", flush=True)

    # Run the check on the copy
    status, output = run_check(path, os.path.join(folder, f"{fault}.log"))
    for line in output:
        if "FAIL" in line or "global density" in line:
            print(f"thin_straps:   {line}", flush=True)
    last_line = output[-1] if output else ""
    found = any(line.startswith(finding) for line in output)
    if status == wanted and found and last_line.startswith("check-density: FAIL"):
        print(f"thin_straps: PASS {fault}, exit {status} with '{finding.strip()}'", flush=True)
        if not arguments.keep:
            os.remove(path)
    else:
        print(f"thin_straps: FAIL {fault}, exit {status} where {wanted} is expected, "
              f"'{finding.strip()}' {'found' if found else 'missing'}, last line: {last_line or 'none'}", flush=True)
        missed += 1

if missed:
    print(f"thin_straps: FAIL, {missed} of {len(FAULTS)} faults not found, copies and logs in {folder}")
    sys.exit(1)
print(f"thin_straps: PASS, all {len(FAULTS)} faults found, logs in {folder}")
