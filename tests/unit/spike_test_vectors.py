#!/usr/bin/env python3
# Spike test unit vectors

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import sea_spike_model as model

SLOT_LENGTHS = [120, 137, 160, 192]


def clip16(value):
    return max(-32768, min(32767, int(round(value))))


def clutter(rng, amplitude, doppler, noise):
    phase = rng.uniform(0, 2 * math.pi)
    window = []
    for n in range(16):
        angle = phase + 2 * math.pi * doppler * n / 16
        window.append((clip16(amplitude * math.cos(angle) + rng.gauss(0, noise)),
                       clip16(amplitude * math.sin(angle) + rng.gauss(0, noise))))
    return window


def add_spike(rng, window, position, gain_db):
    power = sum(i * i + q * q for i, q in window) / 16 + 1
    amplitude = math.sqrt(power) * 10 ** (gain_db / 20)
    angle = rng.uniform(0, 2 * math.pi)
    i, q = window[position]
    window[position] = (clip16(i + amplitude * math.cos(angle)), clip16(q + amplitude * math.sin(angle)))
    return window


def corner_windows():
    windows = []

    # Zeros and full scale
    windows.append([(0, 0)] * 16)
    windows.append([(32767, 32767)] * 16)
    windows.append([(-32768, -32768)] * 16)
    windows.append([(32767, -32768)] * 16)
    windows.append([(32767, 32767) if n % 2 else (-32768, -32768) for n in range(16)])
    windows.append([(-32768, 32767) if n % 2 else (32767, -32768) for n in range(16)])
    windows.append([(-32768, -32768) if n % 4 < 2 else (32767, 32767) for n in range(16)])

    # Single full-scale spikes at every position, and at 11 on zeros
    for position in range(16):
        window = [(0, 0)] * 16
        window[position] = (32767, -32768) if position % 2 else (-32768, 32767)
        windows.append(window)
    for value in [(1, 0), (0, -1), (-1, -1), (32767, 32767), (-32768, -32768), (100, -7)]:
        window = [(0, 0)] * 16
        window[11] = value
        windows.append(window)

    # Tiny values near the rounding of A
    windows.append([(1, 0)] * 16)
    windows.append([(-1, 0)] * 16)
    windows.append([(0, -1) if n % 3 else (1, 1) for n in range(16)])

    # Pure tones on each bin at full scale
    for k in range(16):
        windows.append([(clip16(32767 * math.cos(2 * math.pi * k * n / 16)),
                         clip16(32767 * math.sin(2 * math.pi * k * n / 16))) for n in range(16)])

    # Single pulses whose peak power ties with a lower bin that leaves later
    for position, value in [(1, (32767, 32767)), (2, (32767, -32768)), (3, (32767, 0)), (3, (1, 0)),
                            (1, (3, -5))]:
        window = [(0, 0)] * 16
        window[position] = value
        windows.append(window)

    # Neighbours at the extremes around the test pulse
    window = [(0, 0)] * 16
    window[10] = (32767, -32768)
    window[12] = (32767, -32768)
    window[11] = (-32768, 32767)
    windows.append(window)
    return windows


def add_pair(rng, window, spacing, gain_db):
    add_spike(rng, window, 11, gain_db)
    return add_spike(rng, window, 11 + spacing, gain_db + rng.uniform(-3, 3))


def add_burst(rng, window, gain_db):
    # Spike the test pulse and two to four newer pulses, as a short burst or a steady target does
    add_spike(rng, window, 11, gain_db)
    for position in rng.sample(range(12, 16), rng.randint(2, 4)):
        add_spike(rng, window, position, gain_db + rng.uniform(-3, 3))
    return window


def random_window(rng):
    kind = rng.randrange(9)
    if kind == 0:
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(16)]
    if kind == 1:
        return [(rng.randint(-4, 3), rng.randint(-4, 3)) for _ in range(16)]
    if kind == 2:
        window = clutter(rng, rng.uniform(100, 3000), rng.uniform(0, 16), rng.uniform(5, 100))
        return add_spike(rng, window, 11, rng.uniform(10, 20))
    if kind == 3:
        window = clutter(rng, rng.uniform(100, 3000), rng.uniform(0, 16), rng.uniform(5, 100))
        return add_spike(rng, window, rng.randrange(16), rng.uniform(10, 20))
    if kind == 4:
        return clutter(rng, rng.uniform(100, 20000), rng.uniform(0, 16), rng.uniform(0, 300))
    if kind in (6, 7):
        window = clutter(rng, rng.uniform(100, 3000), rng.uniform(0, 16) if kind == 6 else rng.uniform(-1, 1),
                         rng.uniform(5, 100))
        return add_pair(rng, window, rng.randint(1, 4), rng.uniform(10, 20))
    if kind == 8:
        window = clutter(rng, rng.uniform(100, 3000), rng.uniform(-1, 1), rng.uniform(5, 100))
        return add_burst(rng, window, rng.uniform(10, 20))
    window = [(0, 0)] * 16
    for _ in range(rng.randint(1, 3)):
        window[rng.randrange(16)] = (rng.choice([-32768, 32767, rng.randint(-32768, 32767)]),
                                     rng.choice([-32768, 32767, rng.randint(-32768, 32767)]))
    return window


def clutter_lmean(window):
    # Take Lmean from the median sample power of the older positions, which no spike of a pair reaches
    powers = sorted(i * i + q * q for i, q in window[:11])
    return model.log_code(powers[5])


def choose_test(rng, window):
    # Place the limits so that the full window fails and the reduced one passes
    # about half the time, and at random otherwise
    full = model.spectral_figures(window, False, 0, 0)
    reduced = model.spectral_figures(window, True, 0, 0)
    mode = rng.choice([0, 0, 0, 1, 2, 3, 4, 4])

    # Seed a window that flags its test pulse and one newer pulse with the statistics of its clutter,
    # so that the slot replaces the newer pulse, and mostly put the width limit between the two spreads
    lmean = clutter_lmean(window)
    flags = model.spike_flags(window, lmean)
    if flags[0] and sum(flags[1:]) == 1 and rng.random() < 0.8:
        full = model.spectral_figures(window, False, lmean, 0)
        reduced = model.spectral_figures(window, True, lmean, 0)
        width_scale = rng.choice([16, 32, 48, 64])
        smean = rng.randrange(65536)
        if full["spread"] > reduced["spread"] and rng.random() < 0.8:
            target = rng.randint(reduced["spread"], full["spread"] - 1)
            smean = min(65535, ((target << 4) + width_scale - 1) // width_scale)
        return lmean, smean, width_scale, rng.randrange(65536), 16, True

    width_scale = rng.choice([0, 8, 16, 24, 32, 48, 64, 255, rng.randrange(256)])
    lmean = rng.randrange(65536)
    smean = rng.randrange(65536)
    band_offset = rng.randrange(65536)
    band_limit = rng.randrange(32)
    if mode == 0 and width_scale > 0 and full["spread"] > reduced["spread"]:
        target = rng.randint(reduced["spread"], full["spread"] - 1)
        smean = min(65535, ((target << 4) + width_scale - 1) // width_scale)
        band_limit = 16
    elif mode == 1:
        lmean = max(0, min(65535, full["lwin"] + rng.randint(-3000, 3000)))
        band_offset = rng.randint(0, 4000)
        smean = 65535
        width_scale = 255
        band_limit = rng.randint(0, 16)
    elif mode == 2:
        lmean = rng.choice([0, 65535])
        band_offset = rng.choice([0, 65535])
        smean = rng.choice([0, 128, 65535])
    elif mode == 4:
        # Put one of positions 11 to 15 on the spike threshold, or one code either side
        yi, yq = window[rng.choice([11, 11, 12, 13, 14, 15])]
        lmean = max(0, model.log_code(yi * yi + yq * yq) - model.SPIKE_MARGIN + rng.choice([-1, 0, 0, 1]))
    return lmean, smean, width_scale, band_offset, band_limit, False


def split40(value):
    return [(value >> 32) & 0xFFFFFFFF, value & 0xFFFFFFFF]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--slots", type=int, default=400)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    os.makedirs(arguments.out, exist_ok=True)

    corners = corner_windows()
    memory = {}
    control = []
    windows = []
    powers = []
    counts = {"slots": 0, "warm": 0, "seeded": 0, "excised": 0, "writes": 0, "resets": 0, "replacing": 0,
              "replacing excised": 0, "withheld": 0, "spiked": 0, "spiked kept": 0}
    combinations = set()

    # Take each corner window at fill 16 and at fill 17, then random windows
    for index in range(arguments.slots):
        is_corner = index < 2 * len(corners)
        window = corners[index // 2] if is_corner else random_window(rng)
        cell = rng.randrange(512) if rng.random() < 0.7 else rng.choice([0, 511, 5, 6])
        newest = rng.randrange(16)
        valid = is_corner or rng.random() > 0.04
        roll = rng.random()
        if is_corner:
            fill = 16 + index % 2
        elif roll < 0.08:
            fill = rng.randrange(16)
        elif roll < 0.3:
            fill = 16
        else:
            fill = 17
        excise_enable = rng.random() < 0.85
        lmean, smean, width_scale, band_offset, band_limit, seeded_pair = choose_test(rng, window)

        # Use the cell's own statistics when it has them, else preset the word
        preset = False
        word = memory.get(cell)
        if valid and fill == 17 and (word is None or seeded_pair or rng.random() < 0.6):
            word = (lmean << 16) | smean
            memory[cell] = word
            preset = True

        # Expected outcome, cancelled by a reset in the slot
        reset_cycle = 0
        if not is_corner and rng.random() < 0.03:
            reset_cycle = rng.choice([1, 2, 3, 10, 40, 75, 88])
        expect_spiked = False
        expect_excise = False
        expect_word = None
        expect_replace = [False] * 4
        if valid and fill >= 16 and reset_cycle == 0:
            expect_spiked, expect_excise, expect_word = model.judge(window, word, fill, excise_enable,
                                                                    width_scale, band_offset, band_limit)
            memory[cell] = expect_word
        seeded = valid and fill == 17
        stored = word if seeded else 0
        counts["resets"] += int(reset_cycle != 0)
        full = model.spectral_figures(window, False, stored >> 16, band_offset, seeded)
        reduced = model.spectral_figures(window, True, stored >> 16, band_offset, seeded)

        # Expect the replaced positions of a seeded slot, and none elsewhere
        if seeded and reset_cycle == 0:
            expect_replace = model.replacements(window, stored >> 16)
            flags = model.spike_flags(window, stored >> 16)
            combinations.add((flags[0], sum(flags[1:])))
            counts["withheld"] += int(flags[0] and sum(flags[1:]) >= 2)
            counts["replacing"] += int(any(expect_replace))
            counts["replacing excised"] += int(any(expect_replace) and expect_excise)
        replace_bits = sum(1 << bit for bit, flag in enumerate(expect_replace) if flag)

        counts["slots"] += 1
        counts["warm"] += int(valid and fill >= 16)
        counts["seeded"] += int(seeded)
        counts["excised"] += int(expect_excise)
        counts["spiked"] += int(expect_spiked)
        counts["spiked kept"] += int(expect_spiked and not excise_enable)
        counts["writes"] += int(expect_word is not None)

        length = rng.choice(SLOT_LENGTHS) if rng.random() < 0.9 else rng.randint(120, 200)
        gap = 0 if rng.random() < 0.7 else rng.randint(1, 30)

        flags = (int(valid)
                 | (fill << 1)
                 | (cell << 6)
                 | (newest << 15)
                 | (int(excise_enable) << 19)
                 | (band_limit << 20)
                 | (int(preset) << 25)
                 | (int(expect_word is not None) << 26)
                 | (int(expect_excise) << 27)
                 | (int(seeded) << 28)
                 | (int(expect_spiked) << 29))
        control += [flags,
                    width_scale | (band_offset << 8),
                    length | (gap << 8),
                    word if preset else 0,
                    expect_word or 0,
                    full["spread"] | (full["count"] << 16) | (full["kpeak"] << 21),
                    reduced["spread"] | (reduced["count"] << 16) | (reduced["kpeak"] << 21),
                    reset_cycle | (replace_bits << 8)]

        # Lay the window out by pulse slot
        raw = [0] * 16
        for n in range(16):
            raw[(newest + 1 + n) % 16] = model.pack_sample(window[n])
        windows += raw

        words = []
        for k in range(16):
            words += split40(full["powers"][k])
            words += split40(reduced["powers"][k])
        words += split40(full["ptot"])
        words += split40(reduced["ptot"])
        powers += words

    for name, words in (("control", control), ("window", windows), ("power", powers)):
        with open(os.path.join(arguments.out, name + ".hex"), "w") as handle:
            for word in words:
                handle.write("%08x\n" % word)
    print("vectors: %(slots)d slots, %(warm)d warm, %(seeded)d seeded, "
          "%(excised)d excised, %(writes)d statistics writes, %(resets)d resets in a slot" % counts)
    print("vectors: %d slots spiked, %d of them with EXCISE_ENABLE clear" % (counts["spiked"], counts["spiked kept"]))
    print("vectors: %d seeded slots replace a position, %d of them excised" % (
        counts["replacing"], counts["replacing excised"]))
    print("vectors: %d seeded slots flag the test pulse and two or more newer pulses, so replace none" %
          counts["withheld"])
    print("vectors: %d of 10 flag combinations (test pulse flagged or not, 0 to 4 newer flags)" % len(combinations))


if __name__ == "__main__":
    main()
