#!/usr/bin/env python3
# Reduced-window faults in a model copy

import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# Each fault: the line of the model it damages, its replacement, and the tests that must fail
FAULTS = {
    "every_flag": (
        "    return [flags[0] and lone and flag for flag in flags[1:]]",
        "    return [flags[0] and flag for flag in flags[1:]]",
        ["test_spike_flags", "test_replacement_chain", "test_steady_target"],
    ),
    "ungated": (
        "    return [flags[0] and lone and flag for flag in flags[1:]]",
        "    return [lone and flag for flag in flags[1:]]",
        ["test_replacement_chain", "test_decision"],
    ),
    "unreplaced": (
        "    return list(window[:TEST_POSITION + 1]) + reduced[TEST_POSITION + 1:]",
        "    return list(window)",
        ["test_replacement_chain", "test_refill_from_reduced"],
    ),
}

parser = argparse.ArgumentParser()
parser.add_argument("faults", nargs="*", default=sorted(FAULTS), help="faults to try (all when none is named)")
parser.add_argument("--scratch", default=os.environ.get("FAULT_SCRATCH", os.path.join(ROOT, "build", "faults")))
parser.add_argument("--timeout", type=int, default=600)
arguments = parser.parse_args()
for name in arguments.faults:
    if name not in FAULTS:
        parser.error("unknown fault %s" % name)

model = os.path.join(ROOT, "model", "sea_spike_model.py")
if not os.path.isfile(model):
    sys.exit("FAIL: no model at %s" % model)
failures = 0

for name in arguments.faults:
    old, new, expected = FAULTS[name]

    # Copy the model and the cases
    copy = os.path.join(arguments.scratch, "model_" + name)
    if os.path.realpath(copy).startswith(os.path.realpath(os.path.join(ROOT, "model"))):
        sys.exit("FAIL: the copy would overwrite the model")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "model"), os.path.join(copy, "model"),
                    ignore=shutil.ignore_patterns("__pycache__"))
    shutil.copytree(os.path.join(ROOT, "tests", "cases"), os.path.join(copy, "tests", "cases"))

    # Damage the copy
    path = os.path.join(copy, "model", "sea_spike_model.py")
    text = open(path).read()
    if text.count(old) != 1:
        print("fault %s: the line to damage is not found once in the model" % name)
        failures += 1
        continue
    with open(path, "w") as target:
        target.write(text.replace(old, new))
    print("fault %s: damaged copy in %s" % (name, copy))

    # Run the self-test of the copy
    print("fault %s: running the model self-test" % name)
    try:
        run = subprocess.run([sys.executable, os.path.join(copy, "model", "test_model.py")], capture_output=True,
                             text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        print("fault %s: FAIL, the self-test timed out after %d s" % (name, arguments.timeout))
        failures += 1
        continue
    with open(os.path.join(copy, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    failed = [line.split()[0] for line in run.stdout.splitlines() if " FAILED at line " in line]
    missing = [test for test in expected if test not in failed]
    if run.returncode == 0:
        print("fault %s: FAIL, the self-test passes on the damaged copy" % name)
        failures += 1
    elif missing or "tests passed" not in run.stdout:
        print("fault %s: FAIL, expected %s to fail, the self-test gave %s (exit %d)" % (
            name, ", ".join(expected), ", ".join(failed) or "no test result", run.returncode))
        failures += 1
    else:
        print("fault %s: seen, failing %s" % (name, ", ".join(failed)))

print("%s: %d of %d faults seen" % ("PASS" if failures == 0 else "FAIL", len(arguments.faults) - failures,
                                    len(arguments.faults)))
sys.exit(1 if failures else 0)
