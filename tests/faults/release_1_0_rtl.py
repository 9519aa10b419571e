#!/usr/bin/env python3
# Release 1.1 testbench on the release 1.0 RTL

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
TESTS_PATCH = os.path.join(ROOT, "eco", "release_1_1_tests.patch")

# Runs that must fail, each with the finding of its first failure; every other run must pass
FINDINGS = {
    "clk_reset": r"read of address 12: expected 00000002",
    "ring_access": r"read of address 00: expected 53534b32 under mask ffffffff, got 53534b31",
    "spikes": r"read of address 12: expected 00000016",
}

parser = argparse.ArgumentParser()
parser.add_argument("--scratch", default=os.environ.get("FAULT_SCRATCH", os.path.join(ROOT, "build", "faults")))
arguments = parser.parse_args()


def fail(message):
    print("release 1.0 RTL: %s" % message)
    print("FAIL")
    sys.exit(1)


# Copy the released sources and the release 1.1 cases, and apply the test patch alone
copy = os.path.join(arguments.scratch, "release_1_0_rtl")
if os.path.realpath(copy).startswith(os.path.realpath(os.path.join(ROOT, "rtl"))):
    fail("the copy would overwrite the RTL")
shutil.rmtree(copy, ignore_errors=True)
os.makedirs(copy)
for folder in ("rtl", "tb", os.path.join("tests", "unit"), os.path.join("tests", "cases", "release_1_1")):
    shutil.copytree(os.path.join(ROOT, folder), os.path.join(copy, folder), ignore=shutil.ignore_patterns("build"))
shutil.copy(os.path.join(ROOT, "design.json"), copy)
with open(TESTS_PATCH) as patch:
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch"], cwd=copy,
                            stdin=patch, capture_output=True, text=True)
if result.returncode != 0:
    fail("the test patch does not apply: %s" % result.stdout.strip())
if "32'h53534B31" not in open(os.path.join(copy, "rtl", "ring_node.sv")).read():
    fail("the copied RTL is not release 1.0")
print("release 1.0 RTL: copy in %s with the test patch alone" % copy)

# Run every release 1.1 case
print("release 1.0 RTL: running the testbench")
result = subprocess.run(["bash", "tb/run.sh"], cwd=copy, capture_output=True, text=True)
with open(os.path.join(copy, "bench.log"), "w") as log:
    log.write(result.stdout + result.stderr)
verdicts = dict(re.findall(r"^(\w+) +(PASS|FAIL) ", result.stdout, re.M))
names = sorted(os.path.basename(os.path.dirname(path))
               for path in glob.glob(os.path.join(copy, "tests", "cases", "release_1_1", "*", "stimulus.hex")))
if not names or sorted(verdicts) != names:
    fail("the testbench judged %s of the cases %s, see %s" % (sorted(verdicts), names, os.path.join(copy, "bench.log")))

# Judge each run by its verdict and its first finding
failures = 0
for name in names:
    log = open(os.path.join(copy, "build", "tb", "verilator", name + ".log")).read()
    finding = re.search(r"^(read of address \w+: expected .*|BENCH FAIL.*)$", log, re.M)
    shown = finding.group(1) if finding else "none"
    if name in FINDINGS:
        if verdicts[name] == "FAIL" and re.search(FINDINGS[name], log):
            print("release 1.0 RTL: %s fails as it must: %s" % (name, shown))
        else:
            print("release 1.0 RTL: %s gives %s, finding %s, expected a failure on %s" % (
                name, verdicts[name], shown, FINDINGS[name]))
            failures += 1
    elif verdicts[name] == "PASS":
        print("release 1.0 RTL: %s passes" % name)
    else:
        print("release 1.0 RTL: %s fails unexpectedly: %s" % (name, shown))
        failures += 1

print("%s: %d of %d runs as expected" % ("PASS" if failures == 0 else "FAIL", len(names) - failures, len(names)))
sys.exit(1 if failures else 0)
