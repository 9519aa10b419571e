#!/usr/bin/env python3
# Equivalence proof of one mutant

import argparse
import csv
import os
import re
import shutil
import subprocess
import sys

STDCELL_LIBRARY = "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_LIBRARY = "sg13g2_sram/lib/%s_slow_1p08V_125C.lib"
SELECT_MODULE = re.compile(r"^module signoff_select\(output \[(\d+):0\] on\);\n.*?^endmodule\n", re.M | re.S)
SELECT_INSTANCE = re.compile(r"signoff_select\s+\S+\s*\(\s*\.on\((\S+?)\)\s*\);")

parser = argparse.ArgumentParser(description="Prove that one mutant of the sign-off mutant netlist changes no output.")
parser.add_argument("--netlist", required=True, help="the sign-off mutant netlist (mutated.v)")
parser.add_argument("--table", required=True, help="the sign-off mutant table (mutants.csv)")
parser.add_argument("--mutant", required=True, type=int, help="number of the mutant in the table")
parser.add_argument("--place", required=True, help="file and line that the table must give for the mutant")
parser.add_argument("--build", required=True, help="folder of the proof")
parser.add_argument("--srams", nargs="+", required=True, help="SRAM macros, compared at their pins")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--wall", type=int, default=900, help="wall budget of the proof in seconds")
parser.add_argument("--reset", action="append", default=[], metavar="PORT=LEVEL",
                    help="reset that both designs take before they are compared; the claim then starts after it")
parser.add_argument("--reset-cycles", type=int, default=4, help="ticks for which a named reset is held")
parser.add_argument("--expect-difference", metavar="PORT",
                    help="pass only when the proof fails with a difference at this output")
arguments = parser.parse_args()

label = "mutant %d" % arguments.mutant


def fail(message):
    print("%s: %s" % (label, message))
    print("%s: FAIL" % label)
    sys.exit(1)


def run(command, log, folder=None, limit=None):
    print("%s: running %s" % (label, " ".join(command[:2])))
    sys.stdout.flush()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=folder, stdout=output, stderr=subprocess.STDOUT, timeout=limit)
    except subprocess.TimeoutExpired:
        fail("%s ran past %d s, see %s" % (command[0], limit, log))
    except OSError as error:
        fail("%s could not start: %s" % (command[0], error))
    return result.returncode


# Check the inputs
for tool in ("gatesyn", "eqcheck"):
    if shutil.which(tool) is None:
        fail("%s is not on PATH" % tool)
pdk_root = os.environ.get("PDK_ROOT")
if not pdk_root:
    fail("PDK_ROOT is not set")
libraries = [os.path.join(pdk_root, "ihp-sg13g2/libs.ref", STDCELL_LIBRARY)]
libraries += [os.path.join(pdk_root, "ihp-sg13g2/libs.ref", SRAM_LIBRARY % macro) for macro in arguments.srams]
for path in [arguments.netlist, arguments.table] + libraries:
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail("input %s is missing or empty" % path)

# Find the mutant in the table
row = None
with open(arguments.table, newline="") as table:
    reader = csv.DictReader(table)
    if not reader.fieldnames or not {"number", "verdict", "change"} <= set(reader.fieldnames):
        fail("%s has no number, verdict and change columns" % arguments.table)
    for entry in reader:
        if entry["number"].strip() == str(arguments.mutant):
            row = entry
if row is None:
    fail("%s has no mutant %d" % (arguments.table, arguments.mutant))
# Take the table's place as a path that ends in the given one, since the table writes a path through
# a linked build folder as it found it
table_place = row["change"].split(": ")[0]
if table_place != arguments.place and not table_place.endswith("/" + arguments.place):
    fail("the table places it at %s, not at %s, so the draw has moved" % (table_place, arguments.place))
print("%s: %s" % (label, row["change"]))
print("%s: sign-off verdict %s" % (label, row["verdict"]))

# Switch the mutant on in one copy and every mutant off in the other
text = open(arguments.netlist).read()
select = SELECT_MODULE.search(text)
if select is None:
    fail("%s has no signoff_select module" % arguments.netlist)
if SELECT_INSTANCE.search(text) is None:
    fail("%s has no instance of signoff_select" % arguments.netlist)
width = int(select.group(1)) + 1
if arguments.mutant >= width:
    fail("the netlist switches %d mutants, so mutant %d is not in it" % (width, arguments.mutant))

build = os.path.realpath(arguments.build)
inputs = os.path.join(build, "inputs")
shutil.rmtree(build, ignore_errors=True)
os.makedirs(inputs)
for name, value in (("design", "%d'd0" % width), ("mutant", "%d'd1 << %d" % (width, arguments.mutant))):
    body = "module signoff_select(output [%d:0] on);\n  assign on = %s;\nendmodule\n" % (width - 1, value)
    with open(os.path.join(inputs, name + ".v"), "w") as copy:
        copy.write(text[:select.start()] + body + text[select.end():])
del text

# Write the reference of the design
library_options = []
for path in libraries:
    library_options += ["--lib", path]
code = run(["gatesyn", "ref", "--top", "sea_spike"] + library_options
           + ["--findings", os.path.join(inputs, "reference.findings"), "--threads", str(arguments.threads),
              "-o", os.path.join(inputs, "reference.v"), os.path.join(inputs, "design.v")],
           os.path.join(build, "reference.log"), limit=1800)
if code != 0 or not os.path.isfile(os.path.join(inputs, "reference.v.boxes")):
    fail("the reference was not written (exit code %d), see %s/reference.log" % (code, build))

# Synthesize the mutant with the stages that guide the proof
# Registers keep their names and polarity, so that they pair with those of the reference.
code = run(["gatesyn", "--top", "sea_spike"] + library_options
           + ["--same-polarity", "--registers", "keep", "--effort", "0", "--period", "8333",
              "--threads", str(arguments.threads), "--stages", os.path.join(inputs, "stages"),
              "-o", os.path.join(inputs, "mutant.net.v"), os.path.join(inputs, "mutant.v")],
           os.path.join(build, "synthesis.log"), limit=1800)
if code != 0 or not os.path.isfile(os.path.join(inputs, "mutant.net.v")):
    fail("synthesis of the mutant failed (exit code %d), see %s/synthesis.log" % (code, build))

# Write the job
# The checker refuses inputs in its working folder and paths through links, so it runs in the real
# build folder with every input one folder below.
job = os.path.join(build, "job.yaml")
with open(job, "w") as output:
    output.write("input_paths:\n")
    output.write("  - ['inputs/reference.v', 'inputs/reference.v.boxes']\n")
    output.write("  - ['inputs/mutant.net.v', 'inputs/reference.v.boxes']\n")
    output.write("verilog_design1_top: 'sea_spike'\n")
    output.write("verilog_design2_top: 'sea_spike'\n")
    output.write("liberty_files: [%s]\n" % ", ".join("'%s'" % path for path in libraries))
    output.write("mode: replace\n")
    output.write("golden_x: free\n")
    output.write("coarse_cells: true\n")
    output.write("clock: ['clk', 'ring_clk']\n")
    if arguments.reset:
        output.write("reset: {%s}\n" % ", ".join("%s: %s" % tuple(item.split("=", 1)) for item in arguments.reset))
        output.write("reset_cycles: %d\n" % arguments.reset_cycles)
        # A register that the reset leaves unset may take any value after it, in both designs.
        output.write("unset_registers: chosen_after_reset\n")
    output.write("control_rule: off\n")
    output.write("clock_gates: as_enables\n")
    output.write("hints: ['inputs/stages']\n")
    output.write("threads: %d\n" % arguments.threads)
    output.write("budget_wall_s: %d\n" % arguments.wall)
    output.write("budget_rss_gb: 8\n")
    output.write("report_json: 'report.json'\n")
    output.write("log_file: 'check.log'\n")

# Run the proof
print("%s: proof with a budget of %d s" % (label, arguments.wall))
code = run(["eqcheck", "--config", "job.yaml"], os.path.join(build, "run.log"), folder=build,
           limit=arguments.wall + 300)
verdicts = []
with open(os.path.join(build, "run.log")) as log:
    for line in log:
        if "Found difference for" in line or "Verdict:" in line:
            verdicts.append(line.split("[eqcheck] ")[-1].strip())
for line in verdicts:
    print("%s: %s" % (label, line))
if not any("Verdict:" in line for line in verdicts):
    fail("the checker printed no verdict (exit code %d), see %s/run.log" % (code, build))

# Judge the exit code: 0 equivalent, 1 a difference, 2 no answer, 3 to 5 refused or not run
if arguments.expect_difference:
    named = any(arguments.expect_difference in line for line in verdicts if "difference" in line)
    if code != 1 or not named:
        fail("exit code %d where a difference at %s was due" % (code, arguments.expect_difference))
    print("%s: the difference at %s was found" % (label, arguments.expect_difference))
else:
    if code != 0:
        fail("exit code %d where 0 (equivalent) was due" % code)
    print("%s: changes no output" % label)
print("%s: PASS" % label)
