#!/usr/bin/env python3
# Broken scan chain in a netlist copy

import argparse
import collections
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("report", help="chain report, one 'CHAIN CLOCK INSTANCE' line a register")
parser.add_argument("damaged")
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--mode", choices=["tie", "swap"], default="swap",
                    help="tie the scan input low, or take it from the middle of the next chain on the same clock")
arguments = parser.parse_args()

if os.path.realpath(arguments.netlist) == os.path.realpath(arguments.damaged):
    sys.exit("fault: the damaged copy would overwrite the netlist")

# Read the chains in order
chains = collections.defaultdict(list)
clocks = {}
with open(arguments.report) as report:
    for number, line in enumerate(report, 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3 or not fields[0].isdigit():
            sys.exit(f"fault: {arguments.report}:{number}: can't read '{line.strip()}'")
        chain, clock, instance = int(fields[0]), fields[1], fields[2]
        chains[chain].append(instance)
        clocks[chain] = clock
if arguments.chain not in chains:
    sys.exit(f"fault: no chain {arguments.chain} in {arguments.report}")
print(f"fault: {len(chains)} chains in {arguments.report}, chain {arguments.chain} has {len(chains[arguments.chain])} registers")


def netlist_name(reported):
    plain = re.sub(r"\\(.)", r"\1", reported)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain


with open(arguments.netlist) as source:
    text = source.read()

# Index the scan registers
registers = {}
for match in re.finditer(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL):
    registers[match.group(2)] = match
print(f"fault: {len(registers)} scan registers in {arguments.netlist}")


def scan_input(reported):
    name = netlist_name(reported)
    if name not in registers:
        sys.exit(f"fault: {name} of the chain report is not a scan register of the netlist")
    match = registers[name]
    found = re.search(r"\.SCD\(([^()]*)\)", match.group(3))
    if found is None:
        sys.exit(f"fault: {name} has no SCD connection")
    return name, match, found


# Pick the register in the middle of the chain
position = len(chains[arguments.chain]) // 2
name, match, found = scan_input(chains[arguments.chain][position])
old_net = found.group(1).strip()

# Choose what drives its scan input instead
if arguments.mode == "tie":
    new_net = "1'b0"
else:
    others = [chain for chain in sorted(chains) if chain != arguments.chain and clocks[chain] == clocks[arguments.chain]]
    if not others:
        sys.exit(f"fault: no other chain on {clocks[arguments.chain]} to take a net from")
    other = next((chain for chain in others if chain > arguments.chain), others[0])
    other_name, _, other_found = scan_input(chains[other][len(chains[other]) // 2])
    new_net = other_found.group(1).strip()
    print(f"fault: taking the scan input of {other_name} in chain {other}")
if new_net == old_net:
    sys.exit(f"fault: {name} already has {new_net} on SCD")

# Write the damaged copy
start = match.start(3) + found.start()
end = match.start(3) + found.end()
damaged = text[:start] + f".SCD({new_net})" + text[end:]
with open(arguments.damaged, "w") as target:
    target.write(damaged)
print(f"fault: chain {arguments.chain} cut at register {position + 1} of {len(chains[arguments.chain])}, "
      f"{name} SCD from {old_net} to {new_net}, in {arguments.damaged}")
