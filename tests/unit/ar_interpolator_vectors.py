#!/usr/bin/env python3
# AR interpolator unit test vectors

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import sea_spike_model as model  # noqa: E402

TEST_POSITION = 11
RECORD_DIGITS = 143


def sum_set(stage):
    return [n for n in range(stage, 16) if not (n - stage <= TEST_POSITION <= n)]


def multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conjugate(a):
    return (a[0], -a[1])


def shift(a, bits):
    return (a[0] >> bits, a[1] >> bits)


def add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def reflection_component(numerator, denominator):
    if denominator == 0:
        return 0
    quotient = (32768 * abs(numerator)) // denominator
    value = quotient if numerator < 0 else -quotient
    return max(-16384, min(16384, value))


def saturate16(value):
    return max(-32768, min(32767, value))


def burg_refill(samples, widths):
    """Refill of position 11, read apart from the model, with the largest values."""
    forward = list(samples)
    backward = list(samples)
    predictor = {}
    for stage in range(1, 5):
        numerator = (0, 0)
        denominator = 0
        for n in sum_set(stage):
            f = forward[n]
            b = backward[n - 1]
            for value in f + b:
                widths["error"] = max(widths["error"], abs(value))
            numerator = add(numerator, multiply(f, conjugate(b)))
            denominator += f[0] ** 2 + f[1] ** 2 + b[0] ** 2 + b[1] ** 2
        widths["numerator"] = max(widths["numerator"], abs(numerator[0]), abs(numerator[1]))
        widths["denominator"] = max(widths["denominator"], denominator)
        reflection = (reflection_component(numerator[0], denominator),
                      reflection_component(numerator[1], denominator))
        new_forward = [None] * 16
        new_backward = [None] * 16
        for n in range(stage, 16):
            new_forward[n] = add(forward[n], shift(multiply(reflection, backward[n - 1]), 14))
            new_backward[n] = add(backward[n - 1], shift(multiply(conjugate(reflection), forward[n]), 14))
        forward = new_forward
        backward = new_backward
        new_predictor = {}
        for i in range(1, stage):
            new_predictor[i] = add(predictor[i], shift(multiply(reflection, conjugate(predictor[stage - i])), 14))
        new_predictor[stage] = reflection
        predictor = new_predictor
        for value in predictor.values():
            widths["predictor"] = max(widths["predictor"], abs(value[0]), abs(value[1]))
    prediction = (0, 0)
    for i in range(1, 5):
        prediction = add(prediction, multiply(predictor[i], samples[TEST_POSITION - i]))
        prediction = add(prediction, multiply(conjugate(predictor[i]), samples[TEST_POSITION + i]))
    return (saturate16((-prediction[0]) >> 15), saturate16((-prediction[1]) >> 15))


def clip16(value):
    return max(-32768, min(32767, int(value)))


def random_window(rng):
    return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(16)]


def tone_window(rng, amplitude):
    frequency = rng.uniform(-math.pi, math.pi)
    phase = rng.uniform(-math.pi, math.pi)
    return [(clip16(amplitude * math.cos(frequency * n + phase)),
             clip16(amplitude * math.sin(frequency * n + phase))) for n in range(16)]


def clutter_window(rng, amplitude):
    pole = rng.uniform(0.8, 0.999) * complex(math.cos(rng.uniform(-0.5, 0.5)), math.sin(rng.uniform(-0.5, 0.5)))
    value = complex(rng.gauss(0, 1), rng.gauss(0, 1))
    values = []
    for _ in range(16):
        value = pole * value + 0.3 * complex(rng.gauss(0, 1), rng.gauss(0, 1))
        values.append(value)
    scale = amplitude / max(max(abs(v.real), abs(v.imag)) for v in values)
    return [(clip16(v.real * scale), clip16(v.imag * scale)) for v in values]


def spike_window(rng):
    window = clutter_window(rng, rng.choice([200, 2000, 8000]))
    position = rng.choice([TEST_POSITION, rng.randrange(16)])
    window[position] = (rng.choice([-32768, 32767]), rng.choice([-32768, 32767]))
    return window


def corner_windows():
    full = (-32768, -32768)
    windows = [
        [(0, 0)] * 16,
        [full] * 16,
        [(32767, 32767)] * 16,
        [(-32768, 32767)] * 16,
        [full if n % 2 else (32767, 32767) for n in range(16)],
        [(32767, -32768) if n % 2 else (-32768, 32767) for n in range(16)],
        [(1, 0)] * 16,
        [(0, -1)] * 16,
        [(-1, -1) if n % 3 else (1, 1) for n in range(16)],
    ]
    for position in range(16):
        window = [(0, 0)] * 16
        window[position] = full
        windows.append(window)
        window = [(100, -100)] * 16
        window[position] = (32767, -32768)
        windows.append(window)
    return windows


def growing_window(rng, steps):
    """Full-scale window that a short search drives towards large errors."""
    def largest_error(window):
        widths = {"error": 0, "numerator": 0, "denominator": 0, "predictor": 0}
        burg_refill(window, widths)
        return widths["error"]

    def full_scale():
        return rng.choice([-32768, 32767, rng.randint(-32768, 32767)])

    window = [(full_scale(), full_scale()) for _ in range(16)]
    score = largest_error(window)
    for _ in range(steps):
        trial = list(window)
        trial[rng.randrange(16)] = (full_scale(), full_scale())
        trial_score = largest_error(trial)
        if trial_score >= score:
            window, score = trial, trial_score
    return window


def held_window(window, replace):
    # Hold the previous sample in each replaced position 12 to 15, starting from position 10
    held = list(window)
    previous = window[10]
    for n in range(12, 16):
        if replace >> (n - 12) & 1:
            held[n] = previous
        previous = held[n]
    return held


def record(replace, valid, excise, newest, cell, window, refill):
    """Pack one slot: replaced positions, flags, newest slot, cell, expected refill, window in slot order."""
    slots = [0] * 16
    for n, (real, imag) in enumerate(window):
        slots[(newest + 1 + n) % 16] = ((real & 0xffff) << 16) | (imag & 0xffff)
    window_word = 0
    for slot in reversed(range(16)):
        window_word = (window_word << 32) | slots[slot]
    refill_word = ((refill[0] & 0xffff) << 16) | (refill[1] & 0xffff)
    word = replace
    word = (word << 4) | valid
    word = (word << 4) | excise
    word = (word << 4) | newest
    word = (word << 12) | cell
    word = (word << 32) | refill_word
    word = (word << 512) | window_word
    return f"{word:0{RECORD_DIGITS}x}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--slots", type=int, default=400)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    windows = corner_windows()
    for _ in range(4):
        windows.append(growing_window(rng, 400))
    while len(windows) < args.slots:
        kind = rng.randrange(6)
        if kind == 0:
            windows.append(random_window(rng))
        elif kind == 1:
            windows.append(tone_window(rng, rng.choice([32767, 46340, 1000])))
        elif kind == 2:
            windows.append(clutter_window(rng, rng.choice([32767, 3000, 50])))
        elif kind == 3:
            windows.append(spike_window(rng))
        elif kind == 4:
            scale = rng.choice([1, 16, 256])
            windows.append([(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(16)])
        else:
            sign = rng.choice([-1, 1])
            windows.append([(clip16(sign * 32768 * (-1) ** n), clip16(-32768 * (-1) ** (n // 2)))
                            for n in range(16)])

    widths = {"error": 0, "numerator": 0, "denominator": 0, "predictor": 0}
    lines = []
    excised = 0
    replacing = 0
    disagreements = 0
    for index, window in enumerate(windows[:args.slots]):
        # Replace one newer position in about half the slots, as stage A hands it over
        replace = 0 if rng.random() < 0.5 else 1 << rng.randrange(4)
        flags = [bool(replace >> bit & 1) for bit in range(4)]
        refill = model.burg_refill(model.fit_window(window, flags))["refill"]
        formulas = burg_refill(held_window(window, replace), widths)
        if formulas != refill:
            disagreements += 1
            print(f"slot {index}: the model gives {refill}, the formulas {formulas}")
        valid = 0 if rng.random() < 0.05 else 1
        excise = 1 if (index % 16 != 0 and rng.random() < 0.8) else 0
        excised += valid & excise
        replacing += valid & excise & int(replace != 0)
        newest = rng.randrange(16)
        cell = rng.randrange(512)
        lines.append(record(replace, valid, excise, newest, cell, window, refill))

    with open(args.out, "w") as output:
        output.write("\n".join(lines) + "\n")

    print(f"{len(lines)} slots, {excised} write-backs expected, {replacing} of them with replaced positions")
    print(f"largest error component {widths['error']} (20-bit limit {2 ** 19 - 1})")
    print(f"largest numerator component {widths['numerator']}, denominator {widths['denominator']}"
          f" (42-bit limits {2 ** 41 - 1}, {2 ** 42 - 1})")
    print(f"largest predictor component {widths['predictor']} (20-bit limit {2 ** 19 - 1})")
    if (widths["error"] >= 2 ** 19 or widths["predictor"] >= 2 ** 19
            or widths["numerator"] >= 2 ** 41 or widths["denominator"] >= 2 ** 42):
        print("FAIL: a value exceeds its width")
        return 1
    if disagreements:
        print(f"FAIL: the model and the formulas disagree on {disagreements} slots")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
