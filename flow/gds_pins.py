# Block pins in the GDS of sea_spike

import re
import pya

# Read the drawing and pin datatypes of each metal from the layer map
drawing = {}
pin = {}
with open(layer_map) as map_file:
    for line in map_file:
        fields = line.split()
        if len(fields) != 4 or line.startswith("#") or not re.match(r"(Top)?Metal\d$", fields[0]):
            continue
        purposes = fields[1].split(",")
        if "NET" in purposes:
            drawing[fields[0]] = (int(fields[2]), int(fields[3]))
        elif "PIN" in purposes:
            pin[fields[0]] = (int(fields[2]), int(fields[3]))

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
print(f"Reading {input}, top cell {top.name}")

# Draw each top-level pin shape that lacks metal under it
# A wire of the chip that meets a pin on its pin datatype alone stops short of the block.
total = 0
copied = 0
for metal, (number, pin_type) in sorted(pin.items()):
    if metal not in drawing:
        continue
    pin_layer = layout.find_layer(number, pin_type)
    if pin_layer is None:
        continue
    draw_layer = layout.layer(*drawing[metal])
    pins = pya.Region(top.shapes(pin_layer))
    metal_region = pya.Region(top.shapes(draw_layer))
    missing = pins - metal_region
    total += pins.count()
    copied += missing.count()
    top.shapes(draw_layer).insert(missing)
    print(f"{metal}: {pins.count()} pin shapes on {number}/{pin_type}, {missing.count()} drawn on {number}/{drawing[metal][1]} now")

layout.write(output)
print(f"GDS pins: {total} pin shapes, {copied} of them drawn on the metal layer here; wrote {output}")
