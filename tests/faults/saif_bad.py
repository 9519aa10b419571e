#!/usr/bin/env python3
# Damaged copies of a SAIF file

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("saif")
parser.add_argument("folder", help="folder that receives truncated.saif and stretched.saif")
parser.add_argument("--keep", nargs="*", default=["clk", "ring_clk"], help="nets that the truncated copy keeps")
arguments = parser.parse_args()

NET = re.compile(r"^\s*\((\S+) \(T0 ")
DURATION = re.compile(r"^\s*\(DURATION (\d+)\)")

# Read the original
with open(arguments.saif) as original:
    lines = original.readlines()
nets = [index for index, line in enumerate(lines) if NET.match(line)]
durations = [index for index, line in enumerate(lines) if DURATION.match(line)]
if not nets or len(durations) != 1:
    sys.exit(f"fault: FAIL, {arguments.saif} holds {len(nets)} nets and {len(durations)} durations")
print(f"fault: {len(nets)} nets in {arguments.saif}")

copies = {}

# Drop the second half of the nets, as in a run cut off while it wrote, but keep the clocks so
# that the check of the clock rate passes and the missing nets must be found
cut = set(index for index in nets[len(nets) // 2:] if NET.match(lines[index]).group(1) not in arguments.keep)
copies["truncated"] = [line for index, line in enumerate(lines) if index not in cut]

# Double the duration, as in a run at twice the shift period
stretched = list(lines)
index = durations[0]
stretched[index] = DURATION.sub(lambda match: f"(DURATION {2 * int(match.group(1))})", lines[index])
copies["stretched"] = stretched

# Write each copy, never over the original
for name, copy in copies.items():
    path = os.path.join(arguments.folder, f"{name}.saif")
    if os.path.abspath(path) == os.path.abspath(arguments.saif):
        sys.exit("fault: FAIL, a damaged copy must not replace the SAIF file")
    with open(path, "w") as damaged:
        damaged.writelines(copy)
    print(f"fault: wrote {name}.saif, {sum(1 for line in copy if NET.match(line))} nets")

print("fault: PASS, damaged copies written")
