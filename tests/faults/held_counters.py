#!/usr/bin/env python3
# Release 2.1 faults in the held counters and the ID

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SHORT_HOLD = "count_short && (short_sweeps != 16'hFFFF)"
OVERRUN_HOLD = "count_overrun && (overruns != 16'hFFFF)"
DROPPED_HOLD = "drop && (dropped != 8'hFF)"

# Each fault: the file it damages, the text and its replacement, the case that must fail and its first finding
FAULTS = {
    "short_held_at_fffe": ("rtl/ingress.sv", SHORT_HOLD, "count_short && (short_sweeps != 16'hFFFE)",
                           "saturate_short_sweeps", r"expected ffff0000 under mask ffff0000, got fffe0000"),
    "short_held_at_7fff": ("rtl/ingress.sv", SHORT_HOLD, "count_short && (short_sweeps != 16'h7FFF)",
                           "saturate_short_sweeps", r"expected fffc0000 under mask ffff0000, got 7fff0000"),
    "short_held_by_overruns": ("rtl/ingress.sv", SHORT_HOLD, "count_short && (overruns != 16'hFFFF)",
                               "saturate_short_sweeps", r"expected ffff0000 under mask ffff0000, got 0003"),
    "short_never_counted": ("rtl/ingress.sv", SHORT_HOLD, "count_short && (short_sweeps == 16'hFFFF)",
                            "short_sweep", r"read of address 11: expected 00030007 under mask ffffffff, got 00000007"),
    "overrun_held_at_fffe": ("rtl/ingress.sv", OVERRUN_HOLD, "count_overrun && (overruns != 16'hFFFE)",
                             "saturate_overruns", r"expected 0000ffff under mask ffffffff, got 0000fffe"),
    "overrun_held_by_short": ("rtl/ingress.sv", OVERRUN_HOLD, "count_overrun && (short_sweeps != 16'hFFFF)",
                              "saturate_overruns", r"expected 0000ffff under mask ffffffff, got 00000003"),
    "dropped_held_at_fe": ("rtl/ring_node.sv", DROPPED_HOLD, "drop && (dropped != 8'hFE)",
                           "ring_reset", r"read of address 13: expected 000000ff under mask ffffffff, got 000000fe"),
    "dropped_held_at_7f": ("rtl/ring_node.sv", DROPPED_HOLD, "drop && (dropped != 8'h7F)",
                           "ring_reset", r"read of address 13: expected 000000fc under mask ffffffff, got 0000007f"),
    "id_bit_2": ("rtl/ring_node.sv", "32'h53534B33", "32'h53534B37",
                 "ring_access", r"read of address 00: expected 53534b33 under mask ffffffff, got 53534b37"),
}

parser = argparse.ArgumentParser()
parser.add_argument("faults", nargs="*", default=sorted(FAULTS), help="faults to try (all when none is named)")
parser.add_argument("--scratch", default=os.environ.get("FAULT_SCRATCH", os.path.join(ROOT, "build", "faults")))
parser.add_argument("-j", "--jobs", type=int, default=1, help="faults run at once")
arguments = parser.parse_args()
for name in arguments.faults:
    if name not in FAULTS:
        parser.error("unknown fault %s" % name)


def try_fault(name):
    path, old, new, case, finding_wanted = FAULTS[name]

    # Copy the sources with the release 2.1 cases
    copy = os.path.join(arguments.scratch, "held_" + name)
    if os.path.realpath(copy).startswith(os.path.realpath(os.path.join(ROOT, "rtl"))):
        return False, "the copy would overwrite the RTL"
    shutil.rmtree(copy, ignore_errors=True)
    os.makedirs(copy)
    for folder in ("rtl", "tb", "model", os.path.join("tests", "unit"), os.path.join("tests", "cases", "release_2_1")):
        shutil.copytree(os.path.join(ROOT, folder), os.path.join(copy, folder),
                        ignore=shutil.ignore_patterns("build", "__pycache__"))
    shutil.copy(os.path.join(ROOT, "design.json"), copy)

    # Damage the copy
    target = os.path.join(copy, path)
    text = open(target).read()
    if text.count(old) != 1:
        return False, "the text to damage is not found once in %s" % path
    with open(target, "w") as damaged:
        damaged.write(text.replace(old, new))

    # Run the case that must see it
    result = subprocess.run(["bash", "tb/run.sh", case], cwd=copy, capture_output=True, text=True)
    with open(os.path.join(copy, "bench.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    log_path = os.path.join(copy, "build", "tb", "verilator", case + ".log")
    if not os.path.isfile(log_path):
        return False, "%s did not run, see %s" % (case, os.path.join(copy, "bench.log"))
    finding = re.search(r"^(read of address \w+: expected .*|BENCH FAIL.*)$", open(log_path).read(), re.M)
    shown = finding.group(1) if finding else "none"
    if result.returncode != 0 and finding and re.search(finding_wanted, shown):
        return True, "%s fails as it must: %s" % (case, shown)
    return False, "%s exits %d, finding %s, expected a failure on %s" % (case, result.returncode, shown, finding_wanted)


print("held counters: %d faults, %d at once" % (len(arguments.faults), arguments.jobs))
failures = 0
with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
    outcomes = {name: pool.submit(try_fault, name) for name in arguments.faults}
    for name in arguments.faults:
        seen, message = outcomes[name].result()
        print("fault %s: %s%s" % (name, "seen, " if seen else "FAIL, ", message))
        sys.stdout.flush()
        failures += 0 if seen else 1

print("%s: %d of %d faults seen" % ("PASS" if failures == 0 else "FAIL", len(arguments.faults) - failures,
                                    len(arguments.faults)))
sys.exit(1 if failures else 0)
