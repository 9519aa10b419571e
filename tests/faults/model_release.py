#!/usr/bin/env python3
# Release faults in a model copy

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# Each fault: the line of the model it damages, its replacement, whether the cases are written again
# from the damaged copy, and what must fail: self-test names, or a finding of the generator
FAULTS = {
    "excised_only": (
        "            count = self.excised if self.release == RELEASE_1_0 else self.spiked",
        "            count = self.excised",
        False,
        ["test_spiked_count", "test_case_files"],
    ),
    "gated_count": (
        "    spiked = full_fails and not reduced_fails",
        "    spiked = bool(excise_enable) and full_fails and not reduced_fails",
        False,
        ["test_spiked_decision", "test_spiked_count", "test_case_files"],
    ),
    "old_id": (
        "BLOCK_IDS = {RELEASE_1_0: 0x53534B31, RELEASE_1_1: 0x53534B32, RELEASE_2_1: 0x53534B33}",
        "BLOCK_IDS = {RELEASE_1_0: 0x53534B31, RELEASE_1_1: 0x53534B31, RELEASE_2_1: 0x53534B33}",
        True,
        ["test_block_id", "test_release_1_1_cases"],
    ),
    "old_id_2_1": (
        "BLOCK_IDS = {RELEASE_1_0: 0x53534B31, RELEASE_1_1: 0x53534B32, RELEASE_2_1: 0x53534B33}",
        "BLOCK_IDS = {RELEASE_1_0: 0x53534B31, RELEASE_1_1: 0x53534B32, RELEASE_2_1: 0x53534B32}",
        True,
        ["test_block_id", "test_release_2_1_cases"],
    ),
    "wrapping": (
        "        if self.release in SATURATING_RELEASES:\n            return min(value + 1, all_ones)",
        "        if False:\n            return min(value + 1, all_ones)",
        False,
        ["test_held_counters", "test_case_files"],
    ),
    "dropped_by_clk_reset": (
        "        self.short_sweeps = 0\n",
        "        self.short_sweeps = 0\n        self.coefficients_dropped = 0\n",
        True,
        r"AssertionError: \[0, 0, 1\]",
    ),
    "written_back": (
        "        if excise:\n            refill = burg_refill",
        "        if spiked:\n            refill = burg_refill",
        True,
        r"AssertionError: spikes: cell \d+ of pulse \d+ changed",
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
failures = 0


def run(copy, command, log_name):
    result = subprocess.run([sys.executable] + command, cwd=copy, capture_output=True, text=True,
                            timeout=arguments.timeout)
    with open(os.path.join(copy, log_name), "w") as log:
        log.write(result.stdout + result.stderr)
    return result


for name in arguments.faults:
    old, new, regenerate, expected = FAULTS[name]

    # Copy the model and the cases
    copy = os.path.join(arguments.scratch, "release_" + name)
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

    try:
        # Write the cases again from the damaged model, which the generator may refuse
        if regenerate:
            print("fault %s: writing the cases from the damaged model" % name)
            result = run(copy, ["model/generate.py"], "generate.log")
            if isinstance(expected, str):
                if result.returncode != 0 and re.search(expected, result.stdout + result.stderr):
                    print("fault %s: seen, the generator stops with %s" % (name, re.search(
                        expected, result.stdout + result.stderr).group(0)))
                else:
                    print("fault %s: FAIL, the generator did not stop with %s (exit %d)" % (
                        name, expected, result.returncode))
                    failures += 1
                continue
            if result.returncode != 0:
                print("fault %s: FAIL, the generator stopped, see %s" % (name, os.path.join(copy, "generate.log")))
                failures += 1
                continue

        # Run the self-test of the copy
        print("fault %s: running the model self-test" % name)
        result = run(copy, ["model/test_model.py"], "run.log")
    except subprocess.TimeoutExpired:
        print("fault %s: FAIL, timed out after %d s" % (name, arguments.timeout))
        failures += 1
        continue
    failed = [line.split()[0] for line in result.stdout.splitlines() if " FAILED at line " in line]
    missing = [test for test in expected if test not in failed]
    if result.returncode == 0:
        print("fault %s: FAIL, the self-test passes on the damaged copy" % name)
        failures += 1
    elif missing or "tests passed" not in result.stdout:
        print("fault %s: FAIL, expected %s to fail, the self-test gave %s (exit %d)" % (
            name, ", ".join(expected), ", ".join(failed) or "no test result", result.returncode))
        failures += 1
    else:
        print("fault %s: seen, failing %s" % (name, ", ".join(failed)))

print("%s: %d of %d faults seen" % ("PASS" if failures == 0 else "FAIL", len(arguments.faults) - failures,
                                    len(arguments.faults)))
sys.exit(1 if failures else 0)
