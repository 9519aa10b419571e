#!/usr/bin/env python3
"""Scan netlist of the changed RTL"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--insert", action="append", default=[],
                        help="NEW=AFTER: put register NEW into the chain right after register AFTER")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()

    # Read the released chains, in shift order
    chains = {}
    clocks = {}
    for number, line in enumerate(open(arguments.chains), 1):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            sys.exit(f"scan netlist: cannot read line {number} of {arguments.chains}: {line.rstrip()}")
        chain, clock, name = int(fields[0]), fields[1], fields[2].replace("\\", "")
        chains.setdefault(chain, []).append(name)
        clocks[name] = clock
    print(f"scan netlist: {sum(len(c) for c in chains.values())} registers in {len(chains)} chains")

    # Find every register of the new netlist
    register = re.compile(r"^  (sg13g2_dfrbpq_[12]) \\(\S+) +\(\n((?:    \..*\n)+)  \);\n", re.M)
    found = {}
    for match in register.finditer(text):
        found[match.group(2)] = match
    print(f"scan netlist: {len(found)} registers in {arguments.netlist}")

    # Put the new registers into the chains
    for item in arguments.insert:
        new, _, after = item.partition("=")
        if new not in found:
            sys.exit(f"scan netlist: no register {new} in the new netlist")
        placed = False
        for chain, names in chains.items():
            if after in names:
                names.insert(names.index(after) + 1, new)
                clocks[new] = clocks[after]
                print(f"scan netlist: {new} goes into chain {chain} after {after}")
                placed = True
                break
        if not placed:
            sys.exit(f"scan netlist: no register {after} in the chains")

    listed = {name for names in chains.values() for name in names}
    missing = listed - set(found)
    unlisted = set(found) - listed
    if missing or unlisted:
        for name in sorted(missing)[:10]:
            print(f"scan netlist: chained register {name} is not in the new netlist")
        for name in sorted(unlisted)[:10]:
            print(f"scan netlist: register {name} is in no chain")
        sys.exit(f"scan netlist: {len(missing)} chained registers missing, {len(unlisted)} registers unchained")

    # Name the output net of each register
    def output_net(name):
        pins = found[name].group(3)
        net = re.search(r"\.Q\(([^()]*?)\s*\)", pins)
        if not net:
            sys.exit(f"scan netlist: register {name} has no output net")
        return net.group(1).strip()

    # Take each register's scan input from the one before it
    scan_input = {}
    tails = {}
    for chain, names in sorted(chains.items()):
        previous = f"scan_in[{chain}]"
        for name in names:
            scan_input[name] = previous
            previous = output_net(name)
        tails[chain] = previous

    def scan_cell(match):
        cell, name, pins = match.group(1), match.group(2), match.group(3)
        pins = pins.rstrip("\n")
        if not pins.endswith(","):
            pins += ",\n"
        return (f"  {cell.replace('dfrbpq', 'sdfrbpq')} \\{name}  (\n{pins}"
                f"    .SCD({scan_input[name]} ),\n    .SCE(scan_en)\n  );\n")

    text = register.sub(scan_cell, text)

    # Give every clock gate the scan enable, as the floorplan's scan swap does
    gate = re.compile(r"(  sg13g2_slgcp_1 \S+ +\(\n(?:    \..*\n)*?    \.SCE\()([^()]*?)(\s*\))")
    text, gates = gate.subn(lambda m: m.group(1) + "scan_en" + m.group(3), text)
    listed = len(re.findall(r"^  sg13g2_slgcp_1 ", text, re.M))
    if gates != listed:
        sys.exit(f"scan netlist: found the test input of {gates} of {listed} clock gates")
    print(f"scan netlist: {gates} clock gates on scan_en")

    # Drive the scan outputs from the chain ends
    for chain, net in tails.items():
        output = re.compile(r"(sg13g2_buf_1 \S+ \(\n    \.X\(scan_out\[%d\]\),\n    \.A\()([^)]*)(\)\n)" % chain)
        text, count = output.subn(lambda m: m.group(1) + net + " " + m.group(3), text)
        if count != 1:
            sys.exit(f"scan netlist: found {count} drivers of scan_out[{chain}], expected 1")

    open(arguments.output, "w").write(text)
    with open(arguments.report, "w") as report:
        for chain, names in sorted(chains.items()):
            for name in names:
                escaped = name.replace("[", "\\[").replace("]", "\\]")
                report.write(f"{chain} {clocks[name]} {escaped}\n")
    print(f"scan netlist: wrote {arguments.output} and {arguments.report}")


if __name__ == "__main__":
    main()
