#!/usr/bin/env python3
# Release 2.1 testbench on the release 2.0 RTL

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
TESTS_PATCH = os.path.join(ROOT, "eco", "release_2_1_tests.patch")

# Runs that must fail, each with the finding of its first failure; every other run must pass
FINDINGS = {
    "ring_access": r"read of address 00: expected 53534b33 under mask ffffffff, got 53534b32",
    "ring_reset": r"read of address 13: expected 000000ff under mask ffffffff, got 00000003",
    "saturate_overruns": r"read of address 11: expected 0000ffff under mask ffffffff, got 00000003",
    "saturate_short_sweeps": r"read of address 11: expected ffff0000 under mask ffff0000, got 0003",
}
UNIT_FINDING = r"read of 00 gives 53534b32, expected 53534b33"
UNIT_HELD_FINDING = r"read of 13 gives 00000003, expected 000000ff"

parser = argparse.ArgumentParser()
parser.add_argument("cases", nargs="*", help="cases to run (all release 2.1 cases when none is named)")
parser.add_argument("--scratch", default=os.environ.get("FAULT_SCRATCH", os.path.join(ROOT, "build", "faults")))
arguments = parser.parse_args()


def fail(message):
    print("release 2.0 RTL: %s" % message)
    print("FAIL")
    sys.exit(1)


# Copy the released sources and the release 2.1 cases, and apply the test patch alone
copy = os.path.join(arguments.scratch, "release_2_0_rtl")
if os.path.realpath(copy).startswith(os.path.realpath(os.path.join(ROOT, "rtl"))):
    fail("the copy would overwrite the RTL")
shutil.rmtree(copy, ignore_errors=True)
os.makedirs(copy)
for folder in ("rtl", "tb", "model", os.path.join("tests", "unit"), os.path.join("tests", "cases", "release_2_1")):
    shutil.copytree(os.path.join(ROOT, folder), os.path.join(copy, folder),
                    ignore=shutil.ignore_patterns("build", "__pycache__"))
shutil.copy(os.path.join(ROOT, "design.json"), copy)
with open(TESTS_PATCH) as patch:
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch"], cwd=copy,
                            stdin=patch, capture_output=True, text=True)
if result.returncode != 0:
    fail("the test patch does not apply: %s" % result.stdout.strip())
if "32'h53534B32" not in open(os.path.join(copy, "rtl", "ring_node.sv")).read():
    fail("the copied RTL is not release 2.0")
print("release 2.0 RTL: copy in %s with the test patch alone" % copy)

# Run the release 2.1 cases
names = sorted(os.path.basename(os.path.dirname(path))
               for path in glob.glob(os.path.join(copy, "tests", "cases", "release_2_1", "*", "stimulus.hex")))
for name in arguments.cases:
    if name not in names:
        fail("no release 2.1 case %s" % name)
if arguments.cases:
    names = sorted(arguments.cases)
print("release 2.0 RTL: running the testbench on %d cases" % len(names))
result = subprocess.run(["bash", "tb/run.sh"] + names, cwd=copy, capture_output=True, text=True)
with open(os.path.join(copy, "bench.log"), "w") as log:
    log.write(result.stdout + result.stderr)
verdicts = dict(re.findall(r"^(\w+) +(PASS|FAIL) ", result.stdout, re.M))
if sorted(verdicts) != names:
    fail("the testbench judged %s of the cases %s, see %s" % (sorted(verdicts), names, os.path.join(copy, "bench.log")))

# Judge each run by its verdict and its first finding
failures = 0
for name in names:
    log = open(os.path.join(copy, "build", "tb", "verilator", name + ".log")).read()
    finding = re.search(r"^(read of address \w+: expected .*|BENCH FAIL.*)$", log, re.M)
    shown = finding.group(1) if finding else "none"
    if name in FINDINGS:
        if verdicts[name] == "FAIL" and finding and re.search(FINDINGS[name], shown):
            print("release 2.0 RTL: %s fails as it must: %s" % (name, shown))
        else:
            print("release 2.0 RTL: %s gives %s, finding %s, expected a failure on %s" % (
                name, verdicts[name], shown, FINDINGS[name]))
            failures += 1
    elif verdicts[name] == "PASS":
        print("release 2.0 RTL: %s passes" % name)
    else:
        print("release 2.0 RTL: %s fails unexpectedly: %s" % (name, shown))
        failures += 1

# Run the register ring unit test, which must stop at the ID, and once more with the release 2.0 ID in it,
# which must then stop at the dropped count that wraps
unit_bench = os.path.join(copy, "tests", "unit", "register_ring_tb.sv")
unit_runs = []
for label, finding_wanted in (("as patched", UNIT_FINDING), ("with the release 2.0 ID", UNIT_HELD_FINDING)):
    if unit_runs:
        text = open(unit_bench).read()
        if text.count("32'h53534B33") != 1:
            fail("the unit test's ID is not found once")
        with open(unit_bench, "w") as target:
            target.write(text.replace("32'h53534B33", "32'h53534B32"))
    print("release 2.0 RTL: running the register ring unit test %s" % label)
    result = subprocess.run(["sh", "tests/unit/run_register_ring.sh"], cwd=copy, capture_output=True, text=True)
    log_name = "register_ring_%d.log" % len(unit_runs)
    unit_runs.append(label)
    with open(os.path.join(copy, log_name), "w") as log:
        log.write(result.stdout + result.stderr)
    finding = re.search(r"^FAIL at ring cycle \d+: (.*)$", result.stdout, re.M)
    shown = finding.group(1) if finding else "none"
    if result.returncode != 0 and finding and re.search(finding_wanted, shown):
        print("release 2.0 RTL: register ring unit test %s fails as it must: %s" % (label, shown))
    else:
        print("release 2.0 RTL: register ring unit test %s exits %d, finding %s, expected a failure on %s" % (
            label, result.returncode, shown, finding_wanted))
        failures += 1
names += ["register_ring " + label for label in unit_runs]

print("%s: %d of %d runs as expected" % ("PASS" if failures == 0 else "FAIL", len(names) - failures, len(names)))
sys.exit(1 if failures else 0)
