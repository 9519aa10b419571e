#!/usr/bin/env python3
# Two-cycle read paths damaged in a constraints copy

import argparse
import os
import re
import sys

FAULTS = {
    "coefficients": "give the coefficient memory the two-cycle paths too",
    "statistics": "leave the statistics memory out of the two-cycle paths",
    "hold": "drop the hold multicycle path",
}

# Findings that the constraint check must fail on, by fault
FINDINGS = {
    "coefficients": ["one-cycle reads without multicycle", "multicycle paths only on two-cycle reads"],
    "statistics": ["two-cycle reads, setup multicycle 2", "two-cycle reads, hold multicycle 1"],
    "hold": ["two-cycle reads, hold multicycle 1"],
}

parser = argparse.ArgumentParser()
parser.add_argument("--fault", required=True, choices=sorted(FAULTS))
parser.add_argument("--expect", required=True, help="file that receives the findings the check must fail on")
parser.add_argument("sdc")
parser.add_argument("damaged")
arguments = parser.parse_args()

if os.path.abspath(arguments.sdc) == os.path.abspath(arguments.damaged):
    sys.exit("fault: the damaged copy must not replace the constraints")
with open(arguments.sdc) as source:
    text = source.read()

# Find the list of two-cycle macro masters and the two multicycle lines
masters = re.compile(r"^(foreach master \{)([^}]*)(\} \{\n    lappend two_cycle_memories )", re.MULTILINE)
hold = re.compile(r"^set_multicycle_path -hold 1 .*\n", re.MULTILINE)
if len(masters.findall(text)) != 1 or len(hold.findall(text)) != 1:
    sys.exit(f"fault: no single two-cycle master list and hold multicycle line in {arguments.sdc}")

# Plant the fault
if arguments.fault == "coefficients":
    damaged = masters.sub(lambda match: match.group(1) + match.group(2) + " RM_IHPSG13_1P_64x64_c2_bm_bist" + match.group(3), text)
elif arguments.fault == "statistics":
    if "RM_IHPSG13_1P_512x32_c2_bm_bist" not in masters.search(text).group(2):
        sys.exit("fault: the statistics memory is not among the two-cycle masters")
    damaged = masters.sub(lambda match: match.group(1) + match.group(2).replace(" RM_IHPSG13_1P_512x32_c2_bm_bist", "") + match.group(3), text)
else:
    damaged = hold.sub("", text)
if damaged == text:
    sys.exit(f"fault: {arguments.fault} changed nothing")
print(f"fault: {FAULTS[arguments.fault]}")

with open(arguments.damaged, "w") as target:
    target.write(damaged)
with open(arguments.expect, "w") as target:
    target.write("\n".join(FINDINGS[arguments.fault]) + "\n")
print(f"fault: wrote {arguments.damaged} and {len(FINDINGS[arguments.fault])} expected findings")
