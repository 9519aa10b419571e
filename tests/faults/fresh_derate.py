#!/usr/bin/env python3
# Aged derate taken out of a constraints copy

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("sdc")
parser.add_argument("damaged")
parser.add_argument("--derate", default="1.05", help="late cell derate given to the aged modes")
arguments = parser.parse_args()

if os.path.abspath(arguments.sdc) == os.path.abspath(arguments.damaged):
    sys.exit("fault: the damaged copy must not replace the constraints")
with open(arguments.sdc) as source:
    text = source.read()

# Give the aged modes the fresh derate
pattern = re.compile(r"^(\s*(func|shift)\s+\{.*\bset late_cell_derate\s+)([0-9.]+)", re.MULTILINE)
found = pattern.findall(text)
if sorted(mode for _, mode, _ in found) != ["func", "shift"]:
    sys.exit(f"fault: no mode table rows for func and shift in {arguments.sdc}")
for _, mode, value in found:
    print(f"fault: late cell derate of {mode} changed from {value} to {arguments.derate}")
damaged = pattern.sub(lambda match: match.group(1) + arguments.derate, text)

with open(arguments.damaged, "w") as target:
    target.write(damaged)
print(f"fault: wrote {arguments.damaged}")
