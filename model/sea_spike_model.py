# Sea-spike reference model

WINDOW_LENGTH = 16
TEST_POSITION = 11
FILL_WARM = 16
FILL_SEEDED = 17
SMEAN_FLOOR = 128
HOLD_PHASES = 6

# Flag a newer pulse 10 dB above the mean sample power, which Lmean measures with no offset
SPIKE_MARGIN = 3402

COSINE_HALF = [16384, 15137, 11585, 6270, 0, -6270, -11585, -15137]
SINE_HALF = [0, 6270, 11585, 15137, 16384, 15137, 11585, 6270]
COSINE = COSINE_HALF + [-value for value in COSINE_HALF]
SINE = SINE_HALF + [-value for value in SINE_HALF]

ADDRESS_ID = 0x00
ADDRESS_CONTROL = 0x01
ADDRESS_WINDOW = 0x02
ADDRESS_WIDTH_TEST = 0x03
ADDRESS_BAND_TEST = 0x04
ADDRESS_APPLY = 0x0F
ADDRESS_SWEEP_STATUS = 0x10
ADDRESS_EVENT_STATUS = 0x11
ADDRESS_EXCISED = 0x12
ADDRESS_SPIKED = 0x12
ADDRESS_COEFFICIENT_STATUS = 0x13
ADDRESS_COEFFICIENT = 0x80

# Release 1.1 counts spiked pulses at 0x12 where release 1.0 counted excised ones.
# Release 2.0 behaves as release 1.1 at every port and is modelled by its setting.
# Release 2.1 holds SHORT_SWEEPS, OVERRUNS and COEFFICIENTS_DROPPED at all ones and reads ID 0x53534B33.
RELEASE_1_0 = "1.0"
RELEASE_1_1 = "1.1"
RELEASE_2_1 = "2.1"
RELEASES = (RELEASE_1_0, RELEASE_1_1, RELEASE_2_1)
BLOCK_IDS = {RELEASE_1_0: 0x53534B31, RELEASE_1_1: 0x53534B32, RELEASE_2_1: 0x53534B33}
SATURATING_RELEASES = (RELEASE_2_1,)
SHORT_SWEEPS_ALL_ONES = 0xFFFF
OVERRUNS_ALL_ONES = 0xFFFF
DROPPED_ALL_ONES = 0xFF

CONFIGURATION_RESET = {
    ADDRESS_CONTROL: 0x00000001,
    ADDRESS_WINDOW: 0x01FF0000,
    ADDRESS_WIDTH_TEST: 0x00000030,
    ADDRESS_BAND_TEST: 0x00040D4A,
}

CONFIGURATION_MASK = {
    ADDRESS_CONTROL: 0x00000001,
    ADDRESS_WINDOW: 0x01FFFFFF,
    ADDRESS_WIDTH_TEST: 0x000000FF,
    ADDRESS_BAND_TEST: 0x001FFFFF,
}

OPCODE_SAMPLE = 0x01
OPCODE_RING_WRITE = 0x02
OPCODE_RING_READ = 0x03
OPCODE_RING_READ_ANY = 0x04
OPCODE_RING_PASS = 0x05
OPCODE_WAIT = 0x06
OPCODE_DRAIN = 0x07
OPCODE_RESET_CLK = 0x08
OPCODE_RESET_RING = 0x09
OPCODE_EAST = 0x0A
OPCODE_MARK = 0x0B
OPCODE_FIGURES = 0x0C
OPCODE_ACCESS_AFTER_RESET = 0x0D
OPCODE_RING_READ_MASKED = 0x0E
OPCODE_RESET_CLK_WRITE = 0x0F
OPCODE_HOLD_RING = 0x10
OPCODE_RELEASE_RING = 0x11
OPCODE_SWEEPS = 0x12
OPCODE_HOLD_CLK = 0x13
OPCODE_RELEASE_CLK = 0x14
OPCODE_WATCHDOG = 0x15
OPCODE_END = 0xFF


def sat16(value):
    return max(-32768, min(32767, value))


def trunc_divide(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        return -quotient
    return quotient


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def pack_sample(sample):
    return ((sample[0] & 0xFFFF) << 16) | (sample[1] & 0xFFFF)


def unpack_sample(word):
    return (to_signed(word >> 16, 16), to_signed(word, 16))


def log_code(value):
    assert value >= 0
    if value == 0:
        return 0
    exponent = value.bit_length() - 1
    if exponent >= 10:
        fraction = (value >> (exponent - 10)) & 0x3FF
    else:
        fraction = (value << (10 - exponent)) & 0x3FF
    return 1024 * exponent + fraction


def spike_flags(window, lmean):
    flags = []
    for n in range(TEST_POSITION, WINDOW_LENGTH):
        yi, yq = window[n]
        power = yi * yi + yq * yq
        assert power < (1 << 32)
        flags.append(log_code(power) > lmean + SPIKE_MARGIN)
    return flags


def replacements(window, lmean):
    # Replace a newer position only beside a spiked test pulse, and only when it is the one spiked newer position
    # A lasting rise in power flags every newer position, and replacing them all would excise it.
    if lmean is None:
        return [False] * (WINDOW_LENGTH - TEST_POSITION - 1)
    flags = spike_flags(window, lmean)
    lone = sum(flags[1:]) == 1
    return [flags[0] and lone and flag for flag in flags[1:]]


def reduced_window(window, lmean, replaced=None):
    if replaced is None:
        replaced = replacements(window, lmean)
    replace = dict(zip(range(TEST_POSITION + 1, WINDOW_LENGTH), replaced))
    reduced = list(window)

    # Replace the test pulse by the mean of its neighbours, or by the older one
    before = window[TEST_POSITION - 1]
    after = window[TEST_POSITION + 1]
    if replace[TEST_POSITION + 1]:
        reduced[TEST_POSITION] = before
    else:
        reduced[TEST_POSITION] = ((before[0] + after[0]) >> 1, (before[1] + after[1]) >> 1)

    # Carry the previous reduced sample into each replaced newer position
    for n in range(TEST_POSITION + 1, WINDOW_LENGTH):
        if replace[n]:
            reduced[n] = reduced[n - 1]
    return reduced


def fit_window(window, replaced):
    # Take positions 12 to 15 from the reduced window, and the rest as they stand
    reduced = reduced_window(window, None, replaced)
    return list(window[:TEST_POSITION + 1]) + reduced[TEST_POSITION + 1:]


def spectrum(window, reduced=False, lmean=None):
    assert len(window) == WINDOW_LENGTH
    if reduced:
        window = reduced_window(window, lmean)
    bins = []
    for k in range(WINDOW_LENGTH):
        real = 0
        imaginary = 0
        for n, (yi, yq) in enumerate(window):
            m = (n * k) % WINDOW_LENGTH
            real += yi * COSINE[m] + yq * SINE[m]
            imaginary += yq * COSINE[m] - yi * SINE[m]
        bins.append((real, imaginary))
    return bins


def spectral_figures(window, reduced, lmean, band_offset, seeded=True):
    # Flag no position before the statistics are seeded
    bins = spectrum(window, reduced, lmean if seeded else None)

    # Form bin amplitudes and powers
    powers = []
    for real, imaginary in bins:
        amplitude_real = real >> 16
        amplitude_imaginary = imaginary >> 16
        assert fits_signed(amplitude_real, 19) and fits_signed(amplitude_imaginary, 19)
        power = amplitude_real * amplitude_real + amplitude_imaginary * amplitude_imaginary
        assert power < (1 << 37)
        powers.append(power)

    # Find the peak and the second moment about it
    ptot = sum(powers)
    kpeak = powers.index(max(powers))
    m2 = 0
    for k, power in enumerate(powers):
        distance = ((k - kpeak + 8) % 16) - 8
        m2 += power * distance * distance
    if ptot == 0:
        spread = 0
    else:
        spread = min(65535, (1024 * m2) // ptot)

    # Count the bins above the band threshold
    logs = [log_code(power) for power in powers]
    lwin = max(0, log_code(ptot) - 4096)
    threshold = lmean + band_offset
    count = sum(1 for code in logs if code > threshold)

    return {
        "ptot": ptot,
        "kpeak": kpeak,
        "m2": m2,
        "spread": spread,
        "lwin": lwin,
        "count": count,
        "powers": powers,
        "logs": logs,
    }


def window_fails(figures, lmean, smean, width_scale, band_limit):
    width_limit = (smean * width_scale) >> 4
    return figures["spread"] > width_limit or figures["count"] > band_limit


def update_statistics(lmean, smean, figures, shift):
    lmean = lmean + ((figures["lwin"] - lmean) >> shift)
    smean = max(SMEAN_FLOOR, smean + ((figures["spread"] - smean) >> shift))
    assert 0 <= lmean <= 0xFFFF and 0 <= smean <= 0xFFFF
    return (lmean << 16) | smean


def judge(window, stats_word, fill, excise_enable, width_scale, band_offset, band_limit):
    """Return (spiked, excise, statistics word) for one cell of one sweep."""
    if fill < FILL_WARM:
        return (False, False, None)

    # Seed the statistics from the first full window
    if fill == FILL_WARM:
        figures = spectral_figures(window, False, 0, band_offset)
        lmean = figures["lwin"]
        smean = max(SMEAN_FLOOR, figures["spread"])
        return (False, False, (lmean << 16) | smean)

    assert stats_word is not None, "statistics used before they were written"
    lmean = stats_word >> 16
    smean = stats_word & 0xFFFF

    # Test the full and the reduced window
    full = spectral_figures(window, False, lmean, band_offset)
    reduced = spectral_figures(window, True, lmean, band_offset)
    full_fails = window_fails(full, lmean, smean, width_scale, band_limit)
    reduced_fails = window_fails(reduced, lmean, smean, width_scale, band_limit)
    spiked = full_fails and not reduced_fails
    excise = bool(excise_enable) and spiked

    # Update the statistics from the spectrum that stays
    if excise:
        new_word = update_statistics(lmean, smean, reduced, 3)
    elif full_fails:
        new_word = update_statistics(lmean, smean, full, 6)
    else:
        new_word = update_statistics(lmean, smean, full, 3)
    return (spiked, excise, new_word)


def decide(window, stats_word, fill, excise_enable, width_scale, band_offset, band_limit):
    _, excise, new_word = judge(window, stats_word, fill, excise_enable, width_scale, band_offset, band_limit)
    return (excise, new_word)


def burg_sets():
    sets = {}
    for m in range(1, 5):
        sets[m] = [n for n in range(m, WINDOW_LENGTH) if not (n - m <= TEST_POSITION <= n)]
    return sets


BURG_SETS = burg_sets()


def burg_refill(window, unsaturated=False):
    assert len(window) == WINDOW_LENGTH
    forward = [tuple(sample) for sample in window]
    backward = [tuple(sample) for sample in window]
    predictor = [None]
    reflections = []

    for m in range(1, 5):
        # Sum the error products over the stage's set
        numerator_real = 0
        numerator_imaginary = 0
        denominator = 0
        for n in BURG_SETS[m]:
            fr, fi = forward[n]
            br, bi = backward[n - 1]
            numerator_real += fr * br + fi * bi
            numerator_imaginary += fi * br - fr * bi
            denominator += fr * fr + fi * fi + br * br + bi * bi

        # Divide for the reflection coefficient
        if denominator == 0:
            kr = 0
            ki = 0
        else:
            kr = -trunc_divide(32768 * numerator_real, denominator)
            ki = -trunc_divide(32768 * numerator_imaginary, denominator)
            kr = max(-16384, min(16384, kr))
            ki = max(-16384, min(16384, ki))
        reflections.append((kr, ki))

        # Update the errors
        new_forward = [None] * WINDOW_LENGTH
        new_backward = [None] * WINDOW_LENGTH
        for n in range(m, WINDOW_LENGTH):
            fr, fi = forward[n]
            br, bi = backward[n - 1]
            new_forward[n] = (fr + ((kr * br - ki * bi) >> 14), fi + ((kr * bi + ki * br) >> 14))
            new_backward[n] = (br + ((kr * fr + ki * fi) >> 14), bi + ((kr * fi - ki * fr) >> 14))
            # Stage 4 errors feed no later sum and are never formed in hardware
            if m < 4:
                for value in new_forward[n] + new_backward[n]:
                    assert fits_signed(value, 20), "error component exceeds 20 bits"
        forward = new_forward
        backward = new_backward

        # Update the predictor
        new_predictor = [None] * (m + 1)
        for i in range(1, m):
            ar, ai = predictor[i]
            cr, ci = predictor[m - i]
            new_predictor[i] = (ar + ((kr * cr + ki * ci) >> 14), ai + ((ki * cr - kr * ci) >> 14))
        new_predictor[m] = (kr, ki)
        for coefficient in new_predictor[1:]:
            assert fits_signed(coefficient[0], 20) and fits_signed(coefficient[1], 20)
        predictor = new_predictor

    # Predict forward and backward and average
    forward_real = 0
    forward_imaginary = 0
    backward_real = 0
    backward_imaginary = 0
    for i in range(1, 5):
        ar, ai = predictor[i]
        yr, yi = window[TEST_POSITION - i]
        forward_real += ar * yr - ai * yi
        forward_imaginary += ar * yi + ai * yr
        yr, yi = window[TEST_POSITION + i]
        backward_real += ar * yr + ai * yi
        backward_imaginary += ar * yi - ai * yr
    refill_real = (-(forward_real + backward_real)) >> 15
    refill_imaginary = (-(forward_imaginary + backward_imaginary)) >> 15

    result = {
        "refill": (sat16(refill_real), sat16(refill_imaginary)),
        "k": reflections,
        "a": predictor[1:],
    }
    if unsaturated:
        result["unsaturated"] = (refill_real, refill_imaginary)
    return result


def refilter(window, taps):
    outputs = []
    for f in range(8):
        real = 0
        imaginary = 0
        for n in range(WINDOW_LENGTH):
            tap = taps[f][n]
            assert tap is not None, "coefficient used before it was written"
            hi, hq = tap
            yi, yq = window[n]
            real += hi * yi - hq * yq
            imaginary += hi * yq + hq * yi
        outputs.append((sat16(real >> 15), sat16(imaginary >> 15)))
    return outputs


class Configuration:
    def __init__(self, registers):
        window = registers[ADDRESS_WINDOW]
        band = registers[ADDRESS_BAND_TEST]
        self.start = window & 0xFFFF
        self.length = ((window >> 16) & 0x1FF) + 1
        self.excise_enable = registers[ADDRESS_CONTROL] & 1
        self.width_scale = registers[ADDRESS_WIDTH_TEST] & 0xFF
        self.band_offset = band & 0xFFFF
        self.band_limit = (band >> 16) & 0x1F


class Sweep:
    def __init__(self, configuration, slot, fill):
        self.configuration = configuration
        self.slot = slot
        self.fill = fill
        self.range_sample = 0
        self.cells_written = 0

    def window_open(self):
        return self.cells_written < self.configuration.length


class SeaSpike:
    """Stream model of the block, driven by the stimulus script.

    The pulse and cell timing is only an estimate, used for the overrun margin
    and the case lengths. Results and counters do not depend on it.
    """

    RING_CYCLE = 6
    FRAME_CYCLES = 8 * RING_CYCLE
    INGRESS_LATENCY = 8
    OUTPUT_LATENCY = 102
    SETTLE_CYCLES = 300
    OVERRUN_MARGIN = 100

    def __init__(self, slot_cycles=160, release=RELEASE_1_0):
        assert release in RELEASES, "unknown release %s" % release
        self.release = release
        self.slot_cycles = slot_cycles
        self.history = [[None] * 16 for _ in range(512)]
        self.statistics = [None] * 512
        self.coefficients = [[None] * 16 for _ in range(8)]
        self.staging = dict(CONFIGURATION_RESET)
        self.active = dict(CONFIGURATION_RESET)
        self.coefficients_dropped = 0
        self.segments = [[]]
        self.time = 0
        self.east_stall = (0, 0)
        self.sweeps_since_power_up = 0
        self.excision_log = []
        self.spike_log = []
        self.clk_reset_held = False
        self.ring_reset_held = False
        self.reset_clk_domain()

    # Reset the clk domain
    def reset_clk_domain(self):
        self.fill = 0
        self.sweeps = 0
        self.short_sweeps = 0
        self.overruns = 0
        self.overruns_certain = 0
        self.excised = 0
        self.spiked = 0
        self.next_slot = 0
        self.sweep = None
        self.previous_window = None
        self.invalidate_memories()
        self.last_stage_a = None
        self.stage_c_read = {}
        self.busy_until = self.time
        self.sweep_changed = self.time
        self.event_changed = self.time
        self.overrun_uncertain = False
        self.last_write = self.time

    def invalidate_memories(self):
        for cell in range(512):
            self.history[cell] = [None] * 16
        self.statistics = [None] * 512

    def results(self):
        return [result for segment in self.segments for result in segment]

    # Count one event of an error counter, which wraps to 0 after all ones or, from release 2.1, stays there
    def count_event(self, value, all_ones):
        if self.release in SATURATING_RELEASES:
            return min(value + 1, all_ones)
        return (value + 1) & all_ones

    def overruns_exact(self):
        # Every timing-dependent overrun is known to be counted once the certain ones alone reach a held all ones
        if not self.overrun_uncertain:
            return True
        return self.release in SATURATING_RELEASES and self.overruns_certain == OVERRUNS_ALL_ONES

    # Schedule stage A of a written cell
    def schedule_cell(self, write_time, warm):
        ready = write_time + self.INGRESS_LATENCY
        length = self.slot_cycles
        last = self.last_stage_a
        if last is None or ready > last + 3 * length:
            start = ready
        else:
            slots = max(1, -(-(ready - last) // length))
            start = last + slots * length
        # Hold the slots while a stalled east port leaves no room in the output FIFO
        stall_begin, stall_end = self.east_stall
        stage_c_start = start + 2 * length
        if stall_begin + 2 * length <= stage_c_start < stall_end:
            start = stall_end + 8 - 2 * length
        self.last_stage_a = start
        if warm:
            self.busy_until = max(self.busy_until, start + 2 * length + self.OUTPUT_LATENCY)
        return start

    def write_cell(self, cell, sample, arrival, zero_fill=False):
        sweep = self.sweep
        write_time = max(arrival, self.last_write + 1)

        # Hold a write that would overtake the previous sweep
        previous_read = self.stage_c_read.get(cell)
        if previous_read is not None:
            slack = write_time - previous_read
            if abs(slack) < self.OVERRUN_MARGIN or (zero_fill and slack <= 0):
                self.overrun_uncertain = True
            if slack <= 0:
                if not zero_fill:
                    self.overruns = self.count_event(self.overruns, OVERRUNS_ALL_ONES)
                    if slack <= -self.OVERRUN_MARGIN:
                        self.overruns_certain = self.count_event(self.overruns_certain, OVERRUNS_ALL_ONES)
                write_time = previous_read + 1
                self.time = max(self.time, write_time)
                self.event_changed = self.time
        self.last_write = write_time

        self.history[cell][sweep.slot] = sample
        start = self.schedule_cell(write_time, sweep.fill >= FILL_WARM)
        self.stage_c_read[cell] = start + 2 * self.slot_cycles + 2
        sweep.cells_written += 1
        if sweep.fill >= FILL_WARM:
            self.process_cell(cell)

    def process_cell(self, cell):
        sweep = self.sweep
        configuration = sweep.configuration
        positions = [(sweep.slot + 1 + n) % 16 for n in range(WINDOW_LENGTH)]
        window = [self.history[cell][slot] for slot in positions]
        assert None not in window, "history used before it was written"

        # Decide and update the statistics
        stats_word = self.statistics[cell]
        spiked, excise, new_word = judge(window, stats_word, sweep.fill,
                                         configuration.excise_enable, configuration.width_scale,
                                         configuration.band_offset, configuration.band_limit)
        self.statistics[cell] = new_word
        if spiked:
            self.spiked = (self.spiked + 1) & 0xFFFFFFFF
            self.spike_log.append((self.sweeps_since_power_up, cell))

        # Hand the replacements of stage A to the refill
        lmean = stats_word >> 16 if sweep.fill == FILL_SEEDED else None
        replaced = replacements(window, lmean)

        # Write the refill back
        if excise:
            refill = burg_refill(fit_window(window, replaced))["refill"]
            self.history[cell][positions[TEST_POSITION]] = refill
            window[TEST_POSITION] = refill
            self.excised = (self.excised + 1) & 0xFFFFFFFF
            self.excision_log.append((self.sweeps_since_power_up, cell))

        # Filter and send east
        for f, output in enumerate(refilter(window, self.coefficients)):
            self.segments[-1].append((f, cell, pack_sample(output)))

    def start_sweep(self):
        # Close an open window with zeros
        if self.sweep is not None and self.sweep.window_open():
            self.short_sweeps = self.count_event(self.short_sweeps, SHORT_SWEEPS_ALL_ONES)
            while self.sweep.window_open():
                self.write_cell(self.sweep.cells_written, (0, 0), self.time, zero_fill=True)
                self.time += 1

        # Take the configuration and count the fill
        configuration = Configuration(self.active)
        window = (configuration.start, configuration.length)
        if window != self.previous_window:
            self.fill = 0
            self.invalidate_memories()
        self.previous_window = window
        self.fill = min(self.fill + 1, FILL_SEEDED)
        self.sweeps = (self.sweeps + 1) & 0xFFFF
        self.sweeps_since_power_up += 1
        self.sweep = Sweep(configuration, self.next_slot, self.fill)
        self.next_slot = (self.next_slot + 1) % 16
        self.sweep_changed = self.time
        self.event_changed = self.time

    # Present one west sample
    def sample(self, sample, in_sweep, idle=0):
        assert not self.clk_reset_held, "west sample while rst_n is held"
        self.time += idle
        if in_sweep:
            self.start_sweep()
        elif self.sweep is None:
            self.time += 1
            return
        else:
            self.sweep.range_sample += 1
        sweep = self.sweep
        offset = sweep.range_sample - sweep.configuration.start
        if 0 <= offset < sweep.configuration.length:
            assert offset == sweep.cells_written
            self.write_cell(offset, sample, self.time)
        self.time += 1

    # Offer sweeps whose samples follow each other with no idle cycle, all with the same value
    def sweeps_back_to_back(self, count, samples, value):
        assert count > 0 and samples > 0
        for _ in range(count):
            for r in range(samples):
                self.sample(value, r == 0)

    def ring_write(self, address, value, good_trailer=True):
        assert not self.ring_reset_held, "ring frame while ring_rst_n is held"
        self.time += self.FRAME_CYCLES
        address &= 0xFF
        value &= 0xFFFFFFFF
        if not good_trailer:
            return
        if address in CONFIGURATION_MASK:
            self.staging[address] = value & CONFIGURATION_MASK[address]
        elif address == ADDRESS_APPLY:
            self.active = dict(self.staging)
        elif address >= ADDRESS_COEFFICIENT and self.clk_reset_held:
            self.coefficients_dropped = self.count_event(self.coefficients_dropped, DROPPED_ALL_ONES)
        elif address >= ADDRESS_COEFFICIENT:
            # Load a tap while no cell is being filtered, unless it keeps its value
            tap = address - ADDRESS_COEFFICIENT
            changed = self.coefficients[tap // 16][tap % 16] != unpack_sample(value)
            assert self.time >= self.busy_until or not changed, "coefficient write during filtering"
            self.coefficients[tap // 16][tap % 16] = unpack_sample(value)

    def ring_read(self, address):
        """Return (value, exact); exact is False where the value depends on timing."""
        value, upper_exact, lower_exact = self.ring_read_halves(address)
        return (value, upper_exact and lower_exact)

    def ring_read_halves(self, address):
        """Return (value, upper_exact, lower_exact) for bits 31:16 and 15:0."""
        assert not self.ring_reset_held, "ring frame while ring_rst_n is held"
        self.time += self.FRAME_CYCLES
        address &= 0xFF
        sweep_settled = self.time >= self.sweep_changed + self.SETTLE_CYCLES
        event_settled = self.time >= self.event_changed + self.SETTLE_CYCLES
        processing_settled = self.time >= self.busy_until + self.SETTLE_CYCLES
        if address == ADDRESS_ID:
            return (BLOCK_IDS[self.release], True, True)
        if address in CONFIGURATION_MASK:
            return (self.staging[address], True, True)
        if address == ADDRESS_SWEEP_STATUS:
            return (((self.sweeps & 0xFFFF) << 16) | self.fill, sweep_settled, sweep_settled)
        if address == ADDRESS_EVENT_STATUS:
            value = ((self.short_sweeps & 0xFFFF) << 16) | (self.overruns & 0xFFFF)
            return (value, event_settled, event_settled and self.overruns_exact())
        if address == ADDRESS_SPIKED:
            count = self.excised if self.release == RELEASE_1_0 else self.spiked
            return (count, processing_settled, processing_settled)
        if address == ADDRESS_COEFFICIENT_STATUS:
            return (self.coefficients_dropped & 0xFF, True, True)
        return (0, True, True)

    def ring_pass(self):
        assert not self.ring_reset_held, "ring frame while ring_rst_n is held"
        self.time += self.FRAME_CYCLES

    def wait(self, cycles):
        self.time += cycles

    def drain(self):
        self.time = max(self.time, self.busy_until) + 400

    def hold_clk_reset(self):
        self.clk_reset_held = True
        self.segments.append([])
        self.reset_clk_domain()

    def release_clk_reset(self):
        self.clk_reset_held = False
        self.time += 10 * self.RING_CYCLE

    def reset_clk(self, cycles):
        self.hold_clk_reset()
        self.time += cycles
        self.release_clk_reset()

    def reset_clk_write(self, address, value, cycles):
        self.hold_clk_reset()
        self.ring_write(address, value)
        self.time += cycles
        self.release_clk_reset()

    def reset_ring(self, cycles, mid_frame=False):
        assert not self.ring_reset_held, "ring reset while ring_rst_n is held"
        self.time += (cycles + 8 + (3 if mid_frame else 0)) * self.RING_CYCLE
        self.staging = dict(CONFIGURATION_RESET)
        self.active = dict(CONFIGURATION_RESET)
        self.coefficients_dropped = 0

    # Hold the ring domain in reset while the clk domain goes on
    # self.active stands for the clk domain's copy, which keeps the applied set until the release.
    def hold_ring(self):
        assert not self.ring_reset_held, "ring_rst_n is already held"
        self.ring_reset_held = True
        self.time += (HOLD_PHASES + 1) * self.RING_CYCLE
        self.staging = dict(CONFIGURATION_RESET)
        self.coefficients_dropped = 0

    def release_ring(self):
        assert self.ring_reset_held, "release without a hold of ring_rst_n"
        self.ring_reset_held = False
        self.time += 9 * self.RING_CYCLE

        # Send the reset values to the clk domain, which takes them at its next sweep start
        self.active = dict(CONFIGURATION_RESET)

    def access_after_reset(self, ring):
        self.time += 2 * self.RING_CYCLE if ring else 2

    def east(self, mode, cycles=0):
        if mode == 2:
            self.east_stall = (self.time, self.time + cycles)

    def status(self):
        return {
            "SWEEPS": self.sweeps,
            "FILL": self.fill,
            "SHORT_SWEEPS": self.short_sweeps,
            "OVERRUNS": self.overruns,
            "EXCISED": self.excised,
            "SPIKED": self.spiked,
            "COEFFICIENTS_DROPPED": self.coefficients_dropped,
        }

    # Run one stimulus word
    def apply(self, word):
        opcode = (word >> 56) & 0xFF
        argument = (word >> 32) & 0xFFFFFF
        data = word & 0xFFFFFFFF
        if opcode == OPCODE_SAMPLE:
            self.sample(unpack_sample(data), argument & 1, argument >> 8)
        elif opcode == OPCODE_RING_WRITE:
            self.ring_write(argument & 0xFF, data, good_trailer=not (argument >> 8 & 1))
        elif opcode in (OPCODE_RING_READ, OPCODE_RING_READ_ANY, OPCODE_RING_READ_MASKED):
            value, _ = self.ring_read(argument & 0xFF)
            mask = 0xFFFFFFFF
            if opcode == OPCODE_RING_READ_MASKED:
                mask = (0xFFFF0000 if argument >> 8 & 1 else 0) | (0x0000FFFF if argument >> 9 & 1 else 0)
            if opcode != OPCODE_RING_READ_ANY:
                assert value & mask == data & mask, "read of 0x%02X gives 0x%08X, script expects 0x%08X" % (
                    argument & 0xFF, value & mask, data & mask)
        elif opcode == OPCODE_RING_PASS:
            self.ring_pass()
        elif opcode == OPCODE_WAIT:
            self.wait(argument)
        elif opcode in (OPCODE_DRAIN, OPCODE_END):
            self.drain()
        elif opcode == OPCODE_RESET_CLK:
            self.reset_clk(argument & 0xFFFF)
        elif opcode == OPCODE_RESET_CLK_WRITE:
            self.reset_clk_write(argument & 0xFF, data, argument >> 8)
        elif opcode == OPCODE_RESET_RING:
            self.reset_ring(argument & 0xFFFF, bool(argument >> 16 & 1))
        elif opcode == OPCODE_HOLD_RING:
            assert argument & 0xFF < HOLD_PHASES, "hold phase %d" % (argument & 0xFF)
            self.hold_ring()
        elif opcode == OPCODE_RELEASE_RING:
            self.release_ring()
        elif opcode == OPCODE_SWEEPS:
            self.sweeps_back_to_back(argument >> 8, (argument & 0xFF) + 1, unpack_sample(data))
        elif opcode == OPCODE_HOLD_CLK:
            assert not self.clk_reset_held, "rst_n is already held"
            self.hold_clk_reset()
        elif opcode == OPCODE_RELEASE_CLK:
            assert self.clk_reset_held, "release without a hold of rst_n"
            self.release_clk_reset()
        elif opcode == OPCODE_EAST:
            self.east(argument & 3, data)
        elif opcode == OPCODE_ACCESS_AFTER_RESET:
            self.access_after_reset(argument & 1)
        elif opcode not in (OPCODE_MARK, OPCODE_FIGURES, OPCODE_WATCHDOG):
            raise ValueError("unknown opcode 0x%02X" % opcode)
