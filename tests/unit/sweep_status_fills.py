#!/usr/bin/env python3
# Sweep plan and fill counts for the SWEEP_STATUS bench

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import sea_spike_model as model  # noqa: E402

SWEEPS = 300
GROUP = 18
SAMPLES_BASE = 560
SAMPLES_SPREAD = 40
SAMPLE_VALUE = 0x0100FF00
TAPS = 128
TABLE_END = 0xFFFFFFFF


# Keep every sweep longer than the previous cell's way through stage C, so that a sweep start is taken as it
# arrives. A start held for stage C is taken on the slot grid, and 160 cycles are a whole number of status
# crossing rounds at these clocks, so every start would meet the crossing at the same phase. The spread then
# moves the starts across all phases.
def sweep_samples(sweep):
    return SAMPLES_BASE + (37 * sweep) % SAMPLES_SPREAD


def window_start(sweep):
    return ((sweep - 1) // GROUP) % 2


def main():
    parser = argparse.ArgumentParser(description="write the sweep plan with the model's fill count of each sweep")
    parser.add_argument("table", help="output file, read by the bench with $readmemh")
    parser.add_argument("--sweeps", type=int, default=SWEEPS)
    arguments = parser.parse_args()

    block = model.SeaSpike(release=model.RELEASE_2_1)

    # Load the taps as the bench does
    for tap in range(TAPS):
        block.ring_write(model.ADDRESS_COEFFICIENT + tap, 0)

    # Sweep 0 is the state after rst_n
    lines = ["%08x" % 0]
    sample = model.unpack_sample(SAMPLE_VALUE)
    start = None
    changes = 0
    for sweep in range(1, arguments.sweeps + 1):

        # Move the one-cell window when the group changes
        if window_start(sweep) != start:
            start = window_start(sweep)
            block.ring_write(model.ADDRESS_WINDOW, start)
            block.ring_write(model.ADDRESS_APPLY, 0)
            changes += 1

        samples = sweep_samples(sweep)
        for range_sample in range(samples):
            block.sample(sample, range_sample == 0)
        if block.sweeps != sweep & 0xFFFF:
            sys.exit("model counts %d sweeps after sweep %d" % (block.sweeps, sweep))
        lines.append("%08x" % ((samples << 16) | (start << 8) | block.fill))

    lines.append("%08x" % TABLE_END)
    with open(arguments.table, "w") as table:
        table.write("\n".join(lines) + "\n")

    fills = [int(line, 16) & 0x1F for line in lines[1:-1]]
    steps = sum(1 for before, after in zip([0] + fills, fills) if before != after)
    print("sweep_status_fills: %d sweeps, %d window settings, fill changes at %d sweep starts, written to %s"
          % (arguments.sweeps, changes, steps, arguments.table))


if __name__ == "__main__":
    main()
