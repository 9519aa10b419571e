#!/usr/bin/env python3
# Heavy clock leaf and data net in a SPEF copy

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("damaged")
parser.add_argument("--factor", type=float, default=40.0, help="multiplier of each damaged net's capacitance")
parser.add_argument("--least", type=float, default=0.25,
                    help="least total capacitance of a damaged net, in the SPEF's capacitance unit")
parser.add_argument("--pins", help="file that receives the pins of the damaged nets, one 'kind pin' a line")
arguments = parser.parse_args()

if os.path.abspath(arguments.spef) == os.path.abspath(arguments.damaged):
    sys.exit("fault: the damaged copy must not replace the SPEF")

REGISTER = re.compile(r"sg13g2_s?df")
REPEATER = re.compile(r"sg13g2_(buf|inv)_")
names = {}


# Give a pin's timer name, with the name map undone and escapes dropped
def pin_name(node):
    instance, _, pin = node.rpartition(":")
    return names.get(instance, instance).replace("\\", "") + "/" + pin


# Sort a net by its connections, or give None
def kind_of(connections):
    drivers = [(pin, cell) for pin, direction, cell in connections if direction == "O"]
    loads = [(pin, cell) for pin, direction, cell in connections if direction == "I"]
    if len(drivers) != 1 or any("\\" in pin_name(pin) for pin, _, _ in connections):
        return None
    pin, cell = drivers[0]
    clocked = [load for load in loads if load[0].endswith(":CLK") and REGISTER.match(load[1])]
    if REPEATER.match(cell) and len(clocked) >= 2 and len(clocked) == len(loads):
        return "clock"
    if REGISTER.match(cell) and pin.endswith(":Q") and loads and not any(load[0].endswith(":CLK") for load in loads):
        return "data"
    return None


# Scale the capacitances of one net section, by the factor or more, so the net reaches the least total
# A short register output net can stay under the transition limit at 40 times its capacitance.
def scale(section):
    total = float(section[0].split()[2])
    factor = max(arguments.factor, arguments.least / total) if total > 0 else arguments.factor
    scaled = []
    in_caps = False
    for line in section:
        fields = line.split()
        if fields and fields[0] == "*D_NET":
            line = f"{fields[0]} {fields[1]} {float(fields[2]) * factor:g}\n"
        elif fields and fields[0].startswith("*"):
            in_caps = fields[0] == "*CAP"
        elif in_caps and len(fields) in (3, 4):
            line = " ".join(fields[:-1] + [f"{float(fields[-1]) * factor:g}"]) + "\n"
        scaled.append(line)
    return scaled, factor


damaged = {}
pins = []
section = None
with open(arguments.spef) as source, open(arguments.damaged, "w") as target:
    in_map = False
    for line in source:
        fields = line.split()
        if section is None:
            if fields and fields[0] == "*NAME_MAP":
                in_map = True
            elif fields and fields[0].startswith("*") and len(fields) != 2:
                in_map = False
            if in_map and len(fields) == 2 and fields[0].startswith("*"):
                names[fields[0]] = fields[1]
            if fields and fields[0] == "*D_NET":
                section = [line]
                continue
            target.write(line)
            continue
        section.append(line)
        if fields and fields[0] == "*END":
            # Damage the first clock leaf and the first register output met
            connections = []
            in_conn = False
            for entry in section:
                words = entry.split()
                if words and words[0] in ("*CONN", "*CAP", "*RES"):
                    in_conn = words[0] == "*CONN"
                elif in_conn and len(words) >= 5 and words[0] in ("*I", "*P") and words[3] == "*D":
                    connections.append((words[1], words[2], words[4]))
            kind = kind_of(connections)
            if kind is not None and kind not in damaged:
                net = section[0].split()[1]
                damaged[kind] = names.get(net, net)
                pins += [f"{kind} {pin_name(pin)}\n" for pin, _, _ in connections]
                section, factor = scale(section)
                print(f"fault: {kind} net {damaged[kind]} with {len(connections)} pins, capacitance times {factor:g}")
            target.writelines(section)
            section = None

if section is not None:
    sys.exit(f"fault: {arguments.spef} ends inside a net")
for kind in ("clock", "data"):
    if kind not in damaged:
        sys.exit(f"fault: no {kind} net found to damage in {arguments.spef}")
if arguments.pins:
    with open(arguments.pins, "w") as target:
        target.writelines(pins)
print(f"fault: wrote {arguments.damaged}")
