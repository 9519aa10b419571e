#!/usr/bin/env python3
# Mutant switch wired to an output in a netlist copy

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="Copy the sign-off mutant netlist with one mutant's switch on an output.")
parser.add_argument("netlist", help="the sign-off mutant netlist (mutated.v)")
parser.add_argument("damaged", help="the copy to write")
parser.add_argument("--mutant", required=True, type=int)
parser.add_argument("--port", default="scan_out[0]", help="output that is tied to 0 in the netlist")
arguments = parser.parse_args()

if os.path.realpath(arguments.netlist) == os.path.realpath(arguments.damaged):
    sys.exit("mutant_to_port: the copy would overwrite the netlist")
if not os.path.isfile(arguments.netlist):
    sys.exit("mutant_to_port: %s is missing" % arguments.netlist)
text = open(arguments.netlist).read()

# Find the net of the mutant switches
instance = re.search(r"signoff_select\s+\S+\s*\(\s*\.on\((\S+?)\)\s*\);", text)
if instance is None:
    sys.exit("mutant_to_port: no instance of signoff_select in %s" % arguments.netlist)
switch = "%s[%d]" % (instance.group(1), arguments.mutant)

# Drive the output from the switch in place of its tie
tie = re.compile(r"^(\s*assign %s) = 1'h0;$" % re.escape(arguments.port), re.M)
if len(tie.findall(text)) != 1:
    sys.exit("mutant_to_port: %s is not tied to 0 exactly once in %s" % (arguments.port, arguments.netlist))
text = tie.sub(lambda match: "%s = %s;" % (match.group(1), switch), text)

os.makedirs(os.path.dirname(os.path.abspath(arguments.damaged)), exist_ok=True)
with open(arguments.damaged, "w") as copy:
    copy.write(text)
print("mutant_to_port: %s now follows the switch of mutant %d in %s" % (arguments.port, arguments.mutant,
                                                                         arguments.damaged))
