#!/usr/bin/env python3
# Spiked decision faults in a source copy

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
COPIED = ["rtl", "tb", os.path.join("tests", "unit"), "model"]

# Each fault: the file, the line it damages and its replacement, the unit script and the finding it must report
FAULTS = {
    "gated_spiked": (
        "rtl/spike_test.sv",
        "        spiked_decision <= seeded & full_fails & ~reduced_fails;",
        "        spiked_decision <= seeded & stage_context.excise_enable & full_fails & ~reduced_fails;",
        "tests/unit/run_spike_test.sh",
        r"MISMATCH slot \d+ spiked in cycle \d+: expected 1, got 0",
    ),
    "excised_count": (
        "rtl/slot_sequencer.sv",
        "      count_excised <= slot_last & a_valid & a_spiked;",
        "      count_excised <= slot_last & a_valid & a_excise;",
        "tests/unit/run_ingress_history.sh",
        r"SPIKED \d+, expected \d+",
    ),
}

parser = argparse.ArgumentParser()
parser.add_argument("faults", nargs="*", default=sorted(FAULTS), help="faults to try (all when none is named)")
parser.add_argument("--scratch", default=os.environ.get("FAULT_SCRATCH", os.path.join(ROOT, "build", "faults")))
parser.add_argument("--timeout", type=int, default=900, help="seconds for each unit script")
arguments = parser.parse_args()
for name in arguments.faults:
    if name not in FAULTS:
        parser.error("unknown fault %s" % name)
if not os.environ.get("PDK_ROOT"):
    sys.exit("FAIL: PDK_ROOT is not set, and the unit benches need its memory models")
failures = 0

for name in arguments.faults:
    source, old, new, script, finding = FAULTS[name]

    # Copy the sources that the unit scripts read
    copy = os.path.join(arguments.scratch, "unit_" + name)
    destination = os.path.realpath(copy)
    originals = [os.path.realpath(os.path.join(ROOT, item)) for item in COPIED]
    if os.path.commonpath([destination, os.path.realpath(ROOT)]) == destination or any(
            os.path.commonpath([destination, original]) in (destination, original) for original in originals):
        sys.exit("FAIL: the copy %s would overwrite the repository's sources" % copy)
    shutil.rmtree(copy, ignore_errors=True)
    for item in COPIED:
        shutil.copytree(os.path.join(ROOT, item), os.path.join(copy, item),
                        ignore=shutil.ignore_patterns("build", "__pycache__"))
    os.makedirs(os.path.join(copy, "build"))

    # Damage one line of the copy
    path = os.path.join(copy, source)
    text = open(path).read()
    if text.count(old) != 1:
        print("fault %s: the line to damage is not found once in %s" % (name, source))
        failures += 1
        continue
    with open(path, "w") as target:
        target.write(text.replace(old, new))
    print("fault %s: damaged %s in %s" % (name, source, copy))

    # Run the unit script, which must fail with its finding
    print("fault %s: running %s" % (name, script))
    try:
        run = subprocess.run(["sh", script], cwd=copy, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        print("fault %s: FAIL, %s timed out after %d s" % (name, script, arguments.timeout))
        failures += 1
        continue
    output = run.stdout + run.stderr
    with open(os.path.join(copy, "build", os.path.basename(script) + ".log"), "w") as log:
        log.write(output)
    seen = re.search(finding, output, re.MULTILINE)
    if "FAIL: build" in output:
        print("fault %s: FAIL, the damaged copy does not build for %s" % (name, script))
        failures += 1
    elif run.returncode == 0:
        print("fault %s: FAIL, %s passes on the damaged copy" % (name, script))
        failures += 1
    elif not seen:
        print("fault %s: FAIL, %s fails without the expected finding /%s/ (exit %d)" % (
            name, script, finding, run.returncode))
        failures += 1
    else:
        print("fault %s: seen by %s: %s" % (name, script, seen.group(0)))

print("%s: %d of %d faults shown" % ("PASS" if failures == 0 else "FAIL", len(arguments.faults) - failures,
                                     len(arguments.faults)))
sys.exit(1 if failures else 0)
