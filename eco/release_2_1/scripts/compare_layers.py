#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files"""

import argparse
import collections
import re
import sys

import klayout.db as db


def layer_key(layout, index):
    info = layout.get_info(index)
    return (info.layer, info.datatype)


def shape_set(cell, index):
    """Every shape of one cell on one layer, as hashable text."""
    return collections.Counter(str(shape.polygon if shape.is_polygon() or shape.is_box() or shape.is_path() else shape)
                               for shape in cell.shapes(index).each())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--map", required=True, help="the kit's layer properties (.lyp) or map, for the layer names")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    # Name the layers from the kit's map
    names = {}
    with open(arguments.map) as lines:
        text = lines.read()
    for name, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", text):
        names.setdefault((int(layer), int(datatype)), name)
    for line in text.splitlines():
        fields = line.split()
        if len(fields) >= 4 and not line.startswith("#") and fields[2].isdigit() and fields[3].isdigit():
            names.setdefault((int(fields[2]), int(fields[3])), fields[0])

    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        layout.read(path)
        if layout.top_cell() is None:
            sys.exit(f"compare: {path} has no top cell")
        layouts.append(layout)
        print(f"compare: read {path}, top cell {layout.top_cell().name}, {layout.cells()} cells, {layout.layers()} layers")
    before, after = layouts
    if before.top_cell().name != after.top_cell().name or before.dbu != after.dbu:
        sys.exit("compare: the two files have different top cells or units")
    changed = collections.defaultdict(list)

    # Compare the instances of the top cell
    # An instance that is added, removed or moved changes every layer that its cell draws.
    def instances(layout):
        return collections.Counter((layout.cell(inst.cell_index).name, str(inst.trans), str(inst.cplx_trans))
                                   for inst in layout.top_cell().each_inst())
    placed = [instances(layout) for layout in layouts]
    differing = (placed[0] - placed[1]) + (placed[1] - placed[0])
    print(f"compare: {sum(placed[0].values())} and {sum(placed[1].values())} instances in the top cell, {sum(differing.values())} differ")
    cells_touched = {name for name, _, _ in differing}

    # Compare every cell below the top by its shapes on every layer
    for layout_index, layout in enumerate(layouts):
        other = layouts[1 - layout_index]
        for cell in layout.each_cell():
            if cell.cell_index() == layout.top_cell().cell_index():
                continue
            if other.cell(cell.name) is None:
                cells_touched.add(cell.name)
    for cell in before.each_cell():
        twin = after.cell(cell.name)
        if cell.cell_index() == before.top_cell().cell_index() or twin is None:
            continue
        for index in before.layer_indexes():
            key = layer_key(before, index)
            other_index = after.find_layer(*key)
            theirs = shape_set(twin, other_index) if other_index is not None else collections.Counter()
            if shape_set(cell, index) != theirs:
                changed[key].append(f"cell {cell.name}")
    for name in sorted(cells_touched):
        for layout in layouts:
            cell = layout.cell(name)
            if cell is None:
                continue
            for index in layout.layer_indexes():
                if not cell.bbox_per_layer(index).empty():
                    changed[layer_key(layout, index)].append(f"instances of {name}")

    # Compare the shapes drawn in the top cell itself, layer by layer
    keys = sorted({layer_key(layout, index) for layout in layouts for index in layout.layer_indexes()})
    top_counts = {}
    for key in keys:
        sets = []
        for layout in layouts:
            index = layout.find_layer(*key)
            sets.append(shape_set(layout.top_cell(), index) if index is not None else collections.Counter())
        removed = sum((sets[0] - sets[1]).values())
        added = sum((sets[1] - sets[0]).values())
        top_counts[key] = (sum(sets[0].values()), removed, added)
        if removed or added:
            changed[key].append(f"{removed} shapes removed and {added} added in the top cell")
        print(f"compare: {key[0]}/{key[1]} {names.get(key, '')}: {sum(sets[0].values())} top-cell shapes, {removed} removed, {added} added")

    # Write the report
    with open(arguments.report, "w") as report:
        report.write(f"# {arguments.after} against {arguments.before}, written by scripts/compare_layers.py\n")
        report.write("layer datatype name top_shapes removed added changed\n")
        for key in keys:
            shapes, removed, added = top_counts[key]
            report.write(f"{key[0]} {key[1]} {names.get(key, '-')} {shapes} {removed} {added} {'yes' if changed.get(key) else 'no'}\n")
        for key in keys:
            for reason in changed.get(key, [])[:5]:
                report.write(f"# {key[0]}/{key[1]} {names.get(key, '')}: {reason}\n")
    listed = [f"{names.get(key, key[0])}/{key[1]}" for key in keys if changed.get(key)]
    print(f"compare: {len(listed)} of {len(keys)} layers differ: {', '.join(listed) if listed else 'none'}")
    print(f"compare: wrote {arguments.report}")


if __name__ == "__main__":
    main()
