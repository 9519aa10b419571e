#!/usr/bin/env python3
"""Spare cell plan of release 2.1"""

import argparse
import math
import random
import re
import sys

# Reach and drive limits, in um
# A NOR, AND-OR or multiplexer spare drives at most 150 um before its group's buffer goes in front of
# the wire, no new wire may span more than 250 um, and a tapped net keeps the fanout of eight.
DRIVE_REACH = 150.0
WIRE_LIMIT = 250.0
FANOUT_LIMIT = 8
WEAK_ROLES = {"nor", "aoi", "mux"}

# Cells of a function and the pins that it takes
# Each entry maps the function's inputs in order to pins, and the pins left on a tie, by level.
ROLES = {
    "nand": [("nand", ["A", "B"], {}), ("aoi", ["A1", "A2"], {"B1": "low"})],
    "nor": [("nor", ["A", "B"], {}), ("aoi", ["A1", "B1"], {"A2": "high"})],
    "and": [("mux", ["S", "A1"], {"A0": "low"})],
    "orn": [("mux", ["A1", "S"], {"A0": "high"})],
    "aoi": [("aoi", ["A1", "A2", "B1"], {})],
    "inv": [("inv", ["A"], {})],
    "buf": [("buf", ["A"], {})],
}
OUTPUTS = {"nand": "Y", "nor": "Y", "aoi": "Y", "inv": "Y", "mux": "X", "buf": "X"}

# Registers of release 2.0
COUNTERS = [
    ("short_sweeps_full", "u_ingress_history.u_ingress.count_short$_DFF_PP0_",
     "u_ingress_history.u_ingress.short_sweeps\\[{}\\]$_DFFE_PP0P_", 16),
    ("overruns_full", "u_ingress_history.u_ingress.count_overrun$_DFF_PP0_",
     "u_ingress_history.u_ingress.overruns\\[{}\\]$_DFFE_PP0P_", 16),
    ("dropped_full", "u_register_ring.u_ring_node.drop$_DFF_PP0_",
     "u_register_ring.u_ring_node.dropped\\[{}\\]$_DFFE_PP0P_", 8),
]
# The net on _149179_/Y carries bit 0 of the register read on the address byte, and the net on
# _120787_/Y is low exactly while ring_in is 0x00 (see the specification, section Release 2.1).
IDENTIFIER_VALUE = "_149179_/Y"
IDENTIFIER_ADDRESS = "_120787_/Y"


def read_def(path):
    """Return cell places (um, centre), unit, and the nets' pins."""
    places = {}
    nets = {}
    units = 1000
    section = None
    with open(path) as lines:
        text = lines.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if match:
        units = int(match.group(1))
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)(?:\s+\+ \w+)*?\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
        name, master, x, y = match.groups()
        places[name] = (master, int(x) / units, int(y) / units)
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for match in re.finditer(r"^\s*- (\S+)((?:\s+\( [^)]* \))*)", body, re.M):
        name, pins = match.groups()
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", pins)
    return places, nets, units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True, help="spare_cells.rpt of the placement")
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--steps", type=int, default=200000)
    parser.add_argument("--restarts", type=int, default=4)
    arguments = parser.parse_args()

    print(f"plan: reading {arguments.def_path}")
    places, nets, units = read_def(arguments.def_path)
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    print(f"plan: {len(places)} cells and {len(nets)} nets")

    # Place the spare gates by group
    groups = {}
    with open(arguments.spares) as report:
        for line in report:
            fields = line.split()
            if fields and fields[0].startswith("spare_"):
                groups[fields[0][len("spare_"):]] = fields[1]
    slots = []
    for name, (master, x, y) in places.items():
        match = re.match(r"^spare_(.+_\d+)_(nand|nor|mux|aoi|inv|buf)(\d)$", name)
        if match and match.group(1) in groups:
            slots.append((name, match.group(1), match.group(2), (x + 2.0, y + 1.9)))
    if not slots:
        sys.exit("plan: no spare gates in the DEF")
    print(f"plan: {len(slots)} spare gates in {len(groups)} groups")

    def where(inst):
        if inst not in places:
            sys.exit(f"plan: no cell {inst} in the DEF")
        master, x, y = places[inst]
        return (x + 2.0, y + 1.9)

    def net_of(pin):
        inst, name = pin.rsplit("/", 1)
        key = (inst, name)
        if key not in pin_net:
            sys.exit(f"plan: no net on {pin}")
        return pin_net[key]

    # Build the logic
    # gates: name -> [function, sources]; a source is ('pin', INST/PIN) or ('gate', NAME).
    gates = {}
    order = []
    moves = []

    def gate(name, function, sources):
        gates[name] = [function, sources]
        order.append(name)
        return ("gate", name)

    def bisect(items):
        if len(items) <= 1:
            return items
        xs = [item[1][0] for item in items]
        ys = [item[1][1] for item in items]
        axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
        items = sorted(items, key=lambda item: item[1][axis])
        half = len(items) // 2
        return bisect(items[:half]) + bisect(items[half:])

    for name, register, bit_pattern, width in COUNTERS:
        bits = [bit_pattern.format(bit) for bit in range(width)]
        items = bisect([(bit, where(bit)) for bit in bits])
        sources = [("pin", bit + "/Q") for bit, _ in items]
        terms = []
        for quad in range(width // 4):
            a, b, c, d = sources[4 * quad:4 * quad + 4]
            low = gate(f"{name}_quad{quad}_low", "nand", [a, b])
            high = gate(f"{name}_quad{quad}_high", "nand", [c, d])
            terms.append(gate(f"{name}_quad{quad}", "nor", [low, high]))
        pair = 0
        while len(terms) > 2:
            terms = [gate(f"{name}_pair{pair + index}", "and", terms[2 * index:2 * index + 2]) for index in range(len(terms) // 2)]
            pair += len(terms)
        enable = ("pin", register + "/Q")
        inverted = gate(f"{name}_enable_n", "inv", [enable])
        gated = gate(f"{name}_enable", "aoi", terms + [inverted])
        net = net_of(register + "/Q")
        loads = [f"{inst}/{pin}" for inst, pin in nets[net] if (inst, pin) != tuple(register.rsplit("/", 1)) and pin not in ("Q", "SCD")]
        if not loads:
            sys.exit(f"plan: {register} drives no functional load")
        for load in loads:
            moves.append((load, gated[1]))
    value_loads = [f"{inst}/{pin}" for inst, pin in nets[net_of(IDENTIFIER_VALUE)] if f"{inst}/{pin}" != IDENTIFIER_VALUE]
    if len(value_loads) != 1:
        sys.exit(f"plan: {IDENTIFIER_VALUE} drives {len(value_loads)} loads, where one is expected")
    identifier = gate("identifier_bit", "orn", [("pin", IDENTIFIER_VALUE), ("pin", IDENTIFIER_ADDRESS)])
    moves.append((value_loads[0], identifier[1]))
    print(f"plan: {len(gates)} gates, {len(moves)} loads moved")

    # Check the fanout of the tapped nets
    taps = {}
    for name in order:
        for source in gates[name][1]:
            if source[0] == "pin":
                taps[net_of(source[1])] = taps.get(net_of(source[1]), 0) + 1
    for load, _ in moves:
        net = net_of(load)
        taps[net] = taps.get(net, 0) - 1
    for net, added in taps.items():
        count = sum(1 for inst, pin in nets[net] if pin not in ("Q", "Y", "X")) + added
        if count > FANOUT_LIMIT:
            sys.exit(f"plan: {net} would drive {count} inputs, over the fanout of {FANOUT_LIMIT}")

    # Consumers of every gate output
    consumers = {name: [] for name in order}
    for name in order:
        for source in gates[name][1]:
            if source[0] == "gate":
                consumers[source[1]].append(("gate", name))
    for load, name in moves:
        consumers[name].append(("pin", load.rsplit("/", 1)[0]))

    # Points where a tap can leave its net: every pin that stays on it
    # A new load can join the wire at its nearest pin, so that distance counts, not the driver's.
    moved = {load for load, _ in moves}
    tap_points = {}
    for name in order:
        for source in gates[name][1]:
            if source[0] == "pin":
                tap_points[source[1]] = [where(inst) for inst, pin in nets[net_of(source[1])] if f"{inst}/{pin}" not in moved]

    # Candidate spares of each gate
    # Only spares within 350 um of the centre of its function's taps and loads are tried.
    anchors = {}
    for name in order:
        prefix = next((counter for counter, _, _, _ in COUNTERS if name.startswith(counter + "_")), "identifier")
        points = anchors.setdefault(prefix, [])
        for source in gates[name][1]:
            if source[0] == "pin":
                points.extend(tap_points[source[1]])
    for load, name in moves:
        prefix = next((counter for counter, _, _, _ in COUNTERS if name.startswith(counter + "_")), "identifier")
        anchors[prefix].append(where(load.rsplit("/", 1)[0]))
    candidates = {}
    for name in order:
        prefix = next((counter for counter, _, _, _ in COUNTERS if name.startswith(counter + "_")), "identifier")
        points = anchors[prefix]
        cx = sum(point[0] for point in points) / len(points)
        cy = sum(point[1] for point in points) / len(points)
        roles = [role for role, _, _ in ROLES[gates[name][0]]]
        candidates[name] = [index for index, slot in enumerate(slots)
                            if slot[2] in roles and abs(slot[3][0] - cx) + abs(slot[3][1] - cy) <= 350]
        if not candidates[name]:
            sys.exit(f"plan: no spare for {name} within 350 um")

    # Cost of an assignment
    # Each output counts its wire to every load, a weak output beyond the drive reach costs its
    # group's buffer, and a wire beyond the limit or a second buffer in one group is ruled out.
    def cost(assign):
        total = 0.0
        buffers = {}
        for name in order:
            slot = slots[assign[name]]
            x, y = slot[3]
            for source in gates[name][1]:
                if source[0] == "pin":
                    distance = min(abs(sx - x) + abs(sy - y) for sx, sy in tap_points[source[1]])
                    total += distance + 4 * max(0.0, distance - DRIVE_REACH)
                    if distance > WIRE_LIMIT:
                        total += 10000 + 100 * (distance - WIRE_LIMIT)
            span = 0.0
            for kind, other in consumers[name]:
                ox, oy = slots[assign[other]][3] if kind == "gate" else where(other)
                distance = abs(ox - x) + abs(oy - y)
                total += distance + 4 * max(0.0, distance - DRIVE_REACH)
                span = max(span, distance)
            if span > WIRE_LIMIT:
                total += 10000 + 100 * (span - WIRE_LIMIT)
            if slot[2] in WEAK_ROLES and span > DRIVE_REACH:
                buffers[slot[1]] = buffers.get(slot[1], 0) + 1
                total += 100
        for group, count in buffers.items():
            if count > 1:
                total += 10000 * (count - 1)
        return total, buffers

    # Start from a greedy assignment, then anneal
    random.seed(arguments.seed)
    used = set()
    assign = {}
    for name in order:
        points = []
        for source in gates[name][1]:
            if source[0] == "pin":
                points.append(where(source[1].rsplit("/", 1)[0]))
            else:
                points.append(slots[assign[source[1]]][3])
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        best = min((index for index in candidates[name] if index not in used),
                   key=lambda index: abs(slots[index][3][0] - x) + abs(slots[index][3][1] - y))
        assign[name] = best
        used.add(best)
    start, _ = cost(assign)
    print(f"plan: greedy assignment costs {start:.0f}")
    greedy = dict(assign)
    best_assign = dict(assign)
    best_cost = start
    for restart in range(arguments.restarts):
        random.seed(arguments.seed + restart)
        assign = dict(greedy)
        current = start
        temperature = 200.0
        for step in range(arguments.steps):
            name = random.choice(order)
            choice = random.choice(candidates[name])
            trial = dict(assign)
            holder = next((other for other, index in assign.items() if index == choice), None)
            if holder is not None:
                if assign[name] not in candidates[holder]:
                    continue
                trial[holder] = assign[name]
            trial[name] = choice
            value, _ = cost(trial)
            if value < current or random.random() < math.exp((current - value) / temperature):
                assign = trial
                current = value
                if value < best_cost:
                    best_cost = value
                    best_assign = dict(trial)
            temperature = max(1.0, 200.0 * (1 - step / arguments.steps))
        print(f"plan: restart {restart + 1} of {arguments.restarts} ends at {current:.0f}, best {best_cost:.0f}")
    assign = best_assign
    total, buffers = cost(assign)
    print(f"plan: annealed assignment costs {total:.0f}")
    if total >= 10000:
        for group, count in buffers.items():
            if count > 1:
                print(f"plan: group {group} would need {count} buffers")
        for name in order:
            x, y = slots[assign[name]][3]
            for source in gates[name][1]:
                if source[0] == "pin":
                    distance = min(abs(sx - x) + abs(sy - y) for sx, sy in tap_points[source[1]])
                    if distance > WIRE_LIMIT:
                        print(f"plan: {name} on {slots[assign[name]][0]} taps {source[1]} {distance:.0f} um away")
            for kind, other in consumers[name]:
                ox, oy = slots[assign[other]][3] if kind == "gate" else where(other)
                if abs(ox - x) + abs(oy - y) > WIRE_LIMIT:
                    print(f"plan: {name} on {slots[assign[name]][0]} drives {other} {abs(ox - x) + abs(oy - y):.0f} um away")
        sys.exit("plan: no assignment keeps every wire within its limits")

    # Put the buffers in
    buffered = {}
    for name in list(order):
        slot = slots[assign[name]]
        x, y = slot[3]
        span = max(abs((slots[assign[other]][3] if kind == "gate" else where(other))[0] - x) +
                   abs((slots[assign[other]][3] if kind == "gate" else where(other))[1] - y)
                   for kind, other in consumers[name])
        if slot[2] in WEAK_ROLES and span > DRIVE_REACH:
            buffer_slot = next(index for index, other in enumerate(slots) if other[1] == slot[1] and other[2] == "buf")
            if buffer_slot in assign.values():
                sys.exit(f"plan: the buffer of group {slot[1]} is taken")
            buffered[name] = (f"{name}_buffer", buffer_slot, span)

    # Write the plan
    with open(arguments.output, "w") as plan:
        plan.write("# Spare cell plan of release 2.1\n")
        plan.write(f"# Generated by eco/plan_spares.py from the routed DEF of release 2.0 (seed {arguments.seed}, "
                   f"{arguments.restarts} restarts of {arguments.steps} steps); do not edit.\n\n")
        plan.write("# Gates: name, function, spare cell, inputs by pin, output pin\n")
        plan.write("# An input is the net on a pin of release 2.0 (pin), a gate's output (gate) or a tie.\n")
        plan.write("set eco_gates {\n")
        for name in order:
            function, sources = gates[name]
            slot = slots[assign[name]]
            role, pins, ties = next(entry for entry in ROLES[function] if entry[0] == slot[2])
            connections = []
            for pin, source in zip(pins, sources):
                if source[0] == "gate" and source[1] in buffered:
                    source = ("gate", buffered[source[1]][0])
                connections.append(f"{{{pin} {source[0]} {{{source[1]}}}}}")
            for pin, level in ties.items():
                connections.append(f"{{{pin} tie {level}}}")
            x, y = slot[3]
            plan.write(f"    {{{name} {function} {slot[0]} {{{' '.join(connections)}}} {OUTPUTS[role]}}}\n")
            if name in buffered:
                buffer_name, buffer_slot, span = buffered[name]
                plan.write(f"    {{{buffer_name} buf {slots[buffer_slot][0]} {{{{A gate {name}}}}} X}}\n")
        plan.write("}\n\n")
        plan.write("# Loads that move to a gate's output\n")
        plan.write("set eco_moves {\n")
        for load, name in moves:
            target = buffered[name][0] if name in buffered else name
            plan.write(f"    {{{{{load}}} {target}}}\n")
        plan.write("}\n")

    # Report the plan
    print(f"plan: {len(order)} gates and {len(buffered)} buffers in {len({slots[index][1] for index in assign.values()})} groups")
    for name in order:
        slot = slots[assign[name]]
        x, y = slot[3]
        inputs = []
        for source in gates[name][1]:
            if source[0] == "pin":
                inputs.append(min(abs(sx - x) + abs(sy - y) for sx, sy in tap_points[source[1]]))
            else:
                sx, sy = slots[assign[source[1]]][3]
                inputs.append(abs(sx - x) + abs(sy - y))
        span = max(abs((slots[assign[other]][3] if kind == "gate" else where(other))[0] - x) +
                   abs((slots[assign[other]][3] if kind == "gate" else where(other))[1] - y)
                   for kind, other in consumers[name])
        note = f", buffered by {slots[buffered[name][1]][0]}" if name in buffered else ""
        print(f"plan:   {name:32s} {function_of(gates, name):5s} {slot[0]:36s} inputs {' '.join(f'{value:.0f}' for value in inputs)} um, output {span:.0f} um{note}")
    print(f"plan: wrote {arguments.output}")


def function_of(gates, name):
    return gates[name][0]


if __name__ == "__main__":
    main()
