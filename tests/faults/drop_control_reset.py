#!/usr/bin/env python3
# Copy of the design with one control register left out of reset

import argparse
import json
import re
import sys
from pathlib import Path

# Register whose reset is dropped, by the output that it leaves unknown
# in_ready's own register recovers on the first edge after the release, because the
# configuration flag is low then. Dropping the flag's reset instead keeps in_ready
# unknown until the first configuration copy arrives.
REGISTERS = {
    "out_valid": "out_valid",
    "in_ready": "config_valid",
}

# The same registers in a netlist, whose flip-flop instances keep the register names
NETLIST_REGISTERS = {
    "out_valid": "u_refilter.u_output_fifo.out_valid",
    "in_ready": "u_register_ring.config_valid",
}

RESET_BRANCH = re.compile(r"^\s*if\s*\(\s*!\s*\w*reset\w*\s*\)\s*begin\b")
BLOCK_WORD = re.compile(r"\b(begin|end)\b")


def reset_assignments(lines, register):
    """Line numbers of assignments to the register inside reset branches."""
    assignment = re.compile(r"^\s*" + re.escape(register) + r"\s*<=")
    found = []
    depth = 0
    for number, line in enumerate(lines):
        if depth == 0:
            if RESET_BRANCH.match(line):
                depth = 1
            continue
        if assignment.match(line):
            found.append(number)

        # Leave the branch at its own end, before any else on the same line
        for word in BLOCK_WORD.findall(line.split("//")[0]):
            depth += 1 if word == "begin" else -1
            if depth == 0:
                break
    return found


def drop_netlist_reset(netlist, destination, output):
    """Tie the reset pin of the output's flip-flop high in a copy of a netlist."""
    register = NETLIST_REGISTERS[output]
    text = Path(netlist).read_text()
    instance = re.compile(r"^\s*\w+\s+\\" + re.escape(register) + r"(\$\S*|_reg\S*|\s)\s*\(.*?\);",
                          re.MULTILINE | re.DOTALL)
    found = list(instance.finditer(text))
    if len(found) != 1:
        sys.exit("drop_control_reset: found %d flip-flops named %s in %s where exactly 1 is due"
                 % (len(found), register, netlist))
    cell = found[0].group(0)
    reset_pin = re.compile(r"\.RESET_B\(\s*[^()]*?\s*\)")
    if len(reset_pin.findall(cell)) != 1:
        sys.exit("drop_control_reset: the flip-flop of %s has no single RESET_B pin:\n%s" % (register, cell))
    damaged = reset_pin.sub(".RESET_B(1'b1)", cell)
    if Path(destination).resolve() == Path(netlist).resolve():
        sys.exit("drop_control_reset: the copy would overwrite %s" % netlist)
    Path(destination).parent.mkdir(parents=True, exist_ok=True)
    Path(destination).write_text(text[:found[0].start()] + damaged + text[found[0].end():])
    line = text.count("\n", 0, found[0].start()) + 1
    print("drop_control_reset: tied RESET_B of %s high at line %d of %s" % (register, line, destination))
    print("drop_control_reset: expect %s unknown after reset" % output)


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the RTL in which one control register has no reset.")
    parser.add_argument("destination", help="folder for the copy, which keeps the paths of design.json, or a netlist file")
    parser.add_argument("--output", choices=sorted(REGISTERS), default="out_valid",
                        help="output that the dropped reset leaves unknown")
    parser.add_argument("--design", default="design.json", help="design description with the file list")
    parser.add_argument("--netlist", help="damage this netlist instead, and write the copy to the destination file")
    arguments = parser.parse_args()

    if arguments.netlist:
        if not Path(arguments.netlist).is_file():
            sys.exit("drop_control_reset: netlist %s is missing" % arguments.netlist)
        drop_netlist_reset(arguments.netlist, arguments.destination, arguments.output)
        return

    root = Path(arguments.design).resolve().parent
    destination = Path(arguments.destination).resolve()
    register = REGISTERS[arguments.output]
    files = json.loads(Path(arguments.design).read_text()).get("files")
    if not files:
        sys.exit("drop_control_reset: %s lists no files" % arguments.design)
    print("drop_control_reset: copying %d sources to %s" % (len(files), destination))

    # Copy every source and drop the one reset assignment
    dropped = []
    for name in files:
        source = root / name
        target = destination / name
        if not source.is_file():
            sys.exit("drop_control_reset: source %s is missing" % source)
        if target.resolve() == source.resolve():
            sys.exit("drop_control_reset: %s would overwrite its source" % target)
        lines = source.read_text().splitlines(keepends=True)
        for number in reset_assignments(lines, register):
            dropped.append((name, number + 1, lines[number].strip()))
            lines[number] = ""
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text("".join(lines))

    if len(dropped) != 1:
        sys.exit("drop_control_reset: found %d reset assignments of %s where exactly 1 is due: %s"
                 % (len(dropped), register, dropped))
    name, number, text = dropped[0]
    print("drop_control_reset: removed %s:%d '%s', so %s has no reset" % (name, number, text, register))
    print("drop_control_reset: expect %s unknown after reset" % arguments.output)


if __name__ == "__main__":
    main()
