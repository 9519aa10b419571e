# Reference model self-test

import cmath
import math
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from sea_spike_model import (  # noqa: E402
    OPCODE_RING_READ,
    OPCODE_RING_READ_MASKED,
    SeaSpike,
    burg_refill,
    decide,
    log_code,
    refilter,
    spectral_figures,
    spectrum,
)

CASE_ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def tone(amplitude, frequency_bin, phase=0.0):
    samples = []
    for n in range(16):
        angle = 2 * math.pi * frequency_bin * n / 16 + phase
        samples.append((round(amplitude * math.cos(angle)), round(amplitude * math.sin(angle))))
    return samples


def add(first, second):
    return [(a[0] + b[0], a[1] + b[1]) for a, b in zip(first, second)]


def test_log_code_table():
    table = {
        0: 0,
        1: 0,
        2: 1024,
        3: 1536,
        5: 2304,
        1023: 10238,
        1024: 10240,
        1025: 10241,
        2047: 11263,
        4095: 12287,
        (1 << 36) + (1 << 35): 36 * 1024 + 512,
        (1 << 41) - 1: 40 * 1024 + 1023,
    }
    for value, code in table.items():
        assert log_code(value) == code, "log_code(%d) = %d, expected %d" % (value, log_code(value), code)


def test_pure_tone():
    window = tone(1000, 3)
    amplitudes = [(real >> 16, imaginary >> 16) for real, imaginary in spectrum(window)]
    assert amplitudes[3] == (4000, 0)
    for k, (real, imaginary) in enumerate(amplitudes):
        if k != 3:
            assert abs(real) <= 1 and abs(imaginary) <= 1, "leakage in bin %d: %s" % (k, (real, imaginary))

    figures = spectral_figures(window, False, 0, 0)
    assert figures["kpeak"] == 3
    assert figures["spread"] == 0
    assert figures["ptot"] == 16000002
    assert figures["lwin"] == 20385
    assert figures["count"] == 1


def test_two_tones_spread():
    # Take the lower bin on a tie and measure distance around the circle
    figures = spectral_figures(add(tone(1000, 3), tone(1000, 5)), False, 0, 0)
    assert figures["kpeak"] == 3
    assert abs(figures["spread"] - 2048) <= 2, figures["spread"]

    figures = spectral_figures(add(tone(1000, 0), tone(1000, 15)), False, 0, 0)
    assert figures["kpeak"] == 0
    assert abs(figures["spread"] - 512) <= 2, figures["spread"]


def test_reduced_spectrum():
    rng = random.Random(7)
    window = [(rng.randint(-30000, 30000), rng.randint(-30000, 30000)) for _ in range(16)]
    full = spectrum(window)
    reduced = spectrum(window, reduced=True)
    mean = ((window[10][0] + window[12][0]) >> 1, (window[10][1] + window[12][1]) >> 1)
    step = (window[11][0] - mean[0], window[11][1] - mean[1])
    for k in range(16):
        # Subtract the step times the twiddle of position 11
        m = (11 * k) % 16
        cosine = round(16384 * math.cos(2 * math.pi * m / 16))
        sine = round(16384 * math.sin(2 * math.pi * m / 16))
        real = full[k][0] - (step[0] * cosine + step[1] * sine)
        imaginary = full[k][1] - (step[1] * cosine - step[0] * sine)
        assert reduced[k] == (real, imaginary), "bin %d" % k


def test_zero_window():
    window = [(0, 0)] * 16
    figures = spectral_figures(window, False, 1000, 0)
    assert figures["ptot"] == 0 and figures["spread"] == 0
    assert figures["count"] == 0 and figures["lwin"] == 0
    result = burg_refill(window)
    assert result["k"] == [(0, 0)] * 4
    assert result["refill"] == (0, 0)

    excise, word = decide(window, (20000 << 16) | 1000, 17, 1, 0x30, 0x0D4A, 4)
    assert not excise
    assert word == ((20000 - 2500) << 16) | 875


def test_ar1_refill():
    # Refill position 11 of twenty AR(1) windows whose innovation is 0.14 sigma
    correlation = 0.99
    rotation = correlation * cmath.exp(0.4j)
    sigma = 3000.0
    drive = sigma * math.sqrt(1 - correlation * correlation)
    errors = []
    for seed in range(20):
        rng = random.Random(seed)
        value = complex(sigma, 0)
        samples = []
        for _ in range(16):
            value = rotation * value + drive * complex(rng.gauss(0, 0.7071), rng.gauss(0, 0.7071))
            samples.append((round(value.real), round(value.imag)))
        result = burg_refill(samples)
        errors.append(abs(complex(*result["refill"]) - complex(*samples[11])))
        k1 = complex(*result["k"][0]) / 16384
        assert abs(k1 + rotation) < 0.1, "first reflection %s" % (result["k"][0],)

    # Compare the refill with the sample that the fit left out
    assert sum(errors) / len(errors) < 0.15 * sigma, "mean refill error %.0f" % (sum(errors) / len(errors))
    assert max(errors) < 0.3 * sigma, "worst refill error %.0f" % max(errors)


def test_reflection_limits():
    # Steady full-scale window: k1 at the clip limit, later stages see den = 0
    steady = [(32767, -32768)] * 16
    result = burg_refill(steady)
    assert result["k"] == [(-16384, 0), (0, 0), (0, 0), (0, 0)]
    assert result["refill"] == (32767, -32768)

    # Quarter-turn rotation: the limit falls on the imaginary part
    quarter = [(round(20000 * math.cos(math.pi * n / 2)), round(20000 * math.sin(math.pi * n / 2))) for n in range(16)]
    result = burg_refill(quarter)
    assert result["k"][0] == (0, -16384)
    assert result["refill"] == quarter[11]

    # Rotating full-scale phasor with a drop-out: the refill saturates
    phasor = []
    for pulse in range(4, 20):
        angle = 0.05 * pulse + 5.0
        phasor.append((max(-32768, min(32767, round(60000 * math.cos(angle)))),
                       max(-32768, min(32767, round(60000 * math.sin(angle))))))
    phasor[11] = (0, 0)
    result = burg_refill(phasor, unsaturated=True)
    assert result["unsaturated"][0] > 32767
    assert result["refill"][0] == 32767
    for kr, ki in result["k"]:
        assert -16384 <= kr <= 16384 and -16384 <= ki <= 16384


def test_decision():
    clean = tone(2000, 1, 0.3)
    excise, seed_word = decide(clean, None, 16, 1, 0x30, 0x0D4A, 4)
    assert not excise
    assert seed_word & 0xFFFF == 128

    # Excise a spike on the test pulse, not one elsewhere
    spiked = list(clean)
    spiked[11] = (clean[11][0] + 12000, clean[11][1] - 9000)
    excise, word = decide(spiked, seed_word, 17, 1, 0x30, 0x0D4A, 4)
    assert excise
    reduced = spectral_figures(spiked, True, seed_word >> 16, 0x0D4A)
    lmean = (seed_word >> 16) + ((reduced["lwin"] - (seed_word >> 16)) >> 3)
    assert word >> 16 == lmean

    early = list(clean)
    early[13] = spiked[11]
    excise, word = decide(early, seed_word, 17, 1, 0x30, 0x0D4A, 4)
    assert not excise

    # Keep the update but never excise when disabled
    excise, word = decide(spiked, seed_word, 17, 0, 0x30, 0x0D4A, 4)
    assert not excise
    assert decide(spiked, seed_word, 15, 1, 0x30, 0x0D4A, 4) == (False, None)


def test_refilter():
    rng = random.Random(11)
    window = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(16)]
    taps = [[(16384, 0) if n == f else (0, 0) for n in range(16)] for f in range(8)]
    outputs = refilter(window, taps)
    for f in range(8):
        assert outputs[f] == (window[f][0] >> 1, window[f][1] >> 1)

    full = [(32767, -32768)] * 16
    taps = [[(32767, 0)] * 16 for _ in range(8)]
    assert refilter(full, taps)[0] == (32767, -32768)


def run_sweep(model, start, length, values, cut=None):
    count = start + length if cut is None else cut
    for r in range(count):
        value = values[r - start] if r >= start else (1, 1)
        model.sample(value, r == 0, 3)


def test_stream_warm_up():
    model = SeaSpike()
    for tap in range(128):
        model.ring_write(0x80 + tap, 0x40000000 if tap % 17 == 0 else 0)
    model.ring_write(0x02, (1 << 16) | 3)
    model.ring_write(0x0F, 1)
    values = [(100 * p, -50 * p) for p in range(40)]

    # Expect nothing before the sixteenth sweep and two cells from it
    for pulse in range(15):
        run_sweep(model, 3, 2, values[pulse:pulse + 2])
        model.wait(1000)
    assert model.results() == []
    assert model.ring_read(0x10)[0] == (15 << 16) | 15
    run_sweep(model, 3, 2, values[15:17])
    assert [(f, cell) for f, cell, _ in model.results()] == [(f, c) for c in range(2) for f in range(8)]

    # Close a sweep early and count it
    run_sweep(model, 3, 2, values[16:18], cut=4)
    model.wait(1000)
    run_sweep(model, 3, 2, values[17:19])
    model.wait(1000)
    assert model.short_sweeps == 1 and model.fill == 17
    assert len(model.results()) == 48

    # Clear the fill with a window change and the counters with a clk reset
    model.ring_write(0x02, (1 << 16) | 4)
    model.ring_write(0x0F, 1)
    run_sweep(model, 4, 2, values[18:20])
    assert model.fill == 1 and model.sweeps == 19
    model.reset_clk(10)
    assert model.ring_read(0x10)[0] == 0 and model.ring_read(0x11)[0] == 0
    assert model.history[0] == [None] * 16

    # Drop a coefficient write that meets the clk reset
    model.hold_clk_reset()
    model.ring_write(0x85, 0x12345678)
    model.release_clk_reset()
    assert model.ring_read(0x13)[0] == 1
    model.reset_clk_write(0x86, 0x12345678, 5)
    assert model.ring_read(0x13)[0] == 2
    assert model.coefficients[0][6] == (0, 0)

    # Ignore writes whose trailer is spoiled
    model.ring_write(0x02, 0x00050006, good_trailer=False)
    model.ring_write(0x87, 0x12345678, good_trailer=False)
    assert model.ring_read(0x02)[0] == (1 << 16) | 4
    assert model.coefficients[0][7] == (0, 0) and model.ring_read(0x13)[0] == 2
    model.reset_ring(4)
    assert model.ring_read(0x13)[0] == 0
    assert model.ring_read(0x02)[0] == 0x01FF0000


def read_hex(path):
    with open(path) as lines:
        return [int(line, 16) for line in lines if line.strip()]


def test_case_files():
    names = sorted(os.listdir(CASE_ROOT)) if os.path.isdir(CASE_ROOT) else []
    names = [name for name in names if os.path.isdir(os.path.join(CASE_ROOT, name))]
    assert names, "no cases under %s" % CASE_ROOT
    for name in names:
        stimulus = read_hex(os.path.join(CASE_ROOT, name, "stimulus.hex"))
        expected = read_hex(os.path.join(CASE_ROOT, name, "expected.hex"))

        # Replay the stimulus, which also checks every exact read
        model = SeaSpike()
        reads = 0
        for word in stimulus:
            model.apply(word)
            reads += (word >> 56) in (OPCODE_RING_READ, OPCODE_RING_READ_MASKED)
        lines = []
        for index, segment in enumerate(model.segments):
            if index > 0:
                lines.append(0xF00000000000)
            lines.extend((f << 45) | (cell << 36) | data for f, cell, data in segment)
        lines.append(0xFFFFFFFFFFFF)
        assert lines == expected, "case %s: replay differs from expected.hex" % name
        print("    %s: %d words, %d results, %d reads" % (name, len(stimulus), len(expected) - 1, reads))


TESTS = [
    test_log_code_table,
    test_pure_tone,
    test_two_tones_spread,
    test_reduced_spectrum,
    test_zero_window,
    test_ar1_refill,
    test_reflection_limits,
    test_decision,
    test_refilter,
    test_stream_warm_up,
    test_case_files,
]


def main():
    failures = 0
    for test in TESTS:
        print("%s ..." % test.__name__)
        sys.stdout.flush()
        try:
            test()
        except Exception as error:
            failures += 1
            frame = traceback.extract_tb(error.__traceback__)[-1]
            print("%s FAILED at line %d: %s %s" % (test.__name__, frame.lineno, frame.line, error))
            continue
        print("%s passed" % test.__name__)
    print("%d of %d tests passed" % (len(TESTS) - failures, len(TESTS)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
