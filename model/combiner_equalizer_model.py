# ==========================================================================
# combiner_equalizer_model.py
# Bit-exact sample-domain model of the block
# ==========================================================================

import math
from dataclasses import dataclass

# --------------------------------------------------------------------------
# Constants
# --------------------------------------------------------------------------

MAX_DELAY        = 511
WINDOW_SAMPLES   = 2048
SETTLE_SAMPLES   = 64
WINDOW_PERIOD    = WINDOW_SAMPLES + SETTLE_SAMPLES
BLOCK_SAMPLES    = 8
ADAPTATION_DELAY = 5
TAP_UNITY        = 1 << 22
AMPLITUDE_UNITY  = 1024
AMPLITUDE_MAX    = 4095
PHASE_STEPS      = 1024
FARROW_SCALE     = 10923

PHASE_UP       = 0
PHASE_DOWN     = 1
AMPLITUDE_UP   = 2
AMPLITUDE_DOWN = 3

ZERO = (0, 0)


# --------------------------------------------------------------------------
# Arithmetic
# --------------------------------------------------------------------------

def rnd(value, shift):
    assert shift >= 1
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    low  = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def satu(value, width):
    return min(max(value, 0), (1 << width) - 1)


def check_signed(value, width, name):
    low  = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    assert low <= value <= high, f"{name} = {value} exceeds {width} bits"
    return value


def check_unsigned(value, width, name):
    assert 0 <= value < (1 << width), f"{name} = {value} exceeds {width} bits unsigned"
    return value


def complex_product(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


# --------------------------------------------------------------------------
# Settings in force
# --------------------------------------------------------------------------

@dataclass(frozen=True)
class Settings:
    delay_main: int = 0
    delay_div:  int = 0
    frac:       int = 0
    main_gain:  int = 1024
    steer_en:   int = 0
    phase_step: int = 4
    amp_step:   int = 16
    lms_shift:  int = 6
    qam_order:  int = 0

    def __post_init__(self):
        assert 0 <= self.delay_main <= MAX_DELAY
        assert 0 <= self.delay_div <= MAX_DELAY
        assert 0 <= self.frac < 256
        assert 0 <= self.main_gain < 4096
        assert self.steer_en in (0, 1)
        assert 0 <= self.phase_step < 256
        assert 0 <= self.amp_step < 256
        assert 0 <= self.lms_shift < 16
        assert 0 <= self.qam_order < 4


# --------------------------------------------------------------------------
# Alignment
# --------------------------------------------------------------------------

def bulk_delay(history, n, delay):
    index = n - delay
    if index < 0:
        return ZERO
    return history[index]


def farrow_part(p_minus1, p0, p1, p2, frac):
    a3 = check_signed(-p_minus1 + 3 * p0 - 3 * p1 + p2, 16, "a3")
    a2 = check_signed(3 * p_minus1 - 6 * p0 + 3 * p1, 16, "a2")
    a1 = check_signed(-2 * p_minus1 - 3 * p0 + 6 * p1 - p2, 16, "a1")
    a0 = check_signed(6 * p0, 15, "a0")

    h1 = check_signed(a2 + rnd(a3 * frac, 8), 17, "h1")
    h2 = check_signed(a1 + rnd(h1 * frac, 8), 18, "h2")
    h3 = check_signed(a0 + rnd(h2 * frac, 8), 19, "h3")

    return sat(rnd(h3 * FARROW_SCALE, 16), 12)


def fractional_delay(points, frac):
    # points holds vd[n], vd[n-1], vd[n-2], vd[n-3]
    return tuple(farrow_part(points[0][part], points[1][part], points[2][part], points[3][part], frac)
                 for part in (0, 1))


# --------------------------------------------------------------------------
# Combiner
# --------------------------------------------------------------------------

def cosine_table():
    table = []
    for k in range(257):
        exact = 16384 * math.cos(math.pi * k / 512)

        # a value this close to a tie could round either way in floating point
        assert abs(exact - math.floor(exact) - 0.5) > 1e-6

        table.append(math.floor(exact + 0.5))
    return table


COS = cosine_table()


def cosv(phase):
    assert 0 <= phase < PHASE_STEPS
    if phase <= 256:
        return COS[phase]
    if phase < 512:
        return -COS[512 - phase]
    if phase <= 768:
        return -COS[phase - 512]
    return COS[1024 - phase]


def sinv(phase):
    return cosv((phase - 256) % PHASE_STEPS)


def polar_weight(amplitude, phase):
    weight_i = check_signed(rnd(amplitude * cosv(phase), 14), 13, "w_i")
    weight_q = check_signed(rnd(amplitude * sinv(phase), 14), 13, "w_q")
    return (weight_i, weight_q)


def combine(main, diversity, gain, weight):
    weighted = complex_product(weight, diversity)
    sum_i = gain * main[0] + weighted[0]
    sum_q = gain * main[1] + weighted[1]
    return (sat(rnd(sum_i, 10), 12), sat(rnd(sum_q, 10), 12))


# --------------------------------------------------------------------------
# Band powers
# --------------------------------------------------------------------------

def rotate_minus_j(value):
    return (value[1], -value[0])


def rotate_plus_j(value):
    return (-value[1], value[0])


def four_point(x0, x2, x4, x6, rotate):
    # x0 + r x2 - x4 - r x6 with r = -j for the positive bin, +j for the negative
    turned_2 = rotate(x2)
    turned_6 = rotate(x6)
    return tuple(x0[part] + turned_2[part] - x4[part] - turned_6[part] for part in (0, 1))


def block_bins(x):
    x0_i = check_signed(sum(sample[0] for sample in x), 15, "X0_i")
    x0_q = check_signed(sum(sample[1] for sample in x), 15, "X0_q")

    even_pos = four_point(x[0], x[2], x[4], x[6], rotate_minus_j)
    odd_pos  = four_point(x[1], x[3], x[5], x[7], rotate_minus_j)
    even_neg = four_point(x[0], x[2], x[4], x[6], rotate_plus_j)
    odd_neg  = four_point(x[1], x[3], x[5], x[7], rotate_plus_j)
    for value in (even_pos, odd_pos, even_neg, odd_neg):
        check_signed(value[0], 14, "Ep/Op/Em/Om")
        check_signed(value[1], 14, "Ep/Op/Em/Om")

    pos_i = even_pos[0] + rnd((odd_pos[0] + odd_pos[1]) * 181, 8)
    pos_q = even_pos[1] + rnd((odd_pos[1] - odd_pos[0]) * 181, 8)
    neg_i = even_neg[0] + rnd((odd_neg[0] - odd_neg[1]) * 181, 8)
    neg_q = even_neg[1] + rnd((odd_neg[0] + odd_neg[1]) * 181, 8)
    for value in (pos_i, pos_q, neg_i, neg_q):
        check_signed(value, 16, "Xp/Xm")

    return ((x0_i, x0_q), (pos_i, pos_q), (neg_i, neg_q))


def bin_power(value):
    y_i = rnd(value[0], 2)
    y_q = rnd(value[1], 2)
    return check_unsigned(y_i * y_i + y_q * y_q, 28, "B")


def window_power(total):
    check_unsigned(total, 36, "power sum")
    return satu(rnd(total, 4), 32)


# --------------------------------------------------------------------------
# Dispersion and steering
# --------------------------------------------------------------------------

def dispersion(power_0, power_pos, power_neg):
    slope = power_pos - power_neg
    curvature = power_pos + power_neg - 2 * power_0
    value = check_unsigned(abs(slope) + abs(curvature), 35, "D")
    total = check_unsigned(power_0 + power_pos + power_neg, 34, "S")
    return value, total


class SteeringController:

    def __init__(self):
        self.amplitude = AMPLITUDE_UNITY
        self.phase = 0
        self.saved_amplitude = AMPLITUDE_UNITY
        self.saved_phase = 0
        self.dispersion_ref = 0
        self.total_ref = 0
        self.have_ref = False
        self.move_index = PHASE_UP

    def move(self, settings):
        self.saved_amplitude = self.amplitude
        self.saved_phase = self.phase
        if self.move_index == PHASE_UP:
            self.phase = (self.phase + settings.phase_step) % PHASE_STEPS
        elif self.move_index == PHASE_DOWN:
            self.phase = (self.phase - settings.phase_step) % PHASE_STEPS
        elif self.move_index == AMPLITUDE_UP:
            self.amplitude = min(self.amplitude + settings.amp_step, AMPLITUDE_MAX)
        else:
            self.amplitude = max(self.amplitude - settings.amp_step, 0)

    def window_end(self, value, total, settings):
        if not settings.steer_en:
            self.have_ref = False
            return "off"

        if not self.have_ref:
            self.dispersion_ref = value
            self.total_ref = total
            self.have_ref = True
            self.move(settings)
            return "reference"

        if value * self.total_ref < self.dispersion_ref * total:
            self.dispersion_ref = value
            self.total_ref = total
            self.move(settings)
            return "keep"

        # the restored weight is measured again by the next window
        self.amplitude = self.saved_amplitude
        self.phase = self.saved_phase
        self.move_index = (self.move_index + 1) % 4
        self.have_ref = False
        return "revert"


@dataclass
class WindowResult:
    index:            int
    last_sample:      int
    power_0:          int
    power_pos:        int
    power_neg:        int
    dispersion:       int
    total:            int
    decision:         str
    amplitude_before: int
    phase_before:     int
    amplitude:        int
    phase:            int
    weight_i:         int
    weight_q:         int

    @property
    def windows(self):
        return self.index + 1


# --------------------------------------------------------------------------
# Equalizer
# --------------------------------------------------------------------------

def initial_taps(eq_taps):
    taps = [ZERO] * eq_taps
    taps[eq_taps // 2 - 1] = (TAP_UNITY, 0)
    return taps


def used_tap(tap):
    return (sat(rnd(tap[0], 8), 16), sat(rnd(tap[1], 8), 16))


def filter_output(taps, inputs):
    full_i = 0
    full_q = 0
    for tap, sample in zip(taps, inputs):
        product = complex_product(used_tap(tap), sample)
        full_i += product[0]
        full_q += product[1]
    return (sat(rnd(full_i, 14), 12), sat(rnd(full_q, 14), 12))


def decide_part(value, qam_order):
    bits = qam_order + 2
    spacing = 1 << (10 - bits)
    level = value >> (11 - bits)
    level = min(max(level, -(1 << (bits - 1))), (1 << (bits - 1)) - 1)
    return (2 * level + 1) * spacing


def slice_part(value, qam_order):
    return check_signed(decide_part(value, qam_order) - value, 13, "e")


def slice_symbol(symbol, qam_order):
    return (decide_part(symbol[0], qam_order), decide_part(symbol[1], qam_order))


def slicer_error(symbol, qam_order):
    return (slice_part(symbol[0], qam_order), slice_part(symbol[1], qam_order))


def tap_update(error, inputs, lms_shift):
    if lms_shift == 0:
        return [ZERO] * len(inputs)
    shift = 8 + lms_shift
    updates = []
    for sample in inputs:
        real = error[0] * sample[0] + error[1] * sample[1]
        imaginary = error[1] * sample[0] - error[0] * sample[1]
        updates.append((rnd(real, shift), rnd(imaginary, shift)))
    return updates


def add_update(taps, updates):
    return [(sat(tap[0] + update[0], 24), sat(tap[1] + update[1], 24))
            for tap, update in zip(taps, updates)]


# --------------------------------------------------------------------------
# Block
# --------------------------------------------------------------------------

class CombinerEqualizerModel:

    def __init__(self, eq_taps=6):
        assert eq_taps % 2 == 0 and 4 <= eq_taps <= 10
        self.eq_taps = eq_taps
        self.reset()

    def reset(self):
        # state after a core reset
        self.main_samples = []
        self.diversity_samples = []
        self.settings = []
        self.diversity_delayed = [ZERO, ZERO, ZERO]
        self.main_delayed_previous = ZERO
        self.combined = []

        self.controller = SteeringController()
        self.weight = polar_weight(AMPLITUDE_UNITY, 0)
        self.block = []
        self.power_sums = [0, 0, 0]
        self.windows = []

        self.symbols = []
        self.errors = []
        self.taps_history = []
        self.updates = []
        self.reinit_symbols = [0]
        self.reinit_pending = False

    @property
    def sample_count(self):
        return len(self.main_samples)

    def push(self, main, diversity, settings, reinit=False):
        """Accept one sample pair; return the symbol it completes, or None."""
        n = self.sample_count
        self.main_samples.append(main)
        self.diversity_samples.append(diversity)
        self.settings.append(settings)
        if reinit:
            self.reinit_pending = True

        aligned_main, aligned_diversity = self.align(n, settings)
        position = n % WINDOW_PERIOD
        if position == 0 and n > 0:
            self.weight = polar_weight(self.controller.amplitude, self.controller.phase)
        combined = combine(aligned_main, aligned_diversity, settings.main_gain, self.weight)
        self.combined.append(combined)

        if position < WINDOW_SAMPLES:
            self.detect(combined, n, position, settings)

        if n % 2 == 0 and self.reinit_pending:
            self.reinit_symbols.append(n // 2)
            self.reinit_pending = False
        if n % 2 == 1:
            return self.equalize((n - 1) // 2)
        return None

    # alignment
    def align(self, n, settings):
        main_delayed = bulk_delay(self.main_samples, n, settings.delay_main)
        diversity_delayed = bulk_delay(self.diversity_samples, n, settings.delay_div)

        points = [diversity_delayed] + self.diversity_delayed
        aligned_diversity = fractional_delay(points, settings.frac)
        self.diversity_delayed = points[:3]

        aligned_main = self.main_delayed_previous
        self.main_delayed_previous = main_delayed
        return aligned_main, aligned_diversity

    # band powers and steering
    def detect(self, combined, n, position, settings):
        self.block.append(combined)
        if len(self.block) == BLOCK_SAMPLES:
            for index, value in enumerate(block_bins(self.block)):
                self.power_sums[index] += bin_power(value)
            self.block = []

        if position == WINDOW_SAMPLES - 1:
            self.window_end(n, settings)

    def window_end(self, n, settings):
        power_0, power_pos, power_neg = (window_power(total) for total in self.power_sums)
        self.power_sums = [0, 0, 0]
        value, total = dispersion(power_0, power_pos, power_neg)

        amplitude_before = self.controller.amplitude
        phase_before = self.controller.phase
        decision = self.controller.window_end(value, total, settings)
        weight = polar_weight(self.controller.amplitude, self.controller.phase)

        self.windows.append(WindowResult(
            index=len(self.windows), last_sample=n,
            power_0=power_0, power_pos=power_pos, power_neg=power_neg,
            dispersion=value, total=total, decision=decision,
            amplitude_before=amplitude_before, phase_before=phase_before,
            amplitude=self.controller.amplitude, phase=self.controller.phase,
            weight_i=weight[0], weight_q=weight[1]))

    # equalizer
    def equalizer_inputs(self, k):
        inputs = []
        for t in range(self.eq_taps):
            index = 2 * k + 1 - t
            inputs.append(self.combined[index] if index >= 0 else ZERO)
        return inputs

    def next_taps(self, k, previous):
        reinit = self.reinit_symbols[-1]
        if k == reinit:
            return initial_taps(self.eq_taps)
        source = k - ADAPTATION_DELAY
        if source >= reinit and source < len(self.updates):
            return add_update(previous, self.updates[source])
        return list(previous)

    def equalize(self, k):
        settings = self.settings[2 * k]
        previous = self.taps_history[-1] if self.taps_history else None
        taps = self.next_taps(k, previous)
        self.taps_history.append(taps)

        inputs = self.equalizer_inputs(k)
        symbol = filter_output(taps, inputs)
        error = slicer_error(symbol, settings.qam_order)
        self.updates.append(tap_update(error, inputs, settings.lms_shift))

        self.symbols.append(symbol)
        self.errors.append(error)
        return symbol

    # tap readback
    def taps(self, k):
        """H_k; symbols not yet made take the updates already known."""
        assert k >= 0
        if k < len(self.taps_history):
            return self.taps_history[k]
        taps = self.taps_history[-1] if self.taps_history else initial_taps(self.eq_taps)
        for j in range(len(self.taps_history), k + 1):
            source = j - ADAPTATION_DELAY
            if self.reinit_symbols[-1] <= source < len(self.updates):
                taps = add_update(taps, self.updates[source])
        return taps

    def used_taps(self, k):
        return [used_tap(tap) for tap in self.taps(k)]
