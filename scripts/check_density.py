#!/usr/bin/env python3
# TopMetal1 density of a block GDS

import argparse
import os
import sys
import time

try:
    import klayout.db as db
except ImportError:
    db = None

# TopMetal1 as the kit's density deck counts it: drawing and filler joined, slits cut out
# GDS layer and datatype from the kit's KLayout layer properties (TopMetal1.drawing, .filler, .slit).
TOPMETAL1_DRAWING = (126, 0)
TOPMETAL1_FILLER = (126, 22)
TOPMETAL1_SLIT = (126, 24)

# The deck takes the chip area from prBoundary.drawing, else from EdgeSeal.boundary, else from the
# layout's extent. The flow writes the die on 189/4, which the deck does not read, so a block GDS
# normally falls through to the extent of its top cell.
PR_BOUNDARY = (189, 0)
EDGESEAL_BOUNDARY = (39, 4)

# Global TopMetal1 density, SG13G2 layout rules
TM1_C_MINIMUM = 0.25
TM1_D_MAXIMUM = 0.70

# Local windows are reported only, because the kit has no window rule on TopMetal1.
WINDOW = 500.0
STEP = 250.0

PREFIX = "check-density:"


class CannotCheck(Exception):
    pass


def say(text):
    print(f"{PREFIX} {text}", flush=True)


def percent(ratio):
    return f"{100 * ratio:.2f}%"


def read_top_cell(path, name):
    """Read a GDS and return its layout and the cell to measure."""
    if not path:
        raise CannotCheck("no GDS given (argument or CHECK_DENSITY_GDS)")
    if not os.path.isfile(path):
        raise CannotCheck(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotCheck(f"cannot read {path}: {str(error).splitlines()[0]}")
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise CannotCheck(f"{path} has no cell {name}")
        return layout, cell
    tops = layout.top_cells()
    if not tops:
        raise CannotCheck(f"{path} has no top cell")
    if len(tops) > 1:
        names = ", ".join(cell.name for cell in tops[:5])
        raise CannotCheck(f"{path} has {len(tops)} top cells ({names}), name one with --top")
    return layout, tops[0]


def flat_region(layout, cell, layer):
    """Return every shape of a layer under the cell, flattened, or an empty region."""
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


def window_edges(low, high):
    """Place windows from the low edge at the step, and one more flush with the high edge."""
    if high - low <= WINDOW:
        return [(low, high)]
    starts = []
    start = low
    while start + WINDOW < high:
        starts.append(start)
        start += STEP
    starts.append(high - WINDOW)
    return [(start, start + WINDOW) for start in starts]


def local_densities(layout, metal, chip):
    """Return the density of each window, clipped to the chip, as (density, box in um)."""
    area_unit = layout.dbu ** 2
    extent = chip.bbox().to_dtype(layout.dbu)
    found = []
    for bottom, top in window_edges(extent.bottom, extent.top):
        for left, right in window_edges(extent.left, extent.right):
            box = db.DBox(left, bottom, right, top)
            window = chip & db.Region(box.to_itype(layout.dbu))
            window_area = window.area() * area_unit
            if window_area <= 0:
                continue
            found.append(((metal & window).area() * area_unit / window_area, box))
    return found


def measure(arguments):
    if db is None:
        raise CannotCheck(f"the klayout module is missing from {sys.executable}, run with PYTHON_EXE")

    # Read the layout
    started = time.time()
    say(f"reading {arguments.gds}")
    layout, cell = read_top_cell(arguments.gds, arguments.top)
    area_unit = layout.dbu ** 2
    say(f"top cell {cell.name}, {len(layout.layer_indexes())} layers, read in {time.time() - started:.1f} s")

    # Take the chip area
    chip = None
    for name, layer in (("prBoundary", PR_BOUNDARY), ("EdgeSeal boundary", EDGESEAL_BOUNDARY)):
        boundary = flat_region(layout, cell, layer)
        if not boundary.is_empty():
            chip = boundary.merged()
            source = f"{name} {layer[0]}/{layer[1]}"
            break
    if chip is None:
        if cell.bbox().empty():
            raise CannotCheck(f"cell {cell.name} is empty")
        chip = db.Region(cell.bbox())
        source = f"extent of {cell.name}, no prBoundary {PR_BOUNDARY[0]}/{PR_BOUNDARY[1]} or EdgeSeal boundary " \
                 f"{EDGESEAL_BOUNDARY[0]}/{EDGESEAL_BOUNDARY[1]}"
    chip_area = chip.area() * area_unit
    extent = chip.bbox().to_dtype(layout.dbu)
    if chip_area <= 0:
        raise CannotCheck(f"the chip area from the {source} is zero")
    say(f"chip area from the {source}: {extent.width():.2f} x {extent.height():.2f} um, {chip_area:.0f} um2")

    # Collect TopMetal1
    drawing = flat_region(layout, cell, TOPMETAL1_DRAWING)
    filler = flat_region(layout, cell, TOPMETAL1_FILLER)
    slit = flat_region(layout, cell, TOPMETAL1_SLIT)
    for name, layer, region in (("drawing", TOPMETAL1_DRAWING, drawing), ("filler", TOPMETAL1_FILLER, filler),
                                ("slit", TOPMETAL1_SLIT, slit)):
        say(f"TopMetal1 {name} {layer[0]}/{layer[1]}: {region.count()} shapes")
    if drawing.is_empty() and filler.is_empty():
        raise CannotCheck(f"no TopMetal1 shapes on {TOPMETAL1_DRAWING[0]}/{TOPMETAL1_DRAWING[1]} or "
                          f"{TOPMETAL1_FILLER[0]}/{TOPMETAL1_FILLER[1]} under {cell.name}")
    metal = (drawing + filler).merged() - slit
    metal_area = metal.area() * area_unit
    density = metal_area / chip_area
    say(f"TopMetal1 area {metal_area:.0f} um2 of {chip_area:.0f} um2, global density {percent(density)}")
    return layout, metal, chip, density, started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="?", default=os.environ.get("CHECK_DENSITY_GDS"), help="GDS of the block")
    parser.add_argument("--top", help="cell to measure where the GDS has more than one top cell")
    arguments = parser.parse_args()

    try:
        layout, metal, chip, density, started = measure(arguments)
    except CannotCheck as error:
        say(f"FAIL, cannot check: {error}")
        return 2

    # Judge the global rules
    failed = []
    if density < TM1_C_MINIMUM:
        failed.append("TM1.c")
        say(f"FAIL TM1.c global TopMetal1 density {percent(density)} is below the minimum of {percent(TM1_C_MINIMUM)}")
    else:
        say(f"PASS TM1.c global TopMetal1 density {percent(density)} is at least {percent(TM1_C_MINIMUM)}")
    if density > TM1_D_MAXIMUM:
        failed.append("TM1.d")
        say(f"FAIL TM1.d global TopMetal1 density {percent(density)} is above the maximum of {percent(TM1_D_MAXIMUM)}")
    else:
        say(f"PASS TM1.d global TopMetal1 density {percent(density)} is at most {percent(TM1_D_MAXIMUM)}")

    # Report the local windows
    windows = local_densities(layout, metal, chip)
    lowest = min(windows, key=lambda window: window[0])
    highest = max(windows, key=lambda window: window[0])
    count = f"{len(windows)} window{'' if len(windows) == 1 else 's'}"
    say(f"local density in {count} of {WINDOW:.0f} x {WINDOW:.0f} um stepped by {STEP:.0f} um, not judged: "
        f"lowest {percent(lowest[0])} at {lowest[1]}, highest {percent(highest[0])} at {highest[1]}")

    say(f"finished in {time.time() - started:.1f} s")
    if failed:
        say(f"FAIL, global TopMetal1 density {percent(density)} of {arguments.gds} breaks {' and '.join(failed)}")
        return 1
    say(f"PASS, global TopMetal1 density {percent(density)} of {arguments.gds} is within "
        f"{percent(TM1_C_MINIMUM)} to {percent(TM1_D_MAXIMUM)} (TM1.c, TM1.d)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
