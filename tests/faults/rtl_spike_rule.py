#!/usr/bin/env python3
# Reduced-window faults in an RTL copy

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# Each fault: the file, the line it damages and its replacement, then each check with the finding it must report
FAULTS = {
    "every_flag": (
        "rtl/spectrum.sv",
        "      replaced[n] <= flagged[0] & flagged[n + 1] & one_newer;",
        "      replaced[n] <= flagged[0] & flagged[n + 1];",
        [(["sh", "tests/unit/run_spike_test.sh"], r"MISMATCH slot \d+ replace"),
         (["bash", "tb/run.sh", "spikes", "statistics_follow"], r"^spikes +FAIL.*\n(.*\n)*statistics_follow +FAIL")],
    ),
    "two_newer": (
        "rtl/spectrum.sv",
        "  assign one_newer = (newer_flags == 3'd1);",
        "  assign one_newer = (newer_flags < 3'd3);",
        [(["sh", "tests/unit/run_spike_test.sh"], r"MISMATCH slot \d+ (replace|power of reduced bin)")],
    ),
    "no_handover": (
        "rtl/spike_test.sv",
        "      replace <= replaced;",
        "      replace <= '0;",
        [(["sh", "tests/unit/run_spike_test.sh"], r"MISMATCH slot \d+ replace")],
    ),
    "unreplaced": (
        "rtl/ar_interpolator.sv",
        "      reduced_real[n] = stage_replace[n - 12] ? reduced_real[n - 1] : forward_real[n];",
        "      reduced_real[n] = forward_real[n];",
        [(["sh", "tests/unit/run_ar_interpolator.sh"], r"slot \d+: refill \w+, expected \w+")],
    ),
    "rotated": (
        "rtl/slot_sequencer.sv",
        "      b_replace <= sampled_replace;",
        "      b_replace <= {sampled_replace[2:0], sampled_replace[3]};",
        [(["sh", "tests/unit/run_ingress_history.sh"], r"stage B replace")],
    ),
}

parser = argparse.ArgumentParser()
parser.add_argument("faults", nargs="*", default=sorted(FAULTS), help="faults to try (all when none is named)")
parser.add_argument("--scratch", default=os.environ.get("FAULT_SCRATCH", os.path.join(ROOT, "build", "faults")))
parser.add_argument("--timeout", type=int, default=900, help="seconds for each check")
arguments = parser.parse_args()
for name in arguments.faults:
    if name not in FAULTS:
        parser.error("unknown fault %s" % name)
if not os.environ.get("PDK_ROOT"):
    sys.exit("FAIL: PDK_ROOT is not set, and the checks need its memory models")
failures = 0

for name in arguments.faults:
    source, old, new, checks = FAULTS[name]

    # Copy what the checks read
    copy = os.path.join(arguments.scratch, "rtl_" + name)
    if os.path.realpath(copy) == os.path.realpath(ROOT):
        sys.exit("FAIL: the copy would overwrite the checkout")
    shutil.rmtree(copy, ignore_errors=True)
    os.makedirs(os.path.join(copy, "build"))
    for item in ("rtl", "tb", "model", "tests/unit", "tests/cases", "design.json"):
        origin = os.path.join(ROOT, item)
        if not os.path.exists(origin):
            sys.exit("FAIL: %s is missing" % origin)
        if os.path.isdir(origin):
            shutil.copytree(origin, os.path.join(copy, item), ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy(origin, os.path.join(copy, item))

    # Damage the copy
    path = os.path.join(copy, source)
    text = open(path).read()
    if text.count(old) != 1:
        print("fault %s: the line to damage is not found once in %s" % (name, source))
        failures += 1
        continue
    with open(path, "w") as target:
        target.write(text.replace(old, new))
    print("fault %s: damaged %s in %s" % (name, source, copy))

    # Run each check, which must fail with its finding
    for command, finding in checks:
        label = " ".join(command)
        print("fault %s: running %s" % (name, label))
        try:
            run = subprocess.run(command, cwd=copy, capture_output=True, text=True, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            print("fault %s: FAIL, %s timed out after %d s" % (name, label, arguments.timeout))
            failures += 1
            continue
        output = run.stdout + run.stderr
        with open(os.path.join(copy, "build", os.path.basename(command[1]) + ".log"), "w") as log:
            log.write(output)
        if "build failed" in output or "FAIL: build" in output:
            print("fault %s: FAIL, the damaged copy does not build for %s" % (name, label))
            failures += 1
        elif run.returncode == 0:
            print("fault %s: FAIL, %s passes on the damaged copy" % (name, label))
            failures += 1
        elif not re.search(finding, output, re.MULTILINE):
            print("fault %s: FAIL, %s fails without the expected finding /%s/ (exit %d)" % (
                name, label, finding, run.returncode))
            failures += 1
        else:
            seen = re.search(finding, output, re.MULTILINE).group(0).splitlines()[0]
            print("fault %s: seen by %s: %s" % (name, label, seen.strip()))

print("%s: %d fault checks failed to show" % ("PASS" if failures == 0 else "FAIL", failures))
sys.exit(1 if failures else 0)
