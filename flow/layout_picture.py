# Layout picture of sea_spike

import os
import re
import sys
import time

import pya

started = time.time()


def fail(message):
    print(f"Layout picture: FAIL, {message}")
    sys.exit(1)


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        fail(f"{name} is not set")
    return value


def readable(path, name):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail(f"{name} {path} is missing or unreadable")
    return path


# Take the inputs from the environment
def_path = readable(setting("LAYOUT_DEF"), "LAYOUT_DEF")
picture_path = setting("LAYOUT_PICTURE")
lef_paths = [readable(os.path.join(setting("FLOW_PLATFORM"), "lef", "sg13g2_stdcell.lef"), "cell LEF")]
lef_paths += [readable(path, "memory LEF") for path in setting("FLOW_SRAM_LEFS").split()]
if not os.path.isdir(os.path.dirname(os.path.abspath(picture_path))):
    fail(f"the folder of LAYOUT_PICTURE {picture_path} does not exist")

# Units by instance name prefix, in the order of the legend
# The spectrum sits inside the spike test, so its prefix must come first.
units = [
    ("ingress and history", "u_ingress_history", 0x0072B2),
    ("spectrum", "u_spike_test.u_spectrum", 0xE69F00),
    ("spike test", "u_spike_test", 0xCC79A7),
    ("AR interpolator", "u_ar_interpolator", 0x009E73),
    ("re-filter", "u_refilter", 0xD55E00),
    ("register ring", "u_register_ring", 0x6A3D9A),
]
neutral_color = 0xB4B4B4
trunk_color = 0x101010
memory_color = 0xE4E4E4
frame_color = 0x404040
spare_color = 0xE0002A

# Read the size, class and pin directions of each cell
masters = {}
for path in lef_paths:
    print(f"Reading {path}")
    master = None
    pin = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO" and len(fields) == 2:
                master = {"class": "", "size": None, "inputs": set(), "outputs": set()}
                masters[fields[1]] = master
            elif master is None:
                continue
            elif fields[0] == "CLASS" and pin is None:
                master["class"] = " ".join(fields[1:]).rstrip(" ;")
            elif fields[0] == "SIZE":
                if len(fields) < 4 or fields[2] != "BY":
                    fail(f"{path} line {number}: cannot read the size: {line.strip()}")
                master["size"] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN" and len(fields) == 2:
                pin = fields[1]
            elif fields[0] == "DIRECTION" and pin is not None:
                if fields[1] == "INPUT":
                    master["inputs"].add(pin)
                elif fields[1] == "OUTPUT":
                    master["outputs"].add(pin)
            elif fields[0] == "END" and fields[1:] == [pin]:
                pin = None
for name, master in masters.items():
    if master["size"] is None:
        fail(f"cell {name} has no size in the LEF")
print(f"Views of {len(masters)} cells")

# Read the die and the sections that the picture needs from the DEF
print(f"Reading {def_path}")
with open(def_path) as layout:
    content = layout.read()
units_match = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", content, re.MULTILINE)
die_match = re.search(r"^\s*DIEAREA\s+([-\d\s()]+);", content, re.MULTILINE)
if units_match is None:
    fail("the DEF has no UNITS DISTANCE MICRONS line")
if die_match is None:
    fail("the DEF has no DIEAREA line")
units_per_micron = int(units_match.group(1))
points = [int(value) for value in re.findall(r"-?\d+", die_match.group(1))]
if len(points) < 4 or len(points) % 2:
    fail(f"cannot read the die area: {die_match.group(0).strip()}")
die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))


def section(name):
    start = content.find(f"\n{name} ")
    end = content.find(f"\nEND {name}\n", start)
    if start < 0 or end < 0:
        fail(f"the DEF has no complete {name} section")
    head, _, body = content[start + 1:end + 1].partition("\n")
    count = re.fullmatch(rf"{name}\s+(\d+)\s*;\s*", head)
    if count is None:
        fail(f"cannot read the DEF line: {head}")
    return int(count.group(1)), body


# Take the master, position and orientation of every component
declared, body = section("COMPONENTS")
components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s[^;]*?"
                        r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)[^;]*;", body, re.MULTILINE)
if len(components) != declared or body.count(";") != declared:
    fail(f"{len(components)} of the {declared} components in the DEF can be read as placed, "
         f"in {body.count(';')} statements")

# Take the connections of every net and the routes of the clock nets
declared, body = section("NETS")
statements = body.split(";")[:-1]
if len(statements) != declared or body[body.rfind(";") + 1:].strip():
    fail(f"the DEF declares {declared} nets and holds {len(statements)} net statements")
nets = []
clock_routes = {}
for statement in statements:
    header, plus, properties = statement.partition("+")
    fields = header.split(None, 2)
    if len(fields) < 2 or fields[0] != "-":
        fail(f"cannot read the net statement: {statement.strip()[:200]}")
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", fields[2] if len(fields) > 2 else "")
    use = re.search(r"\+\s*USE\s+(\w+)", statement)
    use = use.group(1) if use else "SIGNAL"
    nets.append((fields[1], use, connections))
    if use == "CLOCK":
        clock_routes[fields[1]] = [line.strip() for line in ("+" + properties).split("\n")
                                   if re.match(r"\s*(\+\s*ROUTED|NEW)\s", line)]
del content, body, statements
print(f"Read {len(components)} components and {len(nets)} nets, {len(clock_routes)} of them clock nets, "
      f"in {time.time() - started:.0f} s")

# Sort the instances into memories, unit cells, gates to trace and neutral cells
# Synthesis names most gates by number, and timing repair names the gates that it rebuilds remap, so the
# unit of these is traced through the nets. Clock tree, repair and port buffers and the reset synchronizers
# stay neutral.
def unit_of(name):
    for index, (label, prefix, color) in enumerate(units):
        if name.startswith(prefix + "."):
            return index
    return None


def memory_label(name):
    bank = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
    if bank:
        return f"history bank {bank.group(1)}"
    if ".u_statistics." in name:
        return "statistics memory"
    if ".u_coefficients." in name:
        return "coefficient memory"
    return None


traced_name = re.compile(r"_\d+_|remap\d+")
spare_name = re.compile(r"(spare_\w+?_\d+)_[a-z]+\d+")
instances = {}
memories = []
spare_groups = {}
for name, master, x, y, orient in components:
    if master not in masters:
        fail(f"component {name} is a {master}, which no LEF holds")
    view = masters[master]
    if view["class"].startswith(("CORE SPACER", "CORE ANTENNACELL")):
        continue
    width, height = (round(size * units_per_micron) for size in view["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(x), int(y)
    box = (x, y, x + width, y + height)
    if view["class"].startswith("BLOCK"):
        label = memory_label(name)
        if label is None:
            fail(f"memory {name} has no name for the picture")
        memories.append((label, box))
        continue
    spare = spare_name.fullmatch(name)
    if spare:
        group = spare_groups.setdefault(spare.group(1), list(box))
        group[:] = [min(group[0], box[0]), min(group[1], box[1]), max(group[2], box[2]), max(group[3], box[3])]
        continue
    unit = unit_of(name)
    kind = "named" if unit is not None else "traced" if traced_name.fullmatch(name) else "neutral"
    instances[name] = [box, kind, unit, master]
if not memories:
    fail("the DEF holds no memory")
print(f"Memories: {', '.join(sorted(label for label, box in memories))}")
print(f"Spare cell groups: {len(spare_groups)}")
print("Cells: " + ", ".join(f"{sum(1 for value in instances.values() if value[1] == kind)} {kind}"
                            for kind in ("named", "traced", "neutral")))

# Trace each numbered gate to the unit of its nearest named cell
# The search runs breadth first over the signal nets, one level at a time, and a gate that meets
# several units at the same distance takes the one that most of its nets lead to.
neighbours = {}
for name, use, connections in nets:
    if use == "SIGNAL":
        members = [instance for instance, pin in connections if instance in instances]
        for instance in members:
            neighbours.setdefault(instance, []).append(members)
frontier = [name for name, value in instances.items() if value[1] == "named"]
reached = {name: instances[name][2] for name in frontier}
levels = 0
while frontier:
    votes = {}
    for name in frontier:
        for members in neighbours.get(name, ()):
            for other in members:
                if other not in reached:
                    votes.setdefault(other, [0] * len(units))[reached[name]] += 1
    for name, counts in votes.items():
        reached[name] = counts.index(max(counts))
    frontier = list(votes)
    levels += 1
untraced = 0
for name, value in instances.items():
    if value[1] == "traced":
        value[2] = reached.get(name)
        untraced += value[2] is None
print(f"Traced the gates in {levels} levels, {untraced} reached no unit and are drawn neutral")
for index, (label, prefix, color) in enumerate(units):
    named = sum(1 for value in instances.values() if value[1] == "named" and value[2] == index)
    traced = sum(1 for value in instances.values() if value[1] == "traced" and value[2] == index)
    print(f"  {label:20s} {named:6d} named {traced:6d} traced")
    if named == 0:
        fail(f"no cell of the {label} is named {prefix}.*")

# Find the clock trunks
# A trunk feeds an input of a cell whose output drives another clock net, which takes in every net
# above the leaf buffers and leaves out the leaf nets.
drives_clock = set()
for name, use, connections in nets:
    if use == "CLOCK":
        for instance, pin in connections:
            if instance in instances and pin in masters[instances[instance][3]]["outputs"]:
                drives_clock.add(instance)
trunks = [name for name, use, connections in nets if use == "CLOCK" and any(
    instance in drives_clock and pin in masters[instances[instance][3]]["inputs"] for instance, pin in connections)]
if not trunks:
    fail("no clock net above the leaf buffers was found")


# Read the wire points of one route
# A route that is only a via or a patch at a pin gives no points.
def wire_points(net, route):
    tokens = route.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
    tokens = tokens[2:] if tokens[0] == "+" else tokens[1:]
    layer = tokens.pop(0)
    points = []
    while tokens:
        token = tokens.pop(0)
        if token == "(":
            if ")" not in tokens[:4]:
                fail(f"clock net {net}: cannot read the route: {route}")
            values = tokens[:tokens.index(")")]
            del tokens[:len(values) + 1]
            if len(values) not in (2, 3) or not points and "*" in values[:2]:
                fail(f"clock net {net}: cannot read the route: {route}")
            x, y = (points[-1][axis] if value == "*" else int(value) for axis, value in enumerate(values[:2]))
            points.append((x, y))
        elif token == "RECT":
            return layer, []
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            tokens.pop(0)
        elif token != "TAPER" and not points:
            fail(f"clock net {net}: cannot read the route: {route}")
    return layer, points if len(points) > 1 else []


wires = []
wire_length = {}
for name in trunks:
    if not clock_routes[name]:
        fail(f"clock trunk {name} has no routed wire")
    for route in clock_routes[name]:
        layer, points = wire_points(name, route)
        for start, end in zip(points, points[1:]):
            wires.append((start, end))
            wire_length[layer] = wire_length.get(layer, 0) + abs(end[0] - start[0]) + abs(end[1] - start[1])
print(f"Clock trunks: {len(trunks)} nets, wire " + ", ".join(
    f"{layer} {length / units_per_micron / 1000:.1f} mm" for layer, length in sorted(wire_length.items())))

# Draw the cells and the trunks, 800 pixels across
picture_width = 800
margin = 8
pixel = (die[2] - die[0]) / (picture_width - 2 * margin)
text_size = round(11 * pixel)
drawing = pya.Layout()
drawing.dbu = 1.0 / units_per_micron
top = drawing.create_cell("sea_spike_picture")
layers = {("unit", index): drawing.layer(10 + index, 0) for index in range(len(units))}
for number, key in enumerate(("neutral", "memory", "die", "trunk", "plate", "label", "spare")):
    layers[key] = drawing.layer(20 + number, 0)

for box, kind, unit, master in instances.values():
    key = "neutral" if unit is None or kind == "neutral" else ("unit", unit)
    top.shapes(layers[key]).insert(pya.Box(*box))
top.shapes(layers["die"]).insert(pya.Box(*die))

half = round(0.5 * pixel)
for (x1, y1), (x2, y2) in wires:
    top.shapes(layers["trunk"]).insert(pya.Box(min(x1, x2) - half, min(y1, y2) - half,
                                               max(x1, x2) + half, max(y1, y2) + half))

# Mark each spare cell group with a square of five pixels about its centre
for x0, y0, x1, y1 in spare_groups.values():
    x = (x0 + x1) // 2
    y = (y0 + y1) // 2
    size = round(2.5 * pixel)
    top.shapes(layers["spare"]).insert(pya.Box(x - size, y - size, x + size, y + size))

# Name each memory on a plate that hides the trunks behind the text
for label, box in memories:
    top.shapes(layers["memory"]).insert(pya.Box(*box))
    lines = [label]
    if box[2] - box[0] < 0.8 * text_size * (len(label) + 2):
        lines = label.split(" ", 1)
    plate_width = round(0.8 * text_size * (max(len(line) for line in lines) + 1))
    plate_height = round(1.6 * text_size * len(lines))
    x = (box[0] + box[2]) // 2
    y = (box[1] + box[3]) // 2
    top.shapes(layers["plate"]).insert(pya.Box(x - plate_width // 2, y - plate_height // 2,
                                               x + plate_width // 2, y + plate_height // 2))
    text = pya.Text("\n".join(lines), pya.Trans(x, y), text_size, 2)
    text.halign = pya.Text.HAlignCenter
    text.valign = pya.Text.VAlignCenter
    top.shapes(layers["label"]).insert(text)

# Add the legend below the die in three columns of four
entries = [(label, ("unit", index)) for index, (label, prefix, color) in enumerate(units)]
entries += [("clock tree and repair buffers", "neutral"), ("clock trunks", "trunk"), ("memory", "memory"),
            ("spare cell groups", "spare")]
row_height = round(18 * pixel)
legend_top = die[1] - round(10 * pixel)
for index, (label, key) in enumerate(entries):
    x = die[0] + (index // 4) * (die[2] - die[0]) // 3
    y = legend_top - (index % 4 + 1) * row_height
    if key == "trunk":
        middle = y + text_size // 2
        top.shapes(layers[key]).insert(pya.Box(x, middle - 3 * half, x + text_size, middle + 3 * half))
    else:
        top.shapes(layers[key]).insert(pya.Box(x, y, x + text_size, y + text_size))
    text = pya.Text(label, pya.Trans(x + text_size + round(6 * pixel), y + text_size // 2), text_size, 2)
    text.valign = pya.Text.VAlignCenter
    top.shapes(layers["label"]).insert(text)
legend_bottom = legend_top - 4 * row_height - round(4 * pixel)

# Colour the layers
view = pya.LayoutView()
view.show_layout(drawing, False)
for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                   ("text-lazy-rendering", "false"), ("apply-text-trans", "true"), ("text-color", "#000000")]:
    view.set_config(key, value)
view.max_hier()
colors = {layers[("unit", index)]: color for index, (label, prefix, color) in enumerate(units)}
colors.update({layers["neutral"]: neutral_color, layers["memory"]: memory_color, layers["die"]: frame_color,
               layers["trunk"]: trunk_color, layers["plate"]: memory_color, layers["label"]: 0x000000,
               layers["spare"]: spare_color})
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    index = drawing.find_layer(properties.source_layer, 0)
    properties.fill_color = colors[index]
    properties.frame_color = frame_color if index in (layers["memory"], layers["die"]) else colors[index]
    properties.dither_pattern = 1 if index == layers["die"] else 0
    properties.width = 1
    view.set_layer_properties(iterator, properties)
    iterator.next()

# Save the picture
micron = drawing.dbu
target = pya.DBox((die[0] - margin * pixel) * micron, legend_bottom * micron,
                  (die[2] + margin * pixel) * micron, (die[3] + margin * pixel) * micron)
picture_height = round(picture_width * target.height() / target.width())
partial_path = picture_path + ".partial.png"
view.save_image_with_options(partial_path, picture_width, picture_height, 0, 3, 0, target, False)
if not os.path.isfile(partial_path) or os.path.getsize(partial_path) == 0:
    fail(f"no picture was written to {partial_path}")
os.replace(partial_path, picture_path)
print(f"Layout picture: PASS, {picture_path}, {picture_width} x {picture_height} pixels, "
      f"{os.path.getsize(picture_path)} bytes, {time.time() - started:.0f} s")
