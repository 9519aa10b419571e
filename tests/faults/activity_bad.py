#!/usr/bin/env python3
# Damaged copies of an activity file

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("activity")
parser.add_argument("folder", help="folder that receives the copies 'renamed' and 'truncated'")
arguments = parser.parse_args()

LINE = re.compile(r'^set "::so::activity\((.+)\)" ')

# Read the original
with open(arguments.activity) as original:
    lines = original.readlines()
settings = [index for index, line in enumerate(lines) if LINE.match(line)]
if not settings:
    sys.exit(f"fault: FAIL, {arguments.activity} holds no activity line")
print(f"fault: {len(settings)} activity lines in {arguments.activity}")

# Write each copy beside the others, never over the original
copies = {}

# Rename every pin and port, as in a file of another netlist
copies["renamed"] = [LINE.sub(r'set "::so::activity(u_stale.\1)" ', line) for line in lines]

# Drop the second half of the settings, as in a file cut off while it was written
cut = set(settings[len(settings) // 2:])
copies["truncated"] = [line for index, line in enumerate(lines) if index not in cut]

for name, copy in copies.items():
    path = os.path.join(arguments.folder, name)
    if os.path.abspath(path) == os.path.abspath(arguments.activity):
        sys.exit("fault: FAIL, a damaged copy must not replace the activity file")
    with open(path, "w") as damaged:
        damaged.writelines(copy)
    print(f"fault: wrote {name}, {sum(1 for line in copy if LINE.match(line))} activity lines")

print("fault: PASS, damaged copies written")
