#!/usr/bin/env python3
# Inverted gate in a netlist copy

import argparse
import collections
import re
import sys

# Cells with a complement of the same inputs, and the output pin of each
PAIRS = [
    ("sg13g2_and2_1", "X", "sg13g2_nand2_1", "Y"),
    ("sg13g2_and3_1", "X", "sg13g2_nand3_1", "Y"),
    ("sg13g2_and4_1", "X", "sg13g2_nand4_1", "Y"),
    ("sg13g2_or2_1", "X", "sg13g2_nor2_1", "Y"),
    ("sg13g2_or3_1", "X", "sg13g2_nor3_1", "Y"),
    ("sg13g2_or4_1", "X", "sg13g2_nor4_1", "Y"),
    ("sg13g2_xor2_1", "X", "sg13g2_xnor2_1", "Y"),
    ("sg13g2_a21o_1", "X", "sg13g2_a21oi_1", "Y"),
]
COMPLEMENTS = {}
for first, first_pin, second, second_pin in PAIRS:
    COMPLEMENTS[first] = (first_pin, second, second_pin)
    COMPLEMENTS[second] = (second_pin, first, first_pin)

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("damaged")
parser.add_argument("--port", default="ring_out[0]", help="output port whose register's logic is damaged")
arguments = parser.parse_args()

with open(arguments.netlist) as source:
    text = source.read()

# Index the instances by the nets that they drive
instances = {}
driver = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL):
    cell, name, body = match.groups()
    pins = [(pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)]
    instances[name] = (cell, pins, match)
    for pin, net in pins:
        if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
            driver[net] = name
print(f"fault: {len(instances)} instances in {arguments.netlist}")


def is_register(cell):
    return re.match(r"sg13g2_s?df", cell) is not None


# Walk back from the port through its buffers and inverters to the register
# The routed repair can leave an inverter pair in front of a port, and the damage goes into the
# register's own data cone, so the polarity on the way does not matter.
net = arguments.port
while True:
    if net not in driver:
        sys.exit(f"fault: {net} has no driver")
    register = driver[net]
    cell, pins, _ = instances[register]
    if is_register(cell):
        break
    inputs = [net for pin, net in pins if pin not in OUTPUT_PINS]
    if not cell.startswith(("sg13g2_buf_", "sg13g2_inv_")) or len(inputs) != 1:
        sys.exit(f"fault: {arguments.port} is driven through {cell}, not a register")
    net = inputs[0]
print(f"fault: {arguments.port} comes from register {register}")

# Find the nearest gate in its data cone that has a complement
queue = collections.deque(net for pin, net in instances[register][1] if pin == "D")
seen = set(queue)
chosen = None
while queue and chosen is None:
    net = queue.popleft()
    if net not in driver:
        continue
    name = driver[net]
    cell, pins, _ = instances[name]
    if is_register(cell):
        continue
    if cell in COMPLEMENTS:
        chosen = name
        break
    for pin, source in pins:
        if pin not in OUTPUT_PINS and source not in seen:
            seen.add(source)
            queue.append(source)
if chosen is None:
    sys.exit(f"fault: no gate with a complement before {register}")

# Swap the gate for its complement
cell, pins, match = instances[chosen]
old_pin, new_cell, new_pin = COMPLEMENTS[cell]
old_text = match.group(0)
new_text = old_text.replace(cell, new_cell, 1)
new_text, renamed = re.subn(rf"\.{old_pin}\(", f".{new_pin}(", new_text)
if renamed != 1:
    sys.exit(f"fault: {chosen} has {renamed} pins named {old_pin}")
damaged = text[:match.start()] + new_text + text[match.end():]

with open(arguments.damaged, "w") as target:
    target.write(damaged)
print(f"fault: {chosen} turned from {cell} into {new_cell} in {arguments.damaged}")
