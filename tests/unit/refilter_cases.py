#!/usr/bin/env python3
# Re-filter unit cases

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import sea_spike_model as model  # noqa: E402

FULL_SCALE = 32767
MOST_NEGATIVE = -32768

# Positions 0 and 1 of windows whose sums sit at and next to the saturation limits
EDGE_WINDOWS = {
    "edge_over": [(MOST_NEGATIVE, MOST_NEGATIVE), (0, 0)],
    "edge_top": [(-32767, -32767), (0, 0)],
    "edge_bottom": [(FULL_SCALE, FULL_SCALE), (1, 1)],
    "edge_under": [(FULL_SCALE, FULL_SCALE), (2, 2)],
}


def random_sample(rng, limit=None):
    if limit is None:
        return (rng.randint(MOST_NEGATIVE, FULL_SCALE), rng.randint(MOST_NEGATIVE, FULL_SCALE))
    return (rng.randint(-limit, limit), rng.randint(-limit, limit))


def tap_sets(rng):
    random_taps = [[random_sample(rng) for _ in range(16)] for _ in range(8)]
    most_negative = [[(MOST_NEGATIVE, MOST_NEGATIVE)] * 16 for _ in range(8)]

    # Give filter f a single tap at position 2f + 1, so that each output shows one position
    single = []
    for f in range(8):
        taps = [(0, 0)] * 16
        taps[(2 * f + 1) % 16] = (FULL_SCALE, 0)
        single.append(taps)

    small = [[random_sample(rng, 300) for _ in range(16)] for _ in range(8)]

    # Put -32768 at positions 0 and 1 of every filter, for sums at the rounding limits
    edges = [[(MOST_NEGATIVE, 0)] * 2 + [(0, 0)] * 14 for _ in range(8)]
    return [random_taps, most_negative, single, small, edges]


def window_of(rng, kind):
    if kind == "random":
        return [random_sample(rng) for _ in range(16)]
    if kind == "zero":
        return [(0, 0)] * 16
    if kind == "full_positive":
        return [(FULL_SCALE, FULL_SCALE)] * 16
    if kind == "full_negative":
        return [(MOST_NEGATIVE, MOST_NEGATIVE)] * 16
    if kind == "alternating":
        return [(FULL_SCALE, MOST_NEGATIVE) if n % 2 else (MOST_NEGATIVE, FULL_SCALE) for n in range(16)]
    if kind == "spike":
        window = [random_sample(rng, 200) for _ in range(16)]
        window[rng.randrange(16)] = (rng.choice([FULL_SCALE, MOST_NEGATIVE]), rng.choice([FULL_SCALE, MOST_NEGATIVE]))
        return window
    if kind in EDGE_WINDOWS:
        return EDGE_WINDOWS[kind] + [(0, 0)] * 14
    if kind == "position":
        return [(1000 * (n + 1), -700 * (n + 1)) for n in range(16)]
    raise ValueError(kind)


def make_case(rng, tap_set, taps, kind, stage_valid, fill):
    window = window_of(rng, kind)
    newest_slot = rng.randrange(16)
    cell = rng.randrange(512)

    # Put position n into pulse slot (newest + 1 + n) mod 16
    raw = [0] * 16
    for n in range(16):
        raw[(newest_slot + 1 + n) % 16] = model.pack_sample(window[n])

    produces = stage_valid and fill >= model.FILL_WARM
    outputs = model.refilter(window, taps) if produces else [(0, 0)] * 8
    control = (int(stage_valid) << 31) | (fill << 24) | (tap_set << 20) | (newest_slot << 16) | cell
    return control, raw, [model.pack_sample(value) for value in outputs]


def main():
    folder = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)
    sets = tap_sets(rng)

    # Phases: tap set and the window kinds it meets
    phases = [
        (0, ["random"] * 120 + ["zero", "spike", "position"] * 10),
        (1, ["full_positive", "full_negative", "alternating", "random", "zero"] * 6),
        (2, ["position", "random", "spike"] * 12),
        (3, ["random", "spike", "full_negative"] * 10),
        (4, list(EDGE_WINDOWS) * 4),
        (0, ["random"] * 40),
    ]

    cases = []
    for tap_set, kinds in phases:
        for kind in kinds:
            roll = rng.random()
            if roll < 0.08:
                stage_valid, fill = False, rng.choice([16, 17])
            elif roll < 0.16:
                stage_valid, fill = True, rng.randrange(16)
            else:
                stage_valid, fill = True, rng.choice([16, 17])
            cases.append(make_case(rng, tap_set, sets[tap_set], kind, stage_valid, fill))

    with open(os.path.join(folder, "taps.hex"), "w") as handle:
        for taps in sets:
            for f in range(8):
                for n in range(16):
                    handle.write("%08x\n" % model.pack_sample(taps[f][n]))
    with open(os.path.join(folder, "cases.hex"), "w") as handle:
        handle.write("%08x\n" % len(cases))
        for control, raw, _ in cases:
            handle.write("%08x\n" % control)
            for word in raw:
                handle.write("%08x\n" % word)
    with open(os.path.join(folder, "expected.hex"), "w") as handle:
        for _, _, outputs in cases:
            for word in outputs:
                handle.write("%08x\n" % word)

    producing = sum(1 for control, _, _ in cases if control >> 31 and (control >> 24) & 0x1F >= 16)
    print("refilter_cases: %d cases, %d with outputs, %d tap sets" % (len(cases), producing, len(sets)))


if __name__ == "__main__":
    main()
