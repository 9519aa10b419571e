# Reference model self-test

import cmath
import math
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sea_spike_model  # noqa: E402
from sea_spike_model import (  # noqa: E402
    DROPPED_ALL_ONES,
    HOLD_PHASES,
    OPCODE_HOLD_CLK,
    OPCODE_HOLD_RING,
    OPCODE_RING_READ,
    OPCODE_RING_READ_MASKED,
    OPCODE_SWEEPS,
    OVERRUNS_ALL_ONES,
    RELEASE_1_0,
    RELEASE_1_1,
    RELEASE_2_1,
    SHORT_SWEEPS_ALL_ONES,
    SPIKE_MARGIN,
    SeaSpike,
    burg_refill,
    decide,
    fit_window,
    judge,
    log_code,
    reduced_window,
    refilter,
    replacements,
    spectral_figures,
    spectrum,
    spike_flags,
)

CASE_ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
RELEASE_ROOTS = {RELEASE_1_0: os.path.join(CASE_ROOT, "release_1_0"), RELEASE_1_1: CASE_ROOT,
                 RELEASE_2_1: os.path.join(CASE_ROOT, "release_2_1")}

# Cases that only release 2.1 has, too long for the gate-level runs, and the read at which each of the
# release 2.1 cases that differ from release 2.0's stops on the release 2.0 model
RELEASE_2_1_ONLY = ["saturate_overruns", "saturate_short_sweeps"]
RELEASE_2_1_STOPS = {
    "ring_access": "read of 0x00 gives 0x53534B32, script expects 0x53534B33",
    "ring_reset": "read of 0x13 gives 0x00000003, script expects 0x000000FF",
    "saturate_overruns": "read of 0x11 gives 0x00000003, script expects 0x0000FFFF",
    "saturate_short_sweeps": "read of 0x11 gives 0x00030000, script expects 0xFFFF0000",
}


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
    for lmean in (65535, 27000, 0):
        window = [(rng.randint(-30000, 30000), rng.randint(-30000, 30000)) for _ in range(16)]
        full = spectrum(window)
        reduced = spectrum(window, reduced=True, lmean=lmean)
        replaced = reduced_window(window, lmean)
        assert replaced[:11] == window[:11]
        for k in range(16):
            # Subtract each replaced step times the twiddle of its position
            real, imaginary = full[k]
            for n in range(11, 16):
                step = (window[n][0] - replaced[n][0], window[n][1] - replaced[n][1])
                m = (n * k) % 16
                cosine = round(16384 * math.cos(2 * math.pi * m / 16))
                sine = round(16384 * math.sin(2 * math.pi * m / 16))
                real -= step[0] * cosine + step[1] * sine
                imaginary -= step[1] * cosine - step[0] * sine
            assert reduced[k] == (real, imaginary), "Lmean %d, bin %d" % (lmean, k)


def clutter_window(rng, sigma, correlation=0.97, doppler=2.5, length=16):
    rotation = correlation * cmath.exp(2j * math.pi * doppler / 16)
    drive = sigma * math.sqrt((1 - correlation * correlation) / 2)
    value = complex(rng.gauss(0, 1), rng.gauss(0, 1)) * sigma / math.sqrt(2)
    samples = []
    for _ in range(length):
        value = rotation * value + drive * complex(rng.gauss(0, 1), rng.gauss(0, 1))
        samples.append((round(value.real), round(value.imag)))
    return samples


def sample_with_code(code, angle):
    # Find a sample whose exact power has the given log code
    exponent = code >> 10
    low = (1024 + (code & 0x3FF)) << (exponent - 10)
    high = low + (1 << (exponent - 10)) - 1
    for turn in range(1000):
        yi = int(math.sqrt(low) * math.cos(angle + 0.001 * turn))
        rest = low - yi * yi
        yq = math.isqrt(rest) if rest > 0 else 0
        if yq * yq < rest:
            yq += 1
        if math.sin(angle + 0.001 * turn) < 0:
            yq = -yq
        if low <= yi * yi + yq * yq <= high:
            assert log_code(yi * yi + yq * yq) == code
            return (yi, yq)
    raise AssertionError("no sample with log code %d" % code)


def test_spike_margin_scale():
    # Lwin is the log code of the mean sample power, so the margin is 10 dB with no offset
    assert SPIKE_MARGIN == round(1024 * math.log2(10))
    rng = random.Random(5)
    offsets = []
    for trial in range(400):
        window = clutter_window(rng, 300 * 10 ** (trial % 4 / 2), doppler=trial % 16 + 0.3)
        energy = sum(yi * yi + yq * yq for yi, yq in window)
        offsets.append(spectral_figures(window, False, 0, 0)["lwin"] - (log_code(energy) - 4096))
    assert max(abs(offset) for offset in offsets) <= 16, "Lwin offsets %d to %d" % (min(offsets), max(offsets))
    assert abs(sum(offsets) / len(offsets)) < 2


def test_spike_flags():
    lmean = 20000
    threshold = lmean + SPIKE_MARGIN
    window = [(100, -100)] * 16
    window[11] = sample_with_code(threshold + 1, 1.0)
    window[12] = sample_with_code(threshold, 0.3)
    window[13] = sample_with_code(threshold + 1, 2.0)
    window[14] = sample_with_code(threshold - 1, 4.0)
    window[15] = sample_with_code(threshold + 1, 5.5)
    assert spike_flags(window, lmean) == [True, False, True, False, True]
    assert replacements(window, lmean) == [False] * 4
    lone = list(window)
    lone[15] = sample_with_code(threshold, 5.5)
    assert spike_flags(lone, lmean) == [True, False, True, False, False]
    assert replacements(lone, lmean) == [False, True, False, False]

    # Look only at positions 11 to 15
    window[10] = window[9] = (32767, -32768)
    assert spike_flags(window, lmean) == [True, False, True, False, True]

    # Flag the test pulse on the same compare
    window[11] = sample_with_code(threshold, 1.0)
    assert spike_flags(window, lmean) == [False, False, True, False, True]
    assert replacements(window, lmean) == [False] * 4

    # Compare the full-scale power and the top of Lmean without wrapping
    full = [(-32768, -32768)] * 16
    assert log_code(2 * 32768 * 32768) == 31744
    assert spike_flags(full, 31744 - SPIKE_MARGIN - 1) == [True] * 5
    assert spike_flags(full, 31744 - SPIKE_MARGIN) == [False] * 5
    assert spike_flags(full, 65535) == [False] * 5
    assert spike_flags([(0, 0)] * 16, 0) == [False] * 5
    assert spike_flags([(1, 0)] * 16, 0) == [False] * 5

    # Flag nothing before the statistics are seeded
    assert replacements(full, None) == [False] * 4


def test_replacement_chain():
    lmean = 21000
    spiked = sample_with_code(lmean + SPIKE_MARGIN + 2000, 1.0)
    window = [(1000 + 10 * n, -500 - 10 * n) for n in range(16)]
    window[10] = (1001, -501)
    window[12] = (1004, -498)

    # Try every set of flagged positions, with the test pulse spiked and clean
    for pattern in range(32):
        trial = list(window)
        flagged = [11 + bit for bit in range(5) if pattern >> bit & 1]
        for n in flagged:
            trial[n] = spiked
        assert spike_flags(trial, lmean) == [n in flagged for n in range(11, 16)]
        newer = [n for n in flagged if n > 11]
        replaced = [11 in flagged and newer == [n] for n in range(12, 16)]
        assert sum(replaced) <= 1
        assert replacements(trial, lmean) == replaced
        reduced = reduced_window(trial, lmean)

        # Rebuild the reduced window by the written rule
        expected = list(trial)
        if replaced[0]:
            expected[11] = trial[10]
        else:
            expected[11] = ((trial[10][0] + trial[12][0]) >> 1, (trial[10][1] + trial[12][1]) >> 1)
        for n in range(12, 16):
            if replaced[n - 12]:
                expected[n] = expected[n - 1]
        assert reduced == expected, "flags %s" % flagged

        # Keep every newer spike for a clean test pulse
        if 11 not in flagged:
            assert reduced[12:] == trial[12:]

    # Spot-check the chain, with the mean rounding towards minus infinity
    trial = list(window)
    trial[11] = trial[14] = spiked
    reduced = reduced_window(trial, lmean)
    assert reduced[11] == (1002, -500) and reduced[12:14] == window[12:14]
    assert reduced[14] == window[13] and reduced[15] == window[15]
    trial = list(window)
    trial[11] = trial[12] = spiked
    reduced = reduced_window(trial, lmean)
    assert reduced[11] == reduced[12] == (1001, -501) and reduced[13:] == window[13:]

    # Replace no newer position when two of them are spiked
    trial = list(window)
    trial[11] = trial[13] = trial[14] = spiked
    reduced = reduced_window(trial, lmean)
    assert reduced[11] == (1002, -500) and reduced[12:] == trial[12:]
    trial = list(window)
    trial[11] = trial[12] = trial[15] = spiked
    reduced = reduced_window(trial, lmean)
    assert reduced[11] == ((1001 + spiked[0]) >> 1, (-501 + spiked[1]) >> 1) and reduced[12:] == trial[12:]
    trial = list(window)
    trial[12] = trial[15] = spiked
    reduced = reduced_window(trial, lmean)
    assert reduced[11] == ((1001 + spiked[0]) >> 1, (-501 + spiked[1]) >> 1)
    assert reduced[12:] == trial[12:]

    # Take the same bits for the reduced window and the fit
    for pattern in range(16):
        replaced = [bool(pattern >> bit & 1) for bit in range(4)]
        fitted = fit_window(window, replaced)
        reduced = reduced_window(window, None, replaced)
        assert fitted[:12] == window[:12] and fitted[12:] == reduced[12:]


def test_refill_from_reduced():
    # Fit and predict from the held samples, so a replaced spike leaves nothing in the refill
    rng = random.Random(3)
    clean = clutter_window(rng, 2000, correlation=0.99, doppler=1.4)
    lmean = log_code(sum(yi * yi + yq * yq for yi, yq in clean)) - 4096
    window = list(clean)
    window[11] = (clean[11][0] + 20000, clean[11][1] - 15000)
    window[13] = (clean[13][0] - 18000, clean[13][1] + 17000)
    replaced = replacements(window, lmean)
    assert replaced == [False, True, False, False]
    held = list(window)
    held[13] = clean[12]
    assert fit_window(window, replaced) == held
    assert burg_refill(fit_window(window, replaced)) == burg_refill(held)

    # Check that the replacement reaches the refill
    with_hold = complex(*burg_refill(held)["refill"]) - complex(*clean[11])
    assert abs(with_hold) < 0.3 * 2000, "refill error %.0f with the held sample" % abs(with_hold)
    assert burg_refill(held)["refill"] != burg_refill(window)["refill"]

    # Fit the window as it stands when nothing is replaced
    assert fit_window(window, [False] * 4) == window


def test_spike_pairs():
    # Excise both pulses of a pair at every spacing from a clean, slow cell
    rng = random.Random(2)
    clean = clutter_window(rng, 2000, correlation=0.99, doppler=1.4)
    _, seed_word = decide(clean, None, 16, 1, 0x30, 0x0D4A, 4)
    lmean = seed_word >> 16
    first = (14000, -11000)
    second = (-12000, 13000)
    for spacing in range(1, 5):
        window = list(clean)
        window[11] = (clean[11][0] + first[0], clean[11][1] + first[1])
        window[11 + spacing] = (clean[11 + spacing][0] + second[0], clean[11 + spacing][1] + second[1])
        replaced = replacements(window, lmean)
        assert replaced == [n == 11 + spacing for n in range(12, 16)]
        excise, word = decide(window, seed_word, 17, 1, 0x30, 0x0D4A, 4)
        assert excise, "first pulse of the pair %d apart" % spacing

        # Test the second pulse once the first holds its refill
        # Predict from the held sample, which at least halves the refill error here
        refill = burg_refill(fit_window(window, replaced))["refill"]
        error = abs(complex(*refill) - complex(*clean[11]))
        error_unreplaced = abs(complex(*burg_refill(window)["refill"]) - complex(*clean[11]))
        assert error < error_unreplaced / 2, "refill error %.0f against %.0f, pair %d apart" % (
            error, error_unreplaced, spacing)
        later = window[spacing:] + clean[:spacing]
        later[11 - spacing] = refill
        excise, _ = decide(later, word, 17, 1, 0x30, 0x0D4A, 4)
        assert excise, "second pulse of the pair %d apart" % spacing

        # Keep the first pulse when no position can be flagged, as before the flags
        margin = sea_spike_model.SPIKE_MARGIN
        sea_spike_model.SPIKE_MARGIN = 1 << 16
        try:
            excise, _ = decide(window, seed_word, 17, 1, 0x30, 0x0D4A, 4)
        finally:
            sea_spike_model.SPIKE_MARGIN = margin
        assert not excise, "pair %d apart excised without a flag" % spacing

        # Keep the first pulse when it is too weak to be flagged
        weak = list(window)
        weak[11] = clean[11]
        assert replacements(weak, lmean) == [False] * 4
        excise, _ = decide(weak, seed_word, 17, 1, 0x30, 0x0D4A, 4)
        assert not excise, "clean test pulse %d before a spike excised" % spacing


def run_cell(stream):
    # Test one cell pulse by pulse from its first full window, writing each refill back
    history = list(stream)
    word = None
    excised = []
    for newest in range(15, len(stream)):
        window = history[newest - 15:newest + 1]
        fill = 16 if newest == 15 else 17
        lmean = word >> 16 if fill == 17 else None
        excise, word_after = decide(window, word, fill, 1, 0x30, 0x0D4A, 4)
        if excise:
            test_pulse = newest + 11 - 15
            history[test_pulse] = burg_refill(fit_window(window, replacements(window, lmean)))["refill"]
            excised.append(test_pulse)
        word = word_after
    return excised


def target_streams():
    for seed in range(1, 5):
        rng = random.Random(seed)
        for gain_db in (12, 15, 18, 20):
            for doppler in (0.5, 2.5):
                stream = clutter_window(rng, 1500, correlation=0.98, doppler=1.0, length=60)
                size = 1500 * 10 ** (gain_db / 20)
                for pulse in range(32, 60):
                    angle = 2 * math.pi * doppler * pulse / 16
                    stream[pulse] = (round(stream[pulse][0] + size * math.cos(angle)),
                                     round(stream[pulse][1] + size * math.sin(angle)))
                yield gain_db, doppler, stream


def test_steady_target():
    # Keep the first ten pulses of a target 12 to 20 dB above the clutter that appears on pulse 32 and stays
    runs = 0
    for gain_db, doppler, stream in target_streams():
        excised = [pulse for pulse in run_cell(stream) if 32 <= pulse < 42]
        assert not excised, "target at %d dB, %.1f bins, loses pulses %s" % (gain_db, doppler, excised)
        runs += 1

    # Check that the test sees the target excised when every flagged newer pulse is replaced
    def every_flag(window, lmean):
        if lmean is None:
            return [False] * 4
        flags = spike_flags(window, lmean)
        return [flags[0] and flag for flag in flags[1:]]

    rule = sea_spike_model.replacements
    sea_spike_model.replacements = every_flag
    try:
        lost = sum(len([pulse for pulse in run_cell(stream) if 32 <= pulse < 42])
                   for _, _, stream in target_streams())
    finally:
        sea_spike_model.replacements = rule
    print("    %d targets kept, %d of their first ten pulses lost when every flagged pulse is replaced" % (
        runs, lost))
    assert lost > 0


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

    older = list(clean)
    older[10] = spiked[11]
    excise, word = decide(older, seed_word, 17, 1, 0x30, 0x0D4A, 4)
    assert not excise

    # Keep a clean test pulse in front of a newer spike, which is flagged but never replaced
    for position in range(12, 16):
        newer = list(clean)
        newer[position] = spiked[11]
        assert spike_flags(newer, seed_word >> 16) == [n == position for n in range(11, 16)]
        assert replacements(newer, seed_word >> 16) == [False] * 4
        excise, word = decide(newer, seed_word, 17, 1, 0x30, 0x0D4A, 4)
        assert not excise, "clean test pulse excised for a spike at %d" % position

    # Keep the update but never excise when disabled
    excise, word = decide(spiked, seed_word, 17, 0, 0x30, 0x0D4A, 4)
    assert not excise
    assert decide(spiked, seed_word, 15, 1, 0x30, 0x0D4A, 4) == (False, None)


def test_block_id():
    assert SeaSpike().ring_read(0x00) == (0x53534B31, True)
    assert SeaSpike(release=RELEASE_1_0).ring_read(0x00) == (0x53534B31, True)
    assert SeaSpike(release=RELEASE_1_1).ring_read(0x00) == (0x53534B32, True)
    assert SeaSpike(release=RELEASE_2_1).ring_read(0x00) == (0x53534B33, True)
    try:
        SeaSpike(release="1.2")
        refused = False
    except AssertionError:
        refused = True
    assert refused, "a model of an unknown release"


def test_spiked_decision():
    # Find a spiked test pulse at either setting of EXCISE_ENABLE, and never before full operation
    clean = tone(2000, 1, 0.3)
    _, seed_word = decide(clean, None, 16, 1, 0x30, 0x0D4A, 4)
    spiked = list(clean)
    spiked[11] = (clean[11][0] + 12000, clean[11][1] - 9000)
    assert judge(spiked, seed_word, 17, 1, 0x30, 0x0D4A, 4)[:2] == (True, True)
    assert judge(spiked, seed_word, 17, 0, 0x30, 0x0D4A, 4)[:2] == (True, False)
    assert judge(spiked, None, 16, 1, 0x30, 0x0D4A, 4)[:2] == (False, False)
    assert judge(clean, seed_word, 17, 0, 0x30, 0x0D4A, 4)[:2] == (False, False)

    # Keep the release 1.0 update of a failing window that is not excised
    _, _, kept = judge(spiked, seed_word, 17, 0, 0x30, 0x0D4A, 4)
    full = spectral_figures(spiked, False, seed_word >> 16, 0x0D4A)
    assert kept >> 16 == (seed_word >> 16) + ((full["lwin"] - (seed_word >> 16)) >> 6)

    # Keep a window whose reduced form fails as well out of the count
    both = list(spiked)
    both[9] = spiked[11]
    assert judge(both, seed_word, 17, 0, 0x30, 0x0D4A, 4)[:2] == (False, False)


def spiked_stream(release, excise_enable, sweeps=32):
    # Run two cells of a slow tone with a spike on pulse 20 of cell 1, which filter 7 sees from sweep 29
    model = SeaSpike(release=release)
    for tap in range(128):
        model.ring_write(0x80 + tap, 0x40000000 if tap % 17 == 0 else 0)
    model.ring_write(0x01, excise_enable)
    model.ring_write(0x02, (1 << 16) | 3)
    model.ring_write(0x0F, 1)
    for pulse in range(sweeps):
        values = [(round(2000 * math.cos(0.3 * pulse)), round(2000 * math.sin(0.3 * pulse)))] * 2
        if pulse == 20:
            values[1] = (values[1][0] + 12000, values[1][1] - 9000)
        run_sweep(model, 3, 2, values)
        model.wait(1000)
    model.drain()
    return model


def test_spiked_count():
    counts = {}
    results = {}
    for release in (RELEASE_1_0, RELEASE_1_1):
        for enable in (1, 0):
            model = spiked_stream(release, enable)
            value, exact = model.ring_read(0x12)
            assert exact
            counts[release, enable] = value
            results[release, enable] = model.results()
            assert model.spike_log == [(25, 1)] and model.excised == enable

    # Read the count of excised pulses in release 1.0 and of spiked pulses in release 1.1
    assert counts == {(RELEASE_1_0, 1): 1, (RELEASE_1_0, 0): 0, (RELEASE_1_1, 1): 1, (RELEASE_1_1, 0): 1}, counts

    # Give the same results in both releases, and without excision the results of the window as sent
    for enable in (1, 0):
        assert results[RELEASE_1_0, enable] == results[RELEASE_1_1, enable]
    assert results[RELEASE_1_1, 1] != results[RELEASE_1_1, 0]
    model = spiked_stream(RELEASE_1_1, 0)
    assert model.history[1][20 % 16] == (round(2000 * math.cos(6.0)) + 12000, round(2000 * math.sin(6.0)) - 9000)

    # Clear the count with rst_n alone, keep it through ring_rst_n, and wrap it
    model.reset_ring(4)
    assert model.ring_read(0x12) == (1, True)
    model.reset_clk(10)
    model.wait(1000)
    assert model.ring_read(0x12) == (0, True)
    model = spiked_stream(RELEASE_1_1, 0, sweeps=0)
    model.spiked = 0xFFFFFFFF
    for pulse in range(32):
        values = [(round(2000 * math.cos(0.3 * pulse)), round(2000 * math.sin(0.3 * pulse)))] * 2
        if pulse == 20:
            values[0] = (values[0][0] + 12000, values[0][1] - 9000)
        run_sweep(model, 3, 2, values)
        model.wait(1000)
    model.drain()
    assert model.ring_read(0x12) == (0, True)


def short_sweeps(model, count):
    # Sweep starts of one sample each, cut before a window of one cell at range sample 1
    for _ in range(count):
        model.sample((1, 1), True, 3)
        model.wait(1000)


def test_held_counters():
    # Release 2.1 holds the three error counters at all ones, where release 2.0 (the 1.1 setting) wraps them
    finals = {}
    for release in (RELEASE_1_1, RELEASE_2_1):
        model = SeaSpike(release=release)
        model.ring_write(0x02, 1)
        model.ring_write(0x0F, 1)
        model.wait(300)

        # SHORT_SWEEPS three below all ones, then one past each step
        short_sweeps(model, 1)
        model.short_sweeps = SHORT_SWEEPS_ALL_ONES - 3
        counts = []
        for _ in range(7):
            short_sweeps(model, 1)
            counts.append(model.ring_read(0x11)[0] >> 16)
        finals[release, "short"] = counts

        # OVERRUNS: the window samples of a second sweep of three cells offered at once all wait
        model.ring_write(0x02, 2 << 16)
        model.ring_write(0x0F, 1)
        model.wait(300)
        # The first of them also waits for the zero cell that its start writes into the sweep before
        model.apply((OPCODE_SWEEPS << 56) | ((2 << 8 | 2) << 32))
        model.wait(2000)
        assert model.overruns == 4 and not model.overrun_uncertain
        model.overruns = OVERRUNS_ALL_ONES - 4
        model.overruns_certain = model.overruns
        model.apply((OPCODE_SWEEPS << 56) | ((2 << 8 | 2) << 32))
        model.wait(2000)
        value, exact = model.ring_read(0x11)
        assert exact and value & 0xFFFF == model.overruns
        counts = [value & 0xFFFF]
        model.apply((OPCODE_SWEEPS << 56) | ((2 << 8 | 2) << 32))
        model.wait(2000)
        counts.append(model.ring_read(0x11)[0] & 0xFFFF)
        finals[release, "overruns"] = counts

        # COEFFICIENTS_DROPPED, counted while rst_n is held
        model.apply(OPCODE_HOLD_CLK << 56)
        model.coefficients_dropped = DROPPED_ALL_ONES - 2
        counts = []
        for tap in range(4):
            model.ring_write(0x80 + tap, 0x12345678)
            counts.append(model.ring_read(0x13)[0])
        model.release_clk_reset()
        finals[release, "dropped"] = counts

        # SWEEPS goes on wrapping
        model.sweeps = 0xFFFF
        short_sweeps(model, 2)
        assert model.ring_read(0x10)[0] >> 16 == 1
    assert finals[RELEASE_1_1, "short"] == [0xFFFD, 0xFFFE, 0xFFFF, 0, 1, 2, 3], finals
    assert finals[RELEASE_2_1, "short"] == [0xFFFD, 0xFFFE, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF], finals
    assert finals[RELEASE_1_1, "overruns"] == [0xFFFE, 1], finals
    assert finals[RELEASE_2_1, "overruns"] == [0xFFFE, 0xFFFF], finals
    assert finals[RELEASE_1_1, "dropped"] == [0xFE, 0xFF, 0, 1], finals
    assert finals[RELEASE_2_1, "dropped"] == [0xFE, 0xFF, 0xFF, 0xFF], finals


def test_held_counter_resets():
    # Each reset clears only its own domain's held counters, and the next event counts one
    model = SeaSpike(release=RELEASE_2_1)
    model.ring_write(0x02, 1)
    model.ring_write(0x0F, 1)
    model.wait(300)
    model.short_sweeps = SHORT_SWEEPS_ALL_ONES
    model.overruns = model.overruns_certain = OVERRUNS_ALL_ONES
    model.coefficients_dropped = DROPPED_ALL_ONES
    model.reset_ring(4)
    assert model.ring_read(0x11) == (0xFFFFFFFF, True) and model.ring_read(0x13) == (0, True)
    model.coefficients_dropped = DROPPED_ALL_ONES
    model.reset_clk(12)
    model.wait(300)
    assert model.ring_read(0x11) == (0, True) and model.ring_read(0x13) == (DROPPED_ALL_ONES, True)
    model.ring_write(0x02, 1)
    model.ring_write(0x0F, 1)
    model.wait(300)
    short_sweeps(model, 2)
    assert model.ring_read(0x11) == (1 << 16, True)
    model.reset_ring(4)
    model.hold_clk_reset()
    model.ring_write(0x85, 0x12345678)
    model.release_clk_reset()
    assert model.ring_read(0x13) == (1, True)


def test_held_overruns_exact():
    # A count of overruns that depends on timing is known once the certain ones alone hold all ones
    for release, exact in ((RELEASE_1_1, False), (RELEASE_2_1, True)):
        model = SeaSpike(release=release)
        model.overruns = OVERRUNS_ALL_ONES
        model.overruns_certain = OVERRUNS_ALL_ONES
        model.overrun_uncertain = True
        model.wait(1000)
        assert model.ring_read_halves(0x11)[2] == exact, release
        model.overruns_certain = OVERRUNS_ALL_ONES - 1
        assert not model.ring_read_halves(0x11)[2]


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


def test_ring_hold():
    model = SeaSpike()
    for tap in range(128):
        model.ring_write(0x80 + tap, 0x40000000 if tap % 17 == 0 else 0)
    model.ring_write(0x02, (1 << 16) | 3)
    model.ring_write(0x0F, 1)
    values = [(100 * p, -50 * p) for p in range(40)]
    for pulse in range(17):
        run_sweep(model, 3, 2, values[pulse:pulse + 2])
        model.wait(1000)
    assert model.fill == 17 and len(model.results()) == 32

    # Keep the clk copy for a sweep that starts while the ring is held in reset
    model.hold_ring()
    assert model.staging[0x02] == 0x01FF0000
    try:
        model.ring_write(0x02, (1 << 16) | 3)
        refused = False
    except AssertionError:
        refused = True
    assert refused, "ring frame taken while ring_rst_n is held"
    run_sweep(model, 3, 2, values[17:19])
    assert model.fill == 17 and len(model.results()) == 48

    # Take the reset values after the release, unless APPLY comes first
    model.release_ring()
    model.ring_write(0x02, (1 << 16) | 3)
    model.ring_write(0x0F, 1)
    run_sweep(model, 3, 2, values[18:20])
    assert model.fill == 17 and len(model.results()) == 64
    model.hold_ring()
    model.release_ring()
    run_sweep(model, 3, 2, values[19:21])
    assert model.fill == 1 and len(model.results()) == 64


def read_hex(path):
    with open(path) as lines:
        return [int(line, 16) for line in lines if line.strip()]


def replay(name, release=RELEASE_1_1, model_release=None):
    stimulus = read_hex(os.path.join(RELEASE_ROOTS[release], name, "stimulus.hex"))
    model = SeaSpike(release=model_release or release)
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
    return (stimulus, lines, reads)


def case_names(release):
    root = RELEASE_ROOTS[release]
    names = sorted(os.listdir(root)) if os.path.isdir(root) else []
    return [name for name in names if os.path.isfile(os.path.join(root, name, "stimulus.hex"))]


def test_case_files():
    for release, root in sorted(RELEASE_ROOTS.items()):
        names = case_names(release)
        assert names, "no cases under %s" % root
        for name in names:
            # Replay the stimulus, which also checks every exact read
            stimulus, lines, reads = replay(name, release)
            expected = read_hex(os.path.join(root, name, "expected.hex"))
            assert lines == expected, "release %s case %s: replay differs from expected.hex" % (release, name)
            print("    release %s %s: %d words, %d results, %d reads" % (release, name, len(stimulus),
                                                                     len(expected) - 1, reads))


def test_release_1_1_cases():
    # Replay the release 1.1 cases on the release 1.0 model, where the ID and SPIKED reads must differ
    assert case_names(RELEASE_1_1) == case_names(RELEASE_1_0), "the releases have different cases"
    stopped = {}
    for name in case_names(RELEASE_1_1):
        try:
            replay(name, RELEASE_1_1, RELEASE_1_0)
        except AssertionError as error:
            stopped[name] = str(error)
    for name, error in sorted(stopped.items()):
        print("    %s stops on the release 1.0 model: %s" % (name, error))
    assert "read of 0x00" in stopped.get("ring_access", ""), "ring_access does not see the release 1.0 ID"
    for name in ("spikes", "clk_reset"):
        assert "read of 0x12" in stopped.get(name, ""), "%s does not see release 1.0's EXCISED" % name


def test_release_2_1_cases():
    # Replay the release 2.1 cases on the release 2.0 model, where the ID and the held counters must differ
    names = case_names(RELEASE_2_1)
    assert names == sorted(case_names(RELEASE_1_1) + RELEASE_2_1_ONLY), "release 2.1 has other cases"
    for name in names:
        try:
            replay(name, RELEASE_2_1, RELEASE_1_1)
            error = None
        except AssertionError as stop:
            error = str(stop)
        if name in RELEASE_2_1_STOPS:
            assert error is not None and RELEASE_2_1_STOPS[name] in error, "%s on release 2.0: %s" % (name, error)
            print("    %s stops on the release 2.0 model: %s" % (name, error))
            continue
        assert error is None, "%s stops on the release 2.0 model: %s" % (name, error)

        # The cases that see no held counter are release 2.0's, word for word
        for file_name in ("stimulus.hex", "expected.hex"):
            ours = open(os.path.join(RELEASE_ROOTS[RELEASE_2_1], name, file_name)).read()
            theirs = open(os.path.join(RELEASE_ROOTS[RELEASE_1_1], name, file_name)).read()
            assert ours == theirs, "release 2.1 %s/%s differs from release 2.0's" % (name, file_name)
    print("    %d cases equal release 2.0's" % (len(names) - len(RELEASE_2_1_STOPS)))


def test_spike_threshold_case():
    # Move the flag threshold by one code either way, which the spikes case must see
    expected = read_hex(os.path.join(CASE_ROOT, "spikes", "expected.hex"))
    margin = sea_spike_model.SPIKE_MARGIN
    for shift in (-1, 1):
        sea_spike_model.SPIKE_MARGIN = margin + shift
        try:
            _, lines, _ = replay("spikes")
        except AssertionError as error:
            lines = str(error)
        finally:
            sea_spike_model.SPIKE_MARGIN = margin
        assert lines != expected, "spikes case blind to SPIKE_MARGIN %+d" % shift
        print("    SPIKE_MARGIN %+d changes the spikes case" % shift)


def test_ring_hold_case():
    # Give the reset values to the clk domain at the hold itself, which the ring_reset case must see
    stimulus = read_hex(os.path.join(CASE_ROOT, "ring_reset", "stimulus.hex"))
    phases = sorted((word >> 32) & 0xFF for word in stimulus if word >> 56 == OPCODE_HOLD_RING)
    assert phases == list(range(HOLD_PHASES)), "ring_reset holds at phases %s" % phases
    expected = read_hex(os.path.join(CASE_ROOT, "ring_reset", "expected.hex"))
    hold = SeaSpike.hold_ring

    def hold_with_reset_values(model):
        hold(model)
        model.active = dict(sea_spike_model.CONFIGURATION_RESET)

    # A status read that no longer matches the script also tells the two apart
    SeaSpike.hold_ring = hold_with_reset_values
    try:
        _, lines, _ = replay("ring_reset")
        outcome = "%d results instead of %d" % (len(lines) - 1, len(expected) - 1)
    except AssertionError as error:
        lines = str(error)
        outcome = "replay stops: %s" % error
    finally:
        SeaSpike.hold_ring = hold
    assert lines != expected, "ring_reset case blind to a clk copy that takes the reset values in the hold"
    print("    without the kept copy: %s" % outcome)


TESTS = [
    test_log_code_table,
    test_pure_tone,
    test_two_tones_spread,
    test_reduced_spectrum,
    test_spike_margin_scale,
    test_spike_flags,
    test_replacement_chain,
    test_refill_from_reduced,
    test_spike_pairs,
    test_steady_target,
    test_zero_window,
    test_ar1_refill,
    test_reflection_limits,
    test_decision,
    test_block_id,
    test_spiked_decision,
    test_spiked_count,
    test_held_counters,
    test_held_counter_resets,
    test_held_overruns_exact,
    test_refilter,
    test_stream_warm_up,
    test_ring_hold,
    test_case_files,
    test_release_1_1_cases,
    test_release_2_1_cases,
    test_spike_threshold_case,
    test_ring_hold_case,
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
