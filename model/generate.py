# Case generator for the sea-spike testbench

import argparse
import math
import os
import random
import sys

import sea_spike_model
from sea_spike_model import (
    ADDRESS_APPLY,
    ADDRESS_BAND_TEST,
    ADDRESS_COEFFICIENT,
    ADDRESS_COEFFICIENT_STATUS,
    ADDRESS_CONTROL,
    ADDRESS_EVENT_STATUS,
    ADDRESS_EXCISED,
    ADDRESS_ID,
    ADDRESS_SPIKED,
    ADDRESS_SWEEP_STATUS,
    ADDRESS_WIDTH_TEST,
    ADDRESS_WINDOW,
    OPCODE_ACCESS_AFTER_RESET,
    OPCODE_DRAIN,
    OPCODE_EAST,
    OPCODE_END,
    OPCODE_FIGURES,
    OPCODE_HOLD_CLK,
    OPCODE_HOLD_RING,
    OPCODE_MARK,
    OPCODE_RELEASE_CLK,
    OPCODE_RELEASE_RING,
    OPCODE_RESET_CLK,
    OPCODE_RESET_CLK_WRITE,
    OPCODE_RESET_RING,
    OPCODE_RING_PASS,
    OPCODE_RING_READ,
    OPCODE_RING_READ_ANY,
    OPCODE_RING_READ_MASKED,
    OPCODE_RING_WRITE,
    OPCODE_SAMPLE,
    OPCODE_SWEEPS,
    OPCODE_WAIT,
    OPCODE_WATCHDOG,
    DROPPED_ALL_ONES,
    FILL_SEEDED,
    HOLD_PHASES,
    OVERRUNS_ALL_ONES,
    RELEASE_1_0,
    RELEASE_1_1,
    RELEASE_2_1,
    SHORT_SWEEPS_ALL_ONES,
    SPIKE_MARGIN,
    TEST_POSITION,
    SeaSpike,
    decide,
    log_code,
    pack_sample,
    refilter,
    sat16,
)

SLOT_CYCLES = 160
SAMPLE_IDLE = 3
APPLY_WAIT = 300
INTERVAL_MARGIN = 60
LOW_WIDTH_SCALE = 0x0C
MAXIMUM_STIMULUS_LINES = 65536
RESET_BOUNDARY = 0xF00000000000
END_OF_RESULTS = 0xFFFFFFFFFFFF

CASE_ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
RELEASE_FOLDERS = {RELEASE_1_0: "release_1_0", RELEASE_1_1: "", RELEASE_2_1: "release_2_1"}


def minimum_interval(length, margin=INTERVAL_MARGIN):
    return (length + 2) * SLOT_CYCLES + 40 + margin


def window_word(start, length):
    return ((length - 1) << 16) | start


def band_word(offset, limit):
    assert offset < 0x8000
    return (limit << 16) | offset


def doppler_filter_bank():
    # Centre filter f on bin 2f under a Hann window
    gain = 32000
    taps = []
    for f in range(8):
        row = []
        for n in range(16):
            weight = math.sin(math.pi * (n + 0.5) / 16) ** 2
            angle = -2 * math.pi * (2 * f) * n / 16
            row.append((round(gain * weight * math.cos(angle)), round(gain * weight * math.sin(angle))))
        taps.append(row)
    return taps


def gaussian_pair(rng):
    # Use Box-Muller on random(), whose sequence for a seed is the same in every Python 3
    radius = math.sqrt(-2 * math.log(1.0 - rng.random()))
    angle = 2 * math.pi * rng.random()
    return radius * math.cos(angle), radius * math.sin(angle)


class Clutter:
    """Pulse-by-cell sea clutter: complex Gaussian AR(1) with a cell-dependent Doppler."""

    def __init__(self, seed, cells, pulses, correlation=0.97, amplitude=(300, 3000)):
        self.rng = random.Random(seed)
        self.cells = cells
        self.pulses = pulses
        self.sigma = []
        self.values = []
        self.motion = []
        self.last_clean = []
        low, high = amplitude
        for cell in range(cells):
            sigma = low * (high / low) ** self.rng.random()
            doppler = (2.3 + 5.7 * cell + 1.5 * self.rng.random()) % 16
            self.sigma.append(sigma)
            self.values.append(self.process(pulses, correlation, doppler, sigma))
            self.motion.append((correlation, doppler))
            self.last_clean.append(self.values[-1][-1])

    def process(self, pulses, correlation, doppler, sigma, value=None):
        rotation = complex(math.cos(2 * math.pi * doppler / 16), math.sin(2 * math.pi * doppler / 16))
        drive = sigma * math.sqrt((1 - correlation * correlation) / 2)
        if value is None:
            real, imaginary = gaussian_pair(self.rng)
            value = complex(real, imaginary) * sigma / math.sqrt(2)
        sequence = []
        for _ in range(pulses):
            real, imaginary = gaussian_pair(self.rng)
            value = correlation * rotation * value + drive * complex(real, imaginary)
            sequence.append(value)
        return sequence

    def replace(self, cell, first_pulse, correlation, doppler, sigma):
        tail = self.process(self.pulses - first_pulse, correlation, doppler, sigma)
        self.values[cell][first_pulse:] = tail
        self.sigma[cell] = sigma
        self.motion[cell] = (correlation, doppler)
        self.last_clean[cell] = tail[-1]

    def extend(self, pulses):
        # Continue every cell from its last clutter sample, leaving out the spikes added to it
        for cell in range(self.cells):
            correlation, doppler = self.motion[cell]
            tail = self.process(pulses, correlation, doppler, self.sigma[cell], self.last_clean[cell])
            self.values[cell] += tail
            self.last_clean[cell] = tail[-1]
        self.pulses += pulses

    def spike(self, pulse, cell, decibels):
        phase = 2 * math.pi * self.rng.random()
        size = self.sigma[cell] * 10 ** (decibels / 20)
        self.values[cell][pulse] += complex(size * math.cos(phase), size * math.sin(phase))

    def append(self, other):
        self.cells += other.cells
        self.sigma += other.sigma
        self.values += other.values
        self.motion += other.motion
        self.last_clean += other.last_clean

    def set(self, pulse, cell, sample):
        self.values[cell][pulse] = complex(*sample)

    def sample(self, pulse, cell):
        value = self.values[cell][pulse]
        return (sat16(round(value.real)), sat16(round(value.imag)))


class Script:
    """Stimulus words, driven through the model as they are written."""

    def __init__(self, name, seed, release=RELEASE_1_1):
        self.name = name
        self.release = release
        self.model = SeaSpike(SLOT_CYCLES, release)
        self.words = []
        self.rng = random.Random(seed)
        self.last_sweep_start = None
        self.sweep_pulses = []
        self.loose_reads = []
        self.notes = []

    def emit(self, opcode, argument=0, data=0):
        assert 0 <= argument < (1 << 24) and 0 <= data < (1 << 32)
        self.words.append((opcode << 56) | (argument << 32) | data)

    def sample(self, sample, in_sweep=False, idle=0):
        while idle > 0xFFFF:
            self.wait(0xFFFF)
            idle -= 0xFFFF
        self.emit(OPCODE_SAMPLE, (idle << 8) | int(in_sweep), pack_sample(sample))
        self.model.sample(sample, in_sweep, idle)

    def junk(self):
        return (self.rng.randint(-32768, 32767), self.rng.randint(-32768, 32767))

    def write(self, address, value, bad_trailer=False):
        self.emit(OPCODE_RING_WRITE, (int(bad_trailer) << 8) | address, value)
        self.model.ring_write(address, value, good_trailer=not bad_trailer)

    def read(self, address, exact=True):
        value, known = self.model.ring_read(address)
        if known:
            self.emit(OPCODE_RING_READ, address, value)
            return value
        if exact:
            raise RuntimeError("%s: read of 0x%02X depends on timing" % (self.name, address))
        self.emit(OPCODE_RING_READ_ANY, address)
        self.loose_reads.append(address)
        return None

    def read_masked(self, address, upper=True, lower=True):
        # Compare only the halves that do not depend on timing
        value, upper_exact, lower_exact = self.model.ring_read_halves(address)
        upper = upper and upper_exact
        lower = lower and lower_exact
        if not (upper or lower):
            raise RuntimeError("%s: masked read of 0x%02X compares nothing" % (self.name, address))
        if upper and lower:
            self.emit(OPCODE_RING_READ, address, value)
        else:
            self.emit(OPCODE_RING_READ_MASKED, (int(lower) << 9) | (int(upper) << 8) | address, value)
            self.loose_reads.append(address)
        return value

    def read_any(self, address):
        self.emit(OPCODE_RING_READ_ANY, address)
        self.model.ring_read(address)
        self.loose_reads.append(address)

    def ring_pass(self, hops, address, value=0, write=False):
        assert 0 < hops < 32
        self.emit(OPCODE_RING_PASS, (int(write) << 16) | (hops << 8) | address, value)
        self.model.ring_pass()

    def wait(self, cycles):
        self.emit(OPCODE_WAIT, cycles)
        self.model.wait(cycles)

    def drain(self):
        self.emit(OPCODE_DRAIN)
        self.model.drain()

    def reset_clk(self, cycles):
        self.emit(OPCODE_RESET_CLK, cycles)
        self.model.reset_clk(cycles)
        self.last_sweep_start = None

    def reset_clk_write(self, address, value, cycles):
        self.emit(OPCODE_RESET_CLK_WRITE, (cycles << 8) | address, value)
        self.model.reset_clk_write(address, value, cycles)
        self.last_sweep_start = None

    def reset_ring(self, cycles, mid_frame, first_frame=False):
        # With first_frame the bench sends the next ring command on the first ring cycle that can take a frame
        assert not (mid_frame and first_frame)
        self.emit(OPCODE_RESET_RING, (int(first_frame) << 17) | (int(mid_frame) << 16) | cycles)
        self.model.reset_ring(cycles, mid_frame)

    def hold_clk(self):
        self.emit(OPCODE_HOLD_CLK)
        self.model.apply(self.words[-1])
        self.last_sweep_start = None

    def release_clk(self):
        self.emit(OPCODE_RELEASE_CLK)
        self.model.apply(self.words[-1])

    def sweeps(self, count, samples, value=(0, 0)):
        # Sweeps of the given number of samples, all offered back to back
        assert 0 < count < (1 << 16) and 0 < samples <= 256
        self.emit(OPCODE_SWEEPS, (count << 8) | (samples - 1), pack_sample(value))
        self.model.apply(self.words[-1])
        self.last_sweep_start = None

    def watchdog(self):
        # Reserve the word that raises the bench's watchdog; set_watchdog fills it in once the length is known
        self.emit(OPCODE_WATCHDOG)
        return len(self.words) - 1

    def set_watchdog(self, index, cycles):
        assert cycles < (1 << 32)
        self.words[index] = (OPCODE_WATCHDOG << 56) | cycles

    def hold_ring(self, phase):
        assert 0 <= phase < HOLD_PHASES
        self.emit(OPCODE_HOLD_RING, phase)
        self.model.hold_ring()

    def release_ring(self):
        self.emit(OPCODE_RELEASE_RING)
        self.model.release_ring()

    def east(self, mode, cycles=0):
        self.emit(OPCODE_EAST, mode, cycles)
        self.model.east(mode, cycles)

    def mark(self, label):
        self.emit(OPCODE_MARK, label)

    def figures(self, start):
        self.emit(OPCODE_FIGURES, int(start))

    def access_after_reset(self, ring):
        self.emit(OPCODE_ACCESS_AFTER_RESET, int(ring))
        self.model.access_after_reset(ring)

    def end(self):
        self.emit(OPCODE_END)
        self.model.drain()

    # Load the filter bank and the configuration
    def setup(self, window, control=1, width_scale=0x30, band_offset=0x0D4A, band_limit=4):
        for f, row in enumerate(doppler_filter_bank()):
            for n, tap in enumerate(row):
                self.write(ADDRESS_COEFFICIENT + 16 * f + n, pack_sample(tap))
        self.configure(window, control, width_scale, band_offset, band_limit)

    def configure(self, window, control=1, width_scale=0x30, band_offset=0x0D4A, band_limit=4):
        self.write(ADDRESS_CONTROL, control)
        self.write(ADDRESS_WINDOW, window_word(*window))
        self.write(ADDRESS_WIDTH_TEST, width_scale)
        self.write(ADDRESS_BAND_TEST, band_word(band_offset, band_limit))
        self.write(ADDRESS_APPLY, 1)
        self.wait(APPLY_WAIT)

    # Send one pulse: the sweep start, the range samples and the window
    def sweep(self, clutter, pulse, start, length, interval, stop=None, after=0, lead_idle=SAMPLE_IDLE,
              window_idle=SAMPLE_IDLE, first_idle=None):
        idle = SAMPLE_IDLE
        if self.last_sweep_start is not None:
            idle = max(SAMPLE_IDLE, self.last_sweep_start + interval - self.model.time)
        if first_idle is not None:
            idle = first_idle
        self.mark(len(self.sweep_pulses) + 1)
        self.sweep_pulses.append(pulse)
        total = start + length + after if stop is None else stop
        for r in range(total):
            if start <= r < start + length and r - start < clutter.cells:
                value = clutter.sample(pulse, r - start)
            else:
                value = self.junk()
            if r == 0:
                self.sample(value, True, idle)
                self.last_sweep_start = self.model.time - 1
            elif r < start:
                self.sample(value, False, lead_idle)
            else:
                self.sample(value, False, window_idle)

    def status(self, overruns_exact=True):
        self.read(ADDRESS_SWEEP_STATUS)
        if overruns_exact:
            self.read(ADDRESS_EVENT_STATUS)
        else:
            self.read_masked(ADDRESS_EVENT_STATUS)
        self.read(ADDRESS_EXCISED)
        self.read(ADDRESS_COEFFICIENT_STATUS)

    def rewrite_tap(self, tap):
        # Write a tap again with the value it holds, which no filtering can tell apart
        value = self.model.coefficients[tap // 16][tap % 16]
        self.write(ADDRESS_COEFFICIENT + tap, pack_sample(value))

    def excised_pulses(self):
        # Map the model's sweep numbers to the pulses of this script
        excised = []
        for sweep_number, cell in self.model.excision_log:
            excised.append((self.sweep_pulses[sweep_number - 1] - 4, cell))
        return excised

    def spiked_pulses(self, since=0):
        # List the test pulses found spiked after the given sweep number
        spiked = []
        for sweep_number, cell in self.model.spike_log:
            if sweep_number > since:
                spiked.append((self.sweep_pulses[sweep_number - 1] - 4, cell))
        return spiked

    def set_excision(self, enable):
        # Change EXCISE_ENABLE alone, with the other staging registers as they were written
        self.write(ADDRESS_CONTROL, int(enable))
        self.write(ADDRESS_APPLY, 1)

    def expected_lines(self):
        lines = []
        for index, segment in enumerate(self.model.segments):
            if index > 0:
                lines.append(RESET_BOUNDARY)
            for f, cell, data in segment:
                # Keep cells below 256 around reset marks, and no result equal to a mark anywhere
                assert cell < 256 or len(self.model.segments) == 1, "cell %d beside a reset mark" % cell
                line = (f << 45) | (cell << 36) | data
                assert line not in (RESET_BOUNDARY, END_OF_RESULTS), "a result reads as a mark"
                lines.append(line)
        lines.append(END_OF_RESULTS)
        return lines


def run_pulses(script, clutter, pulses, start, length, interval, **options):
    for pulse in pulses:
        script.sweep(clutter, pulse, start, length, interval, **options)


def case_workload(release=RELEASE_1_1):
    script = Script("workload", 101, release)
    start, length, sweeps = 8, 24, 24
    clutter = Clutter(1101, length, sweeps)
    for cell in range(0, length, 2):
        clutter.spike(16 + (cell * 3) % 4, cell, 10 + (cell * 7) % 11)
    script.setup((start, length))
    interval = minimum_interval(length)
    run_pulses(script, clutter, range(16), start, length, interval)
    script.figures(True)
    run_pulses(script, clutter, range(16, sweeps), start, length, interval)
    script.drain()
    script.figures(False)
    script.status()
    return script


def sample_with_log_code(code, angle):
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
    raise RuntimeError("no sample with log code %d" % code)


def threshold_sample(model, cell, above):
    # Find a phase at which the flag of the newest sample decides the excision of the spiked test pulse.
    # A flag compare off by one code would then change the results.
    lmean = model.statistics[cell] >> 16
    configuration = model.sweep.configuration
    window = [model.history[cell][(model.next_slot + 1 + n) % 16] for n in range(16)]
    for turn in range(200):
        window[15] = sample_with_log_code(lmean + SPIKE_MARGIN + above, 0.05 * turn)
        outcomes = []
        for margin in (SPIKE_MARGIN, SPIKE_MARGIN - 1 + 2 * above):
            sea_spike_model.SPIKE_MARGIN = margin
            try:
                outcomes.append(decide(window, model.statistics[cell], FILL_SEEDED, configuration.excise_enable,
                                       configuration.width_scale, configuration.band_offset,
                                       configuration.band_limit)[0])
            finally:
                sea_spike_model.SPIKE_MARGIN = SPIKE_MARGIN
        if outcomes[0] != outcomes[1]:
            return (window[15], lmean, outcomes[0])
    raise RuntimeError("spikes: no phase puts the flag of cell %d on the decision" % cell)


def case_spikes(release=RELEASE_1_1):
    script = Script("spikes", 102, release)
    start, length, sweeps = 5, 15, 26
    clutter = Clutter(1102, length - 1, sweeps, correlation=0.98)
    first = 16
    edge = first + 5

    # Give the pair cells and the threshold cells slow clutter, near zero Doppler
    slow = {1: (1.0, 1500), 2: (1.0, 1500), 3: (1.0, 1500), 4: (1.0, 1500), 8: (0.4, 900), 9: (15.3, 2500)}
    for cell, (doppler, sigma) in slow.items():
        clutter.replace(cell, 0, 0.99 if cell in (8, 9) else 0.98, doppler, sigma)

    # Place single spikes, pairs one to four pulses apart, and the spiked test pulses of the threshold cells
    plan = {0: [first], 1: [first, first + 1], 2: [first, first + 2], 3: [first, first + 3],
            4: [first, first + 4], 5: [first + 3], 7: [first + 1], 8: [edge - 4], 9: [edge - 4],
            10: [first, first + 1], 11: [first, first + 2], 12: [first, first + 3], 13: [first, first + 4]}
    levels = {5: 20, 7: 10, 8: 20, 9: 20}
    for cell, pulses in plan.items():
        for pulse in pulses:
            clutter.spike(pulse, cell, levels.get(cell, 15))

    # Add a steady target 15 dB above slow clutter from pulse 16 in cell 14
    # The cell has clutter of its own, so the draws of the other cells stay as they were.
    target_cell = length - 1
    target = Clutter(2107, 1, sweeps, correlation=0.98)
    target.replace(0, 0, 0.98, 1.0, 1500)
    size = 1500 * 10 ** (15 / 20)
    for pulse in range(first, sweeps):
        angle = 2 * math.pi * 0.5 * pulse / 16
        target.values[0][pulse] += complex(size * math.cos(angle), size * math.sin(angle))
    clutter.append(target)
    script.setup((start, length))
    interval = minimum_interval(length)
    run_pulses(script, clutter, range(edge), start, length, interval)

    # Put the newest sample of cell 8 on the spike threshold and that of cell 9 one code above
    for cell, above in ((8, 0), (9, 1)):
        sample, lmean, excise = threshold_sample(script.model, cell, above)
        clutter.set(edge, cell, sample)
        script.notes.append("cell %d: pulse %d at Lmean %d + SPIKE_MARGIN + %d, test pulse %s" % (
            cell, edge, lmean, above, "excised" if excise else "kept"))
    run_pulses(script, clutter, range(edge, sweeps), start, length, interval)
    script.drain()
    script.status()

    # Require both pulses of every pair in slow clutter, and a single spike alone
    excised = script.excised_pulses()
    for cell in range(length):
        spiked = plan.get(cell, [])
        hits = sorted(pulse for pulse, excised_cell in excised if excised_cell == cell)
        if cell == target_cell:
            script.notes.append("cell %d: target from pulse %d, excised pulses %s" % (cell, first, hits))
            assert not hits, "spikes: the target cell excises %s" % hits
        else:
            script.notes.append("cell %d: spikes on pulses %s, excised pulses %s" % (cell, spiked, hits))
        if cell in (0, 1, 2, 3, 4):
            assert hits == spiked, "spikes: cell %d excises %s, not %s" % (cell, hits, spiked)
    if release != RELEASE_1_0:
        switch_excision(script, clutter, start, length, interval, size)
    return script


def switch_excision(script, clutter, start, length, interval, target_size):
    model = script.model
    first_pulse = len(script.sweep_pulses)
    target_cell = length - 1

    # Plan spikes on the test pulses of the sweeps around each change of EXCISE_ENABLE.
    # Cell 9 is tested in the sweep during which EXCISE_ENABLE is cleared, cell 1 in the first sweep
    # without excision, cell 11 in the sweep during which it is set again and cell 0 in the first sweep with it.
    pulses = 13
    clutter.extend(pulses)
    for pulse in range(first_pulse, first_pulse + pulses):
        angle = 2 * math.pi * 0.5 * pulse / 16
        clutter.values[target_cell][pulse] += complex(target_size * math.cos(angle), target_size * math.sin(angle))
    last_set, first_clear, last_clear, first_set = (first_pulse + offset for offset in (0, 1, 7, 8))
    plan = {(last_set, 9): 15, (first_clear, 1): 15, (first_clear + 1, 2): 15, (first_clear + 2, 4): 15,
            (first_clear + 3, 5): 20, (first_clear + 4, 7): 15, (first_clear + 5, 3): 15,
            (last_clear, 11): 15, (first_set, 0): 15}
    for (pulse, cell), decibels in plan.items():
        clutter.spike(pulse, cell, decibels)
    sweep_of = {pulse: pulse + 4 for pulse in range(first_pulse, first_pulse + pulses)}

    # Read SPIKED with the sweeps stopped before the first change
    run_pulses(script, clutter, range(first_pulse, sweep_of[last_set]), start, length, interval)
    script.drain()
    before = script.read(ADDRESS_SPIKED)
    assert before == model.excised, "spikes: SPIKED reads %d with %d pulses excised" % (before, model.excised)

    # Clear EXCISE_ENABLE while the cells of a sweep are processed
    script.sweep(clutter, sweep_of[last_set], start, length, interval)
    script.set_excision(False)
    script.read_any(ADDRESS_SPIKED)
    script.wait(APPLY_WAIT)
    change_sweep = len(script.sweep_pulses)

    # Check every result without excision against the window as the ingress wrote it
    history = [list(row) for row in model.history]
    for pulse in range(sweep_of[first_clear], sweep_of[last_clear] + 1):
        if pulse == sweep_of[last_clear]:
            script.drain()
            script.read(ADDRESS_SPIKED)
        taken = len(model.results())
        script.sweep(clutter, pulse, start, length, interval)
        slot = model.sweep.slot
        results = model.results()[taken:]
        for cell in range(length):
            history[cell][slot] = clutter.sample(pulse, cell)
            window = [history[cell][(slot + 1 + n) % 16] for n in range(16)]
            outputs = [(f, cell, pack_sample(output)) for f, output in enumerate(refilter(window, model.coefficients))]
            assert results[8 * cell:8 * cell + 8] == outputs, "spikes: cell %d of pulse %d changed" % (cell, pulse)
        if pulse == sweep_of[first_clear]:
            script.drain()
            script.read(ADDRESS_SPIKED)

    # Set EXCISE_ENABLE again while the last sweep without excision is processed
    script.set_excision(True)
    script.read_any(ADDRESS_SPIKED)
    script.wait(APPLY_WAIT)
    script.sweep(clutter, sweep_of[first_set], start, length, interval)
    script.drain()
    script.status()

    # Require the planned spikes, excised only where the sweep started with EXCISE_ENABLE set
    spiked = sorted(script.spiked_pulses(change_sweep - 1))
    excised = sorted(hit for hit in script.excised_pulses() if hit[0] >= first_pulse)
    script.notes.append("pulses %d to %d: spiked (pulse, cell) %s, excised %s, SPIKED %d before the change, %d after" % (
        first_pulse, first_pulse + pulses - 1, spiked, excised, before, model.spiked))
    assert spiked == sorted(plan), "spikes: spiked %s, not the planned %s" % (spiked, sorted(plan))
    assert excised == [(last_set, 9), (first_set, 0)], "spikes: excised %s" % excised
    return script


def case_short_sweep(release=RELEASE_1_1):
    script = Script("short_sweep", 103, release)
    start, length, sweeps = 6, 4, 25
    clutter = Clutter(1103, length, sweeps)
    clutter.spike(13, 0, 15)
    clutter.spike(14, 1, 15)
    script.setup((start, length), width_scale=LOW_WIDTH_SCALE)
    for pulse in range(sweeps):
        # Let the pipeline catch up after the overrun that a zero fill causes
        interval = minimum_interval(length)
        if pulse in (7, 20, 22):
            interval += 1000

        # Cut pulse 5 and 18 inside the window and pulse 20 before it
        if pulse == 5:
            script.sweep(clutter, pulse, start, length, interval, stop=start + 2)
        elif pulse == 18:
            script.sweep(clutter, pulse, start, length, interval, stop=start + 3)
        elif pulse == 20:
            script.sweep(clutter, pulse, start, length, interval, stop=start - 2)
        else:
            script.sweep(clutter, pulse, start, length, interval, after=3)
    script.drain()
    script.status()
    return script


def case_overrun(release=RELEASE_1_1):
    script = Script("overrun", 104, release)
    start, length, sweeps = 2, 4, 22
    clutter = Clutter(1104, length, sweeps)
    for cell in range(length):
        clutter.spike(12 + cell, cell, 16)
    script.setup((start, length), width_scale=LOW_WIDTH_SCALE)
    run_pulses(script, clutter, range(16), start, length, 400)

    # Offer every sample back to back, so that held writes fill the west FIFO
    run_pulses(script, clutter, range(16, sweeps), start, length, 400, after=6, lead_idle=0, window_idle=0)
    script.drain()
    script.status(overruns_exact=False)
    if script.model.overruns == 0:
        raise RuntimeError("overrun: the model counts no overrun")
    return script


def case_large_offset(release=RELEASE_1_1):
    script = Script("large_offset", 105, release)
    start, length, sweeps = 2000, 10, 17
    clutter = Clutter(1105, length, sweeps)
    clutter.spike(12, 3, 18)
    clutter.spike(12, 7, 15)
    script.setup((start, length), width_scale=LOW_WIDTH_SCALE)
    interval = minimum_interval(length, margin=300)

    # Send the samples ahead of the window at the full port rate to keep the run short
    assert start + 4 * length < interval
    run_pulses(script, clutter, range(sweeps), start, length, interval, lead_idle=0)
    script.drain()
    script.status()
    return script


def case_clk_reset(release=RELEASE_1_1):
    script = Script("clk_reset", 106, release)
    start, length = 3, 4
    clutter = Clutter(1106, length, 37)
    clutter.spike(12, 0, 15)
    clutter.spike(30, 1, 15)
    clutter.spike(31, 2, 15)
    script.setup((start, length), width_scale=LOW_WIDTH_SCALE)
    interval = minimum_interval(length)
    run_pulses(script, clutter, range(17), start, length, interval)

    # Reset the clk domain while the window, the outputs and a tap write are in flight,
    # and send a changed tap that the reset must drop and count
    script.sweep(clutter, 17, start, length, interval, stop=start + 2)
    script.rewrite_tap(37)
    script.reset_clk_write(ADDRESS_COEFFICIENT + 90, 0x12345678, 20)
    script.access_after_reset(False)

    # Offer the next sweep start at once, which must wait for the configuration copy
    script.sweep(clutter, 18, start, length, interval, first_idle=0)
    script.wait(APPLY_WAIT)
    script.status()

    run_pulses(script, clutter, range(19, 36), start, length, interval)
    script.drain()
    script.status()

    # Reset again in mid-window and read the cleared counters
    script.sweep(clutter, 36, start, length, interval, stop=start + 3)
    script.reset_clk(12)
    script.access_after_reset(False)
    script.wait(APPLY_WAIT)
    script.status()
    if release != RELEASE_1_0:
        count_through_resets(script, clutter, start, length, interval)
    return script


def count_through_resets(script, clutter, start, length, interval):
    model = script.model
    first_pulse = len(clutter.values[0])

    # Keep the spikes out of the first full window, which seeds the statistics.
    # A spike that is not excised fails every later window of its cell that holds it, so cells 0 and 1
    # are spiked before the ring reset and cells 2 and 3 after it.
    pulses = 33
    ring_cut = first_pulse + 22
    clk_cut = first_pulse + pulses - 1
    plan = [(first_pulse + 16, 0), (first_pulse + 17, 1), (ring_cut, 2), (ring_cut + 1, 3)]

    # Go on in slow clutter, near zero Doppler, where a single spike is reliably found
    for cell in range(length):
        clutter.motion[cell] = (0.98, 1.0)
    clutter.extend(pulses)
    for pulse, cell in plan:
        clutter.spike(pulse, cell, 15)

    # Count spiked pulses with EXCISE_ENABLE clear, from a warm-up after the last clk reset
    script.configure((start, length), control=0)
    run_pulses(script, clutter, range(first_pulse, ring_cut), start, length, interval)
    script.drain()
    counted = [script.read(ADDRESS_SPIKED)]

    # Reset the ring alone while a sweep comes in, and send a frame in the first ring cycle after it
    script.sweep(clutter, ring_cut, start, length, interval, stop=start + 2)
    script.reset_ring(4, True)
    script.access_after_reset(True)

    # Wait for the cells of the cut sweep, which the ring reset leaves in the pipeline
    script.wait(APPLY_WAIT + 3 * SLOT_CYCLES)
    counted.append(script.read(ADDRESS_SPIKED))
    script.read(ADDRESS_CONTROL)

    # Apply the configuration again before the next sweep start, which keeps the fill
    script.configure((start, length), control=0)
    for r in range(start + 2, start + length + 2):
        value = clutter.sample(ring_cut, r - start) if r < start + length else script.junk()
        script.sample(value, False, SAMPLE_IDLE)
    script.wait(interval)
    run_pulses(script, clutter, range(ring_cut + 1, clk_cut), start, length, interval)
    script.drain()
    counted.append(script.read(ADDRESS_SPIKED))

    # Reset the clk domain alone in mid-window, with a sample offered in the first cycle after it
    script.sweep(clutter, clk_cut, start, length, interval, stop=start + 3)
    script.reset_clk(12)
    script.access_after_reset(False)
    script.wait(APPLY_WAIT)
    counted.append(script.read(ADDRESS_SPIKED))
    script.status()

    # Require every spike counted and none excised, and SPIKED cleared by the clk reset alone
    spiked = sorted(hit for hit in script.spiked_pulses() if hit[0] >= first_pulse)
    script.notes.append("pulses %d to %d: spiked (pulse, cell) %s" % (first_pulse, first_pulse + pulses - 1, spiked))
    script.notes.append("SPIKED %d before the ring reset, %d after it, %d before the clk reset, %d after it" % tuple(
        counted))
    assert spiked == sorted(plan), "clk_reset: spiked %s, not the planned %s" % (spiked, sorted(plan))
    assert not any(pulse >= first_pulse for pulse, _ in script.excised_pulses()), "clk_reset: pulses excised"
    assert counted == [2, 2, 4, 0], "clk_reset: SPIKED reads %s" % counted


def case_ring_reset(release=RELEASE_1_1):
    script = Script("ring_reset", 107, release)
    start, length = 4, 4
    settings = {"width_scale": LOW_WIDTH_SCALE, "band_offset": 0x0C00, "band_limit": 5}
    clutter = Clutter(1107, length, 23)
    clutter.spike(13, 1, 15)
    clutter.spike(14, 2, 17)
    clutter.spike(19, 3, 16)
    script.setup((start, length), **settings)
    interval = minimum_interval(length)
    run_pulses(script, clutter, range(17), start, length, interval)

    # Leave an odd number of tap writes taken, so that the tap handshake is out of its reset state
    script.sweep(clutter, 17, start, length, interval)
    script.rewrite_tap(21)

    # Reset the ring in mid-frame while a sweep runs
    script.sweep(clutter, 18, start, length, interval, stop=start + 2)
    script.reset_ring(4, True)
    script.access_after_reset(True)
    script.wait(APPLY_WAIT)
    for address in (ADDRESS_CONTROL, ADDRESS_WINDOW, ADDRESS_WIDTH_TEST, ADDRESS_BAND_TEST,
                    ADDRESS_COEFFICIENT_STATUS, ADDRESS_SWEEP_STATUS):
        script.read(address)

    # Apply the configuration again before the next sweep start, which keeps the fill
    script.configure((start, length), **settings)
    for r in range(start + 2, start + length + 2):
        value = clutter.sample(18, r - start) if r < start + length else script.junk()
        script.sample(value, False, SAMPLE_IDLE)
    script.wait(interval)
    run_pulses(script, clutter, range(19, 22), start, length, interval)
    script.drain()
    script.status()

    # Hold the ring in reset across a whole warm sweep, once at each phase of the configuration refresh.
    # The clk domain must keep its copy, so every held sweep gives its results before the release.
    # The held sweeps take clutter of their own, so that the earlier pulses keep their draws.
    held = Clutter(1207, length, HOLD_PHASES)
    for phase in range(HOLD_PHASES):
        script.hold_ring(phase)
        script.sweep(held, phase, start, length, interval)
        assert script.model.sweep.fill == FILL_SEEDED, "ring_reset: held sweep %d is not warm" % phase
        script.drain()
        script.release_ring()
        script.configure((start, length), **settings)
    script.status()

    # Reset the ring between sweeps and take the reset values at the next sweep start, which clears the fill
    script.reset_ring(3, False)
    script.wait(APPLY_WAIT)
    script.sweep(clutter, 22, 0, 512, interval, stop=6)
    script.wait(APPLY_WAIT)
    script.read(ADDRESS_SWEEP_STATUS)

    # Apply the configuration again, which clears the fill once more
    script.configure((start, length), **settings)
    script.sweep(clutter, 22, start, length, interval)
    script.wait(APPLY_WAIT)
    script.read(ADDRESS_SWEEP_STATUS)
    script.read_masked(ADDRESS_EVENT_STATUS)
    script.read(ADDRESS_EXCISED)
    if release == RELEASE_2_1:
        script.drain()
        dropped_through_resets(script)
    return script


def case_window_change(release=RELEASE_1_1):
    script = Script("window_change", 108, release)
    start, length = 4, 4
    clutter = Clutter(1108, length + 2, 38)
    clutter.spike(12, 0, 16)
    clutter.spike(13, 1, 16)
    clutter.spike(15, 2, 16)
    clutter.spike(32, 4, 16)
    clutter.spike(33, 5, 16)

    # Run cold sweeps of a window longer than 128 cells, then shrink it
    wide_start, wide_length = 2, 130
    script.setup((wide_start, wide_length), width_scale=LOW_WIDTH_SCALE)
    wide = minimum_interval(wide_length, margin=300)
    run_pulses(script, clutter, range(2), wide_start, wide_length, wide)

    # Wait for the processing of the last cold sweep, which a drain does not wait for
    script.wait(wide_length * SLOT_CYCLES)
    script.drain()
    script.status()
    script.configure((start, length), width_scale=LOW_WIDTH_SCALE)
    interval = minimum_interval(length)
    run_pulses(script, clutter, range(18), start, length, interval)

    # Change only the test fields, which keeps the fill
    script.configure((start, length), width_scale=0x10, band_offset=0x0C00, band_limit=3)
    run_pulses(script, clutter, range(18, 20), start, length, interval)
    script.drain()
    script.status()

    # Move and widen the window in mid-traffic
    script.configure((start - 2, length + 2), width_scale=LOW_WIDTH_SCALE)
    wider = minimum_interval(length + 2)
    run_pulses(script, clutter, range(20, 24), start - 2, length + 2, wider)
    script.drain()
    script.status()
    run_pulses(script, clutter, range(24, 38), start - 2, length + 2, wider)
    script.drain()
    script.status()
    return script


def case_backpressure(release=RELEASE_1_1):
    script = Script("backpressure", 109, release)
    start, length, sweeps = 3, 6, 22
    clutter = Clutter(1109, length, sweeps)
    for cell in range(0, length, 2):
        clutter.spike(12 + cell, cell, 17)
    clutter.spike(17, 5, 15)
    script.setup((start, length), width_scale=LOW_WIDTH_SCALE)
    interval = minimum_interval(length)
    run_pulses(script, clutter, range(16), start, length, interval)
    script.east(1)
    run_pulses(script, clutter, range(16, 18), start, length, interval)

    # Hold the east port across the end of a sweep
    script.sweep(clutter, 18, start, length, interval)
    script.wait(600)
    script.east(2, 1500)
    run_pulses(script, clutter, range(19, 21), start, length, interval)
    script.east(1)
    script.sweep(clutter, 21, start, length, interval)
    script.east(0)
    script.drain()
    script.status(overruns_exact=False)
    return script


def case_ring_access(release=RELEASE_1_1):
    script = Script("ring_access", 110, release)
    start, length, sweeps = 2, 4, 20
    clutter = Clutter(1110, length, sweeps)
    clutter.spike(13, 0, 16)
    clutter.spike(15, 2, 16)
    script.read(ADDRESS_ID)
    script.read(ADDRESS_COEFFICIENT_STATUS)
    script.setup((start, length), width_scale=LOW_WIDTH_SCALE)

    # Pass frames to nodes further on
    script.ring_pass(1, ADDRESS_WINDOW, 0x00030001, write=True)
    script.ring_pass(2, ADDRESS_APPLY, 1, write=True)
    script.ring_pass(31, ADDRESS_ID)
    script.ring_pass(5, ADDRESS_CONTROL, 0, write=True)
    script.read(ADDRESS_WINDOW)
    script.read(ADDRESS_CONTROL)

    # Check read-only, write-only and unused addresses
    script.write(ADDRESS_ID, 0x12345678)
    script.write(ADDRESS_SWEEP_STATUS, 0xFFFFFFFF)
    script.write(0x07, 0xFFFFFFFF)
    for address in (ADDRESS_ID, ADDRESS_APPLY, ADDRESS_COEFFICIENT, 0xFF, 0x07, 0x20, ADDRESS_SWEEP_STATUS):
        script.read(address)

    # Check that unused configuration bits read 0
    script.write(ADDRESS_CONTROL, 0xFFFFFFFF)
    script.write(ADDRESS_WIDTH_TEST, 0xABCDEF00 | LOW_WIDTH_SCALE)
    script.write(ADDRESS_BAND_TEST, 0xFFE40D4A)
    script.write(ADDRESS_WINDOW, 0xFE000000 | window_word(start, length))
    script.write(ADDRESS_APPLY, 0)
    script.wait(APPLY_WAIT)
    for address in (ADDRESS_CONTROL, ADDRESS_WINDOW, ADDRESS_WIDTH_TEST, ADDRESS_BAND_TEST):
        script.read(address)
    script.read_masked(ADDRESS_BAND_TEST, upper=True, lower=False)
    script.read_masked(ADDRESS_WINDOW, upper=False, lower=True)

    # Spoil the trailer of writes, which must change nothing, not even through APPLY
    script.write(ADDRESS_WINDOW, window_word(start + 1, length + 3), bad_trailer=True)
    script.write(ADDRESS_CONTROL, 0, bad_trailer=True)
    script.write(ADDRESS_COEFFICIENT + 16 * 3 + 4, 0x7FFF7FFF, bad_trailer=True)
    script.read(ADDRESS_WINDOW)
    script.read(ADDRESS_CONTROL)
    script.write(ADDRESS_WINDOW, window_word(start + 1, length + 3))
    script.write(ADDRESS_APPLY, 1, bad_trailer=True)
    script.write(ADDRESS_WINDOW, window_word(start, length))
    script.read(ADDRESS_COEFFICIENT_STATUS)
    script.wait(APPLY_WAIT)

    interval = minimum_interval(length)
    run_pulses(script, clutter, range(12), start, length, interval)
    script.read_any(ADDRESS_SWEEP_STATUS)
    run_pulses(script, clutter, range(12, 17), start, length, interval)

    # Read the status while the counters move
    script.sweep(clutter, 17, start, length, interval)
    script.read_any(ADDRESS_EXCISED)
    script.read_any(ADDRESS_SWEEP_STATUS)

    # Write filter 2 again with the taps it holds while the cells are filtered
    for n in range(16):
        script.rewrite_tap(16 * 2 + n)
    script.drain()
    script.status()

    # Load filter 5 again, back to back, with the sweeps stopped
    for n in range(16):
        script.write(ADDRESS_COEFFICIENT + 16 * 5 + n, pack_sample((-8192 + 1024 * n, 4096 - 512 * n)))
    script.read(ADDRESS_COEFFICIENT_STATUS)
    run_pulses(script, clutter, range(18, sweeps), start, length, interval)
    script.drain()
    script.status()
    return script


def log_code_without_fraction(value):
    code = log_code(value)
    if value < (1 << 16):
        code &= ~0x3FF
    return code


def spike_flags_without_fraction(window, lmean):
    return [log_code_without_fraction(yi * yi + yq * yq) > lmean + SPIKE_MARGIN
            for yi, yq in window[TEST_POSITION:]]


def power_range_script(release=RELEASE_1_1):
    script = Script("power_range", 111, release)
    start, length, sweeps = 3, 17, 28
    clutter = Clutter(1111, 12, sweeps)

    # Add four cells of wide complex clutter at full scale with spikes six pulses apart.
    # Their Burg errors pass 16 bits, and the band tests of the last sweeps excise them.
    wide = Clutter(4365, 4, sweeps, correlation=0.6, amplitude=(32000, 32000))
    for cell in range(4):
        for pulse in range(16, sweeps, 7):
            wide.spike(pulse - 6, cell, 3)
            wide.spike(pulse, cell, 3)
    clutter.append(wide)

    # Zero cell, steady full-scale cell, rotating full-scale cells
    for pulse in range(sweeps):
        clutter.set(pulse, 0, (0, 0))
        clutter.set(pulse, 1, (32767, -32768))
        for cell, sign in ((2, 1), (3, -1)):
            angle = 0.05 * pulse + 5.0
            clutter.set(pulse, cell, (sign * 60000 * math.cos(angle), sign * 60000 * math.sin(angle)))

    # Drop pulse 16, whose refill saturates in cells 2 and 3
    for cell in (1, 2, 3):
        clutter.set(16, cell, (0, 0))

    # Excise a spike of a few LSB from the zero cell, where bin amplitudes of 0 and 1 decide
    clutter.set(16, 0, (6, 6))

    # Hold cells 4 and 5 at a constant, which puts all power in bin 0 and leaves the reduced
    # window unchanged. Bin 0 of cell 4 has its leading one at bit 12 and the window total of
    # cell 5 at bit 21, so the decisions on their spikes depend on those log code bits.
    for pulse in range(sweeps):
        clutter.set(pulse, 4, (20, 0))
        clutter.set(pulse, 5, (400, 0))
    clutter.set(17, 4, (2020, 0))
    clutter.set(19, 5, (8400, 0))

    # Spread the other cells from a few LSB to near full scale
    for cell, sigma in zip(range(6, 12), (1.5, 12, 90, 700, 5000, 20000)):
        clutter.replace(cell, 0, 0.97, (1.7 + 3.1 * cell) % 16, sigma)
        clutter.spike(17 + cell % 3, cell, 12 + cell)

    # Add a quiet cell of a few LSB with spikes on pulses 19 and 20
    # Both spike powers lie under 2^16 and above the spike limit only through the fraction
    # of their log code. The cell has clutter of its own, so the other cells keep theirs.
    quiet_cell = length - 1
    quiet_pulses = [19, 20]
    quiet = Clutter(5001, 1, sweeps)
    quiet.replace(0, 0, 0.98, 1.0, 4)
    for pulse in quiet_pulses:
        quiet.spike(pulse, 0, 14)
    clutter.append(quiet)

    # Set the band test for the sweeps in which the spikes of cells 4 and 5 reach the test position
    script.setup((start, length))
    interval = minimum_interval(length)
    run_pulses(script, clutter, range(21), start, length, interval)
    script.configure((start, length), band_offset=2000, band_limit=0)
    run_pulses(script, clutter, range(21, 23), start, length, interval)

    # Note the spike limit at the test of the quiet cell's first spike
    quiet_limit = (script.model.statistics[quiet_cell] >> 16) + SPIKE_MARGIN

    script.configure((start, length), band_offset=5000, band_limit=0)
    run_pulses(script, clutter, range(23, 25), start, length, interval)
    script.configure((start, length), band_offset=0, band_limit=16)
    run_pulses(script, clutter, range(25, 26), start, length, interval)
    script.configure((start, length), band_offset=0x0600, band_limit=2)
    run_pulses(script, clutter, range(26, sweeps), start, length, interval)
    script.drain()
    script.status()
    excised = script.excised_pulses()
    for cell in range(length):
        hits = sorted(pulse for pulse, excised_cell in excised if excised_cell == cell)
        script.notes.append("cell %d: excised pulses %s" % (cell, hits))
    codes = [log_code(sum(part * part for part in clutter.sample(pulse, quiet_cell))) for pulse in quiet_pulses]
    script.notes.append("cell %d: spikes on pulses %s at log codes %s, spike limit %d on pulse %d" % (
        quiet_cell, quiet_pulses, codes, quiet_limit, quiet_pulses[0]))
    return script, quiet_cell, quiet_pulses


def case_power_range(release=RELEASE_1_1):
    script, quiet_cell, quiet_pulses = power_range_script(release)

    # Build the case again with the sample log code's fraction zeroed below 2^16
    # The quiet cell must then give other results, or no case depends on that fraction.
    saved_flags = sea_spike_model.spike_flags
    sea_spike_model.spike_flags = spike_flags_without_fraction
    try:
        dropped, _, _ = power_range_script(release)
    finally:
        sea_spike_model.spike_flags = saved_flags

    # Require both spikes of the quiet cell excised, and other results without the fraction
    hits = {}
    results = {}
    for name, run in (("model", script), ("without the fraction", dropped)):
        hits[name] = sorted(pulse for pulse, cell in run.excised_pulses() if cell == quiet_cell)
        results[name] = [result for result in run.model.results() if result[1] == quiet_cell]
    script.notes.append("cell %d without the fraction: excised pulses %s" % (quiet_cell, hits["without the fraction"]))
    assert hits["model"] == quiet_pulses, "power_range: quiet cell %d excises %s, not %s" % (
        quiet_cell, hits["model"], quiet_pulses)
    assert results["model"] != results["without the fraction"], (
        "power_range: quiet cell %d gives the same results without the log code fraction" % quiet_cell)
    return script


def case_statistics_follow(release=RELEASE_1_1):
    script = Script("statistics_follow", 112, release)
    start, length, sweeps = 2, 4, 34
    clutter = Clutter(1112, length, sweeps)

    # Widen the clutter for good from pulse 18 in cells 0 and 1
    for cell, spikes in ((0, (16, 29)), (1, (22,))):
        widening = Clutter(2 + cell, 1, sweeps)
        widening.replace(0, 0, 0.95, 3.0, 1000)
        widening.replace(0, 18, 0.85, 3.0, 1000)
        for pulse in spikes:
            widening.spike(pulse, 0, 16)
        clutter.values[cell] = widening.values[0]

    # Start cells 2 and 3 from a window of zeros
    for cell in (2, 3):
        for pulse in range(16):
            clutter.set(pulse, cell, (0, 0))
    clutter.spike(29, 2, 16)
    script.setup((start, length))
    run_pulses(script, clutter, range(sweeps), start, length, minimum_interval(length))
    script.drain()
    script.status()
    excised = script.excised_pulses()
    for cell in range(length):
        hits = sorted(pulse for pulse, excised_cell in excised if excised_cell == cell)
        script.notes.append("cell %d: excised pulses %s" % (cell, hits))
    return script


# Release 2.1: the error counters held at all ones
# Stage A takes one cell a slot, and a write to a cell waits until stage C has read that cell of the
# sweep before. A sweep start is taken only once the sweep two before is read, so a sweep of at most
# three cells takes three slots and a longer one a slot a cell. The cheapest short sweep is therefore
# one cell, cut before its window, at three slots, and the cheapest overrun a window sample that waits
# in a backlog of sweeps of three cells or more, at one slot.
DRAIN_WAIT = 2000
QUEUE_WAIT = 4000
SHORT_GROUP = 9
OVERRUN_GROUP = 15
OVERRUN_LENGTH = 128
OVERRUN_LENGTH_LIMIT = 200


def drop_writes(script, count):
    # Send coefficient writes while rst_n is held, each of which the clk domain drops and counts
    assert script.model.clk_reset_held
    for index in range(count):
        script.write(ADDRESS_COEFFICIENT + index % 128, (0x00010001 * (index + 1)) & 0xFFFFFFFF)


def saturate_dropped(script, read_past=True):
    # Take COEFFICIENTS_DROPPED to three below all ones, to all ones, and four writes past it.
    # Without read_past the last read is left to the caller.
    model = script.model
    script.hold_clk()
    drop_writes(script, DROPPED_ALL_ONES - 3 - model.coefficients_dropped)
    counted = [script.read(ADDRESS_COEFFICIENT_STATUS)]
    drop_writes(script, 3)
    counted.append(script.read(ADDRESS_COEFFICIENT_STATUS))
    drop_writes(script, 4)
    if read_past:
        counted.append(script.read(ADDRESS_COEFFICIENT_STATUS))
    script.release_clk()
    script.notes.append("COEFFICIENTS_DROPPED reads %s" % ", ".join("0x%02X" % value for value in counted))
    assert counted == [DROPPED_ALL_ONES - 3, DROPPED_ALL_ONES, DROPPED_ALL_ONES][:len(counted)], counted
    assert model.coefficients_dropped == DROPPED_ALL_ONES


def dropped_through_resets(script):
    model = script.model
    saturate_dropped(script)

    # rst_n alone keeps the held count, which only ring_rst_n clears
    script.reset_clk(12)
    script.access_after_reset(False)
    script.wait(APPLY_WAIT)
    counted = [script.read(ADDRESS_COEFFICIENT_STATUS)]
    script.status()
    script.reset_ring(4, False)
    counted.append(script.read(ADDRESS_COEFFICIENT_STATUS))

    # Drop a write in the first ring cycle that can take a frame after a ring reset, with rst_n held
    script.hold_clk()
    script.reset_ring(4, False, first_frame=True)
    script.write(ADDRESS_COEFFICIENT + 5, 0x12345678)
    counted.append(script.read(ADDRESS_COEFFICIENT_STATUS))
    script.release_clk()
    script.access_after_reset(False)
    script.wait(APPLY_WAIT)
    script.status()
    script.notes.append("COEFFICIENTS_DROPPED reads 0x%02X after rst_n alone, %d after ring_rst_n alone, "
                        "%d after the first write past a ring reset" % tuple(counted))
    assert counted == [DROPPED_ALL_ONES, 0, 1], counted
    assert model.coefficients_dropped == 1


def apply_window(script, start, length):
    script.write(ADDRESS_WINDOW, window_word(start, length))
    script.write(ADDRESS_APPLY, 1)
    script.wait(APPLY_WAIT)


def event_read(script, upper=True, lower=True):
    value = script.read_masked(ADDRESS_EVENT_STATUS, upper, lower)
    return (value >> 16, value & 0xFFFF)


def overrun_group(script, length, sweeps):
    # Start from an empty pipeline with a new window, which clears the fill. The first sweep finds the
    # pipeline idle, and every window sample of the later sweeps waits a slot for stage C.
    model = script.model
    before = model.overruns
    apply_window(script, 0, length)
    script.sweeps(sweeps, length)

    # Wait for the last sweep, whose cells stage A takes a slot apart after the writes
    script.wait((length + 3) * SLOT_CYCLES + DRAIN_WAIT)
    assert model.overruns == min(OVERRUNS_ALL_ONES, before + length * (sweeps - 1)), (
        "saturate_overruns: %d sweeps of %d cells count %d overruns" % (sweeps, length, model.overruns - before))
    assert not model.overrun_uncertain, "saturate_overruns: an overrun depends on timing"
    assert model.fill <= 15
    return length


def overrun_plan(total, previous):
    # Split a number of overruns into groups of at most 15 sweeps of 3 to 200 cells, with no two
    # neighbouring groups of the same length
    plan = []
    while total > 0:
        length = OVERRUN_LENGTH if previous != OVERRUN_LENGTH else OVERRUN_LENGTH - 1
        if total <= OVERRUN_LENGTH_LIMIT:
            length = total
            if length == previous:
                length = total // 2 + 1 if total >= 8 else None
            if length is None:
                raise RuntimeError("saturate_overruns: no plan for the last %d overruns" % total)
            if length < total:
                plan.append((length, 2))
                total -= length
                previous = length
                continue
            plan.append((length, 2))
            break
        sweeps = min(OVERRUN_GROUP, 1 + (total - 3) // length)
        rest = total - length * (sweeps - 1)
        if 0 < rest < 3:
            sweeps -= 1
        plan.append((length, sweeps))
        total -= length * (sweeps - 1)
        previous = length
    return plan


def case_saturate_overruns(release=RELEASE_2_1):
    script = Script("saturate_overruns", 113, release)
    model = script.model
    watchdog = script.watchdog()

    # Hold COEFFICIENTS_DROPPED at all ones first, and read it again only once OVERRUNS has gone past all
    # ones, so that on a release that wraps the case stops at OVERRUNS
    saturate_dropped(script, read_past=False)

    # Count overruns to three below all ones, then three more to all ones, then four past it
    previous = None
    counted = []
    plans = [overrun_plan(OVERRUNS_ALL_ONES - 3, previous)]
    for plan in plans + [[(3, 2)], [(4, 2)]]:
        for length, sweeps in plan:
            if length == previous:
                raise RuntimeError("saturate_overruns: two groups of %d cells in a row" % length)
            previous = overrun_group(script, length, sweeps)
        counted.append(event_read(script)[1])
        script.read(ADDRESS_SWEEP_STATUS)
    script.read(ADDRESS_COEFFICIENT_STATUS)
    script.notes.append("OVERRUNS reads %s in %d sweeps" % (", ".join("0x%04X" % value for value in counted),
                                                           model.sweeps))
    assert counted == [OVERRUNS_ALL_ONES - 3, OVERRUNS_ALL_ONES, OVERRUNS_ALL_ONES], counted
    assert model.overruns_certain == OVERRUNS_ALL_ONES
    held_counters_through_resets(script, (0, 5), 4, 5, True)
    script.set_watchdog(watchdog, 2 * model.time + 1000000)
    return script


def held_counters_through_resets(script, window, sweeps, samples, fill_known):
    model = script.model

    # ring_rst_n alone clears COEFFICIENTS_DROPPED and leaves the clk domain's held counters alone
    script.reset_ring(4, False)
    script.wait(APPLY_WAIT)
    held = script.read_masked(ADDRESS_EVENT_STATUS)
    dropped = script.read(ADDRESS_COEFFICIENT_STATUS)
    script.read_masked(ADDRESS_SWEEP_STATUS, lower=fill_known)
    apply_window(script, *window)

    # rst_n alone clears them, and the first sweeps offered from the first cycle after it count again
    script.reset_clk(12)
    script.access_after_reset(False)
    script.sweeps(sweeps, samples)
    script.wait(QUEUE_WAIT)
    after = script.read(ADDRESS_EVENT_STATUS)
    script.status()
    script.notes.append("EVENT_STATUS 0x%08X and COEFFICIENTS_DROPPED %d after ring_rst_n alone, "
                        "EVENT_STATUS 0x%08X after rst_n alone and %d sweeps" % (held, dropped, after, sweeps))
    assert dropped == 0 and after == (model.short_sweeps << 16) | model.overruns
    return held, after


def short_group(script, window, sweeps):
    # Sweeps of one sample, cut before a window of one cell. Both windows of the case close every such
    # sweep with one zero cell, so a sweep that takes either set gives the same counts.
    model = script.model
    apply_window(script, *window)
    script.sweeps(sweeps, 1)
    assert model.fill <= SHORT_GROUP


def case_saturate_short_sweeps(release=RELEASE_2_1):
    script = Script("saturate_short_sweeps", 114, release)
    model = script.model
    watchdog = script.watchdog()
    saturate_dropped(script, read_past=False)

    # Count short sweeps to three below all ones, to all ones, and four past it.
    # A sweep start closes the sweep before it, so the count is one below the sweep starts.
    windows = [(1, 1), (2, 1)]
    counted = []
    for target in (SHORT_SWEEPS_ALL_ONES - 3, SHORT_SWEEPS_ALL_ONES, SHORT_SWEEPS_ALL_ONES + 4):
        while model.sweeps_since_power_up - 1 < target:
            sweeps = min(SHORT_GROUP, target + 1 - model.sweeps_since_power_up)
            short_group(script, windows[0], sweeps)
            windows.reverse()
        script.wait(QUEUE_WAIT)
        counted.append(event_read(script, lower=False))
        script.read_masked(ADDRESS_SWEEP_STATUS, lower=False)
    script.read(ADDRESS_COEFFICIENT_STATUS)
    script.notes.append("SHORT_SWEEPS reads %s in %d sweeps, SWEEPS %d" % (
        ", ".join("0x%04X" % upper for upper, _ in counted), model.sweeps_since_power_up, model.sweeps))
    assert [upper for upper, _ in counted] == [SHORT_SWEEPS_ALL_ONES - 3, SHORT_SWEEPS_ALL_ONES,
                                               SHORT_SWEEPS_ALL_ONES]
    held_counters_through_resets(script, (1, 1), 2, 1, False)
    script.set_watchdog(watchdog, 2 * model.time + 1000000)
    return script


CASES = [
    ("workload", case_workload),
    ("spikes", case_spikes),
    ("short_sweep", case_short_sweep),
    ("overrun", case_overrun),
    ("large_offset", case_large_offset),
    ("clk_reset", case_clk_reset),
    ("ring_reset", case_ring_reset),
    ("window_change", case_window_change),
    ("backpressure", case_backpressure),
    ("ring_access", case_ring_access),
    ("power_range", case_power_range),
    ("statistics_follow", case_statistics_follow),
]

# Cases of one release only, which its bench runs on the RTL alone
RELEASE_CASES = {
    RELEASE_2_1: [
        ("saturate_overruns", case_saturate_overruns),
        ("saturate_short_sweeps", case_saturate_short_sweeps),
    ],
}


def write_case(root, script):
    folder = os.path.join(root, RELEASE_FOLDERS[script.release], script.name)
    os.makedirs(folder, exist_ok=True)
    assert len(script.words) <= MAXIMUM_STIMULUS_LINES
    with open(os.path.join(folder, "stimulus.hex"), "w") as stimulus:
        for word in script.words:
            stimulus.write("%016X\n" % word)
    with open(os.path.join(folder, "expected.hex"), "w") as expected:
        for line in script.expected_lines():
            expected.write("%012X\n" % line)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--output", default=CASE_ROOT, help="folder of the case folders")
    parser.add_argument("--release", choices=sorted(RELEASE_FOLDERS), action="append",
                        help="release to write (both when none is named)")
    parser.add_argument("cases", nargs="*", help="cases to write (all when none is named)")
    arguments = parser.parse_args()

    names = [name for name, _ in CASES] + [name for cases in RELEASE_CASES.values() for name, _ in cases]
    for name in arguments.cases:
        if name not in names:
            parser.error("unknown case %s" % name)

    # Build, check and write each case of each release
    for release in sorted(RELEASE_FOLDERS):
        if arguments.release and release not in arguments.release:
            continue
        total_cycles = 0
        print("release %s" % release)
        print("%-20s %7s %7s %8s %8s %9s  %s" % ("case", "sweeps", "results", "excised", "spiked", "cycles",
                                                 "reads without compare"))
        for name, build in CASES + RELEASE_CASES.get(release, []):
            if arguments.cases and name not in arguments.cases:
                continue
            script = build(release)
            script.end()
            write_case(arguments.output, script)
            total_cycles += script.model.time
            loose = ", ".join("0x%02X" % address for address in script.loose_reads) or "none"
            model = script.model
            print("%-20s %7d %7d %8d %8d %9d  %s" % (name, model.sweeps_since_power_up, len(model.results()),
                                                   len(model.excision_log), len(model.spike_log), model.time, loose))
            for note in script.notes:
                print("    " + note)
            sys.stdout.flush()
        print("total estimated cycles %d" % total_cycles)


if __name__ == "__main__":
    main()
