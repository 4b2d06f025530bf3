from fractions import Fraction
import math

N_TAPS = 4
TAP_FILE_WORDS = 32
SINE_WORDS = 256
WALK_CYCLES = 64
ADJUST_DELAY = 3

# register structure
SAMPLE_STAGES = (
    "input",
    "partial products",
    "complex products",
    "adder tree",
    "equalizer output",
    "derotator products",
    "symbol",
    "output",
)
DETECTOR_STAGES = ("squares", "fourth power", "products", "phase error")
LOOP_STAGES = ("limiter", "loop filter", "phase accumulator", "sine read", "operand")
GRADIENT_STAGES = ("rotation products", "rotated error", "tap read", "tap sum", "tap write")

LATENCY = len(SAMPLE_STAGES)
SYMBOL_STAGE = SAMPLE_STAGES.index("symbol")
DEROTATOR_STAGE = SAMPLE_STAGES.index("derotator products")
PHASE_LOOP_DELAY = SYMBOL_STAGE - DEROTATOR_STAGE + 1 + len(DETECTOR_STAGES) + len(LOOP_STAGES)
LMS_LANDING = SYMBOL_STAGE + 1 + len(GRADIENT_STAGES)
TAP_READ = GRADIENT_STAGES.index("tap read")

# channel register offsets
CTRL = 0x000
STATUS = 0x004
MU = 0x008
LOOP = 0x00C
LF_STATE = 0x010
LF_ADJUST = 0x014
PHASE = 0x018
TAP_BASE = 0x100
TAP_END = 0x140
SINE_BASE = 0x400
SINE_END = 0x800

CTRL_ENABLE = 0x1
CTRL_ADAPT = 0x2
CTRL_LOOP = 0x4
CTRL_RESET = 0x950
MU_RESET = 12
LOOP_RESET = 0x0804

MASK32 = 0xFFFFFFFF


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def effective_order(order):
    return order if 1 <= order <= 5 else 5


def sine_table():
    table = []
    for address in range(SINE_WORDS):
        angle = 2 * math.pi * address / 1024
        cosine = math.floor(16384 * math.cos(angle) + 0.5)
        sine = math.floor(16384 * math.sin(angle) + 0.5)
        table.append(((cosine & 0xFFFF) << 16) | (sine & 0xFFFF))
    return table


def quadrant_map(word, quadrant):
    cosine = wrap(word >> 16, 16)
    sine = wrap(word, 16)
    if quadrant == 0:
        return cosine, sine
    if quadrant == 1:
        return -sine, cosine
    if quadrant == 2:
        return -cosine, -sine
    return sine, -cosine


def decide(z, order):
    b = effective_order(order)
    half = 1 << (b - 1)
    index = max(-half, min(half - 1, z >> (11 - b)))
    return index, (2 * index + 1) << (10 - b)


# point classes and rings of the fourth-power detector, after Adaptive phase error reduction
# in QAM carrier recovery, section Proposed CR architecture
INNER = 0
CORNER = 1
FAMILY1 = 2
FAMILY2 = 3
NEIGHBOUR = 4


def point_class(index_i, index_q, order):
    b = effective_order(order)
    top = (1 << (b - 1)) - 1
    bottom = -(1 << (b - 1))
    outer_i = index_i in (top, bottom)
    outer_q = index_q in (top, bottom)
    if outer_i and outer_q:
        return CORNER
    if b == 1:
        return INNER
    next_i = index_i in (top - 1, bottom + 1)
    next_q = index_q in (top - 1, bottom + 1)
    same_sign = (index_i >= 0) == (index_q >= 0)
    if outer_i and next_q:
        return FAMILY1 if same_sign else FAMILY2
    if outer_q and next_i:
        return FAMILY2 if same_sign else FAMILY1
    return INNER


def outer_levels(order):
    b = effective_order(order)
    spacing = 1 << (10 - b)
    return tuple(((1 << b) - k) * spacing for k in (1, 3, 5))


# the ring below the neighbours is A^2 + C^2, but at 16-QAM C is -B and that ring is 2 B^2
def detector_thresholds(order):
    b = effective_order(order)
    if b == 1:
        return 0, 0
    outer, inner, below = outer_levels(b)
    corner = 2 * outer * outer
    neighbour = outer * outer + inner * inner
    lower = outer * outer + below * below if b >= 3 else 2 * inner * inner
    return (corner + neighbour) // 2, (neighbour + lower) // 2


# mean |d|^2 of the square constellation, 2 (4^b - 1) / 3 spacings squared
def mean_power(order):
    b = effective_order(order)
    spacing = 1 << (10 - b)
    return 2 * ((1 << 2 * b) - 1) * spacing * spacing // 3


# the thresholds as ratios to the mean power at scale 2^-6
def detector_ratios(order):
    return tuple(math.floor(Fraction(64 * threshold, mean_power(order)) + Fraction(1, 2))
                 for threshold in detector_thresholds(order))


# the power estimate holds |z|^2 >> 9 at scale 2^-12 and starts at 1024-QAM's mean power
POWER_SHIFT = 12
POWER_START = mean_power(5) >> 9


def power_update(power_sum, magnitude):
    return power_sum + (magnitude >> 9) - (power_sum >> POWER_SHIFT)


def ring_limits(order, power=POWER_START):
    return tuple(((power >> 2) * ratio) >> 4 for ratio in DETECTOR_RATIOS[effective_order(order)])


def ring(magnitude, order, power=POWER_START):
    if effective_order(order) == 1:
        return CORNER
    upper, lower = ring_limits(order, power)
    if magnitude >> 9 >= upper:
        return CORNER
    if magnitude >> 9 >= lower:
        return NEIGHBOUR
    return INNER


def _power4(real, imag):
    for _ in range(2):
        real, imag = real * real - imag * imag, 2 * real * imag
    return real, imag


def _quantize16(value):
    return math.floor(value * 65536 + Fraction(1, 2))


# conj(d^4) / (4 |d|^8) of each outer point class
def detector_constants(order):
    b = effective_order(order)
    outer, inner, _ = (Fraction(level, 1024) for level in outer_levels(b))
    points = {CORNER: (outer, outer)}
    if b > 1:
        points[FAMILY1] = (outer, inner)
    constants = {}
    for kind, (real, imag) in points.items():
        fourth_real, fourth_imag = _power4(real, imag)
        magnitude8 = (real * real + imag * imag) ** 4
        constants[kind] = (
            _quantize16(fourth_real / (4 * magnitude8)),
            _quantize16(-fourth_imag / (4 * magnitude8)),
        )
    if FAMILY1 in constants:
        real, imag = constants[FAMILY1]
        constants[FAMILY2] = (real, -imag)
    return constants


# corners are 4 of 4^b points, so in acquisition their error is scaled by 4^b / 16 from
# 64-QAM up, which gives them a quarter of the mean slope, and by 3 at 16-QAM, where they
# give three quarters as in engaged mode
def corner_shift(order):
    return max(0, 2 * effective_order(order) - 4)


def corner_factor(order):
    return 3 if effective_order(order) == 2 else 1


DETECTOR_RATIOS = {b: detector_ratios(b) for b in range(1, 6)}
DETECTOR_TABLE = {b: detector_constants(b) for b in range(1, 6)}


def detector_select(kind, magnitude, order, engaged, power=POWER_START):
    b = effective_order(order)
    table = DETECTOR_TABLE[b]
    if engaged:
        return table[kind] + (0,) if kind != INNER else (0, 0, 0)
    outer = ring(magnitude, b, power)
    if outer == CORNER:
        return corner_factor(b) * table[CORNER][0], 0, corner_shift(b)
    if outer == NEIGHBOUR:
        return table[FAMILY1][0], 0, 0
    return 0, 0, 0


def square_terms(zi, zq):
    return rnd(zi * zi - zq * zq, 6), rnd(2 * zi * zq, 6)


def fourth_terms(si, sq):
    return rnd(si * si - sq * sq, 12), rnd(2 * si * sq, 12)


def detector_output(product, shift):
    return sat(rnd(product, 20) << shift, 16)


def phase_error(zi, zq, order, engaged=False, power=POWER_START):
    kind = point_class(decide(zi, order)[0], decide(zq, order)[0], order)
    dr, di, shift = detector_select(kind, zi * zi + zq * zq, order, engaged, power)
    ti, tq = fourth_terms(*square_terms(zi, zq))
    return detector_output(ti * di + tq * dr, shift)


def loop_filter_step(state, limited, pole):
    return wrap(state + (((limited << 16) - state) >> max(1, pole)), 32)


class AccessError(Exception):
    pass


class Channel:
    def __init__(self, taps=N_TAPS):
        self.taps = taps
        self.sine = [0] * SINE_WORDS
        self.reset()

    def reset(self):
        self.ctrl = CTRL_RESET
        self.mu = MU_RESET
        self.loop = LOOP_RESET
        self.overrun = 0
        self.walk = WALK_CYCLES

        # walk contents
        self.history = []
        self.tap_i = [0] * TAP_FILE_WORDS
        self.tap_q = [0] * TAP_FILE_WORDS
        self.tap_i[0] = 1 << 20
        self.working_i = [0] * self.taps
        self.working_q = [0] * self.taps
        self.working_i[0] = 2048

        self.sample = [None] * LATENCY
        self.detector = [None] * len(DETECTOR_STAGES)
        self.power_sum = POWER_START << POWER_SHIFT
        self.ring_power = POWER_START
        self.gradient = [None] * (len(GRADIENT_STAGES) - 1)
        self.round_robin = 0

        self.limited = 0
        self.filter_state = 0
        self.adjusts = [0] * ADJUST_DELAY
        self.phase = 0
        self.sine_read = (0, 0)
        self.operand = (0, 0)

        self.centre = 0
        self.boost = 0
        self.upper = 32767
        self.lower = -32768
        self.lock_inputs = (0, 0, 32767, -32768)

        self.mean_sum = 0
        self.mean_count = 0
        self.mean_nonzero = False
        self.mean_clamped = True
        self.lock_valid = 0
        self.lock_mean = 0
        self.lock_sat = 0

    # control fields
    @property
    def enabled(self):
        return self.ctrl & CTRL_ENABLE != 0

    @property
    def adapting(self):
        return self.ctrl & CTRL_ADAPT != 0

    @property
    def looping(self):
        return self.ctrl & CTRL_LOOP != 0

    @property
    def order(self):
        return effective_order((self.ctrl >> 4) & 7)

    @property
    def mean_shift(self):
        return max(9, min(12, (self.ctrl >> 8) & 15))

    @property
    def mu_shift(self):
        return max(1, self.mu & 31)

    @property
    def main_tap(self):
        return (self.mu >> 8) & 7

    @property
    def pole(self):
        return max(1, self.loop & 15)

    @property
    def gain(self):
        return min(16, (self.loop >> 8) & 31)

    @property
    def ready(self):
        return self.walk == 0

    def busy(self):
        stages = self.sample + self.detector + self.gradient[TAP_READ:]
        if self.adapting:
            stages = stages + self.gradient[:TAP_READ]
        return any(stage is not None for stage in stages) or self.limited != 0

    @property
    def running(self):
        return self.enabled or self.busy()

    @property
    def frozen(self):
        return not self.adapting and all(stage is None for stage in self.gradient[TAP_READ:])

    @property
    def idle(self):
        return not self.running

    def working_tap(self, k):
        return self.working_i[k], self.working_q[k]

    def set_lock_inputs(self, centre=0, boost=0, upper=32767, lower=-32768):
        self.lock_inputs = (centre & MASK32, boost & 3, wrap(upper, 16), wrap(lower, 16))

    # register access
    def write(self, offset, data):
        if self.walk:
            raise AccessError("channel walk running")
        data &= MASK32
        if offset == CTRL:
            was_adapting = self.adapting
            self.ctrl = data & 0xF77
            self.overrun = 0
            if self.adapting and not was_adapting:
                self.gradient = [None] * len(self.gradient)
                self.round_robin = 0
        elif offset == MU:
            self.mu = data & 0x71F
        elif offset == LOOP:
            self.loop = data & 0x1F0F
        elif offset == LF_STATE:
            if self.looping:
                self.filter_state = wrap(data, 32)
        elif offset == LF_ADJUST:
            if self.looping:
                self.adjusts[0] = wrap(data, 32)
        elif TAP_BASE <= offset < TAP_END and offset % 4 == 0:
            if self.adapting:
                raise AccessError("tap access while adapting")
            k = (offset - TAP_BASE) // 8
            if k < self.taps:
                self.load_tap(k, wrap(data, 23), (offset // 4) & 1)
        elif SINE_BASE <= offset < SINE_END and offset % 4 == 0:
            if self.running:
                raise AccessError("sine access while running")
            self.sine[(offset - SINE_BASE) // 4] = data
        else:
            raise AccessError("no writable register at 0x%03x" % offset)

    def read(self, offset):
        if self.walk:
            raise AccessError("channel walk running")
        if offset == CTRL:
            return self.ctrl
        if offset == STATUS:
            return int(self.ready) | int(self.frozen) << 1 | int(self.idle) << 2 | self.overrun << 3
        if offset == MU:
            return self.mu
        if offset == LOOP:
            return self.loop
        if offset == LF_STATE:
            return self.filter_state & MASK32
        if offset == LF_ADJUST:
            return 0
        if offset == PHASE:
            return self.phase
        if TAP_BASE <= offset < TAP_END and offset % 4 == 0:
            if self.adapting:
                raise AccessError("tap access while adapting")
            k = (offset - TAP_BASE) // 8
            if k >= self.taps:
                return 0
            value = self.tap_q[k] if (offset // 4) & 1 else self.tap_i[k]
            return value & MASK32
        if SINE_BASE <= offset < SINE_END and offset % 4 == 0:
            if self.running:
                raise AccessError("sine access while running")
            return self.sine[(offset - SINE_BASE) // 4]
        raise AccessError("no readable register at 0x%03x" % offset)

    def load_tap(self, k, value, quadrature):
        working = sat(rnd(value, 9), 14)
        if quadrature:
            self.tap_q[k] = value
            self.working_q[k] = working
        else:
            self.tap_i[k] = value
            self.working_i[k] = working

    def drain(self):
        # finish the updates behind the tap read at once, as the engine waits for them
        assert not self.adapting
        while not self.frozen:
            written = self.gradient[-1]
            self.gradient = self.clock_gradient(None)
            if written is not None:
                self.write_tap(written)

    # history file
    def history_sample(self, pair, second):
        if pair < 0:
            return 0, 0
        i0, q0, i1, q1 = self.history[pair]
        return (i1, q1) if second else (i0, q0)

    # sample path
    def equalize(self, pair):
        sum_i = sum_q = 0
        for k in range(self.taps):
            xi, xq = self.history_sample(pair - k // 2, k % 2 == 0)
            ci, cq = self.working_i[k], self.working_q[k]
            sum_i += ci * xi - cq * xq
            sum_q += ci * xq + cq * xi
        return pair, sum_i, sum_q

    def equalizer_output(self, stage):
        pair, sum_i, sum_q = stage
        return pair, sat(rnd(sum_i, 10), 14), sat(rnd(sum_q, 10), 14)

    def derotate(self, stage):
        pair, yi, yq = stage
        cosine, sine = self.operand
        return pair, yi * cosine + yq * sine, yq * cosine - yi * sine, cosine, sine

    def symbol(self, stage):
        pair, product_i, product_q, cosine, sine = stage
        return pair, sat(rnd(product_i, 14), 12), sat(rnd(product_q, 14), 12), cosine, sine

    def output(self, stage):
        return stage[1], stage[2]

    # detector
    # the class and the ring ride along from the slicer's edge with the order, and the mode
    # is taken where the constant is chosen
    def squares(self, stage):
        pair, zi, zq, cosine, sine = stage
        index_i, di = decide(zi, self.order)
        index_q, dq = decide(zq, self.order)
        kind = point_class(index_i, index_q, self.order)
        return ((pair, zi - di, zq - dq, cosine, sine) + square_terms(zi, zq)
                + (kind, zi * zi + zq * zq, self.order))

    def fourth_power(self, stage, engaged=False):
        si, sq, kind, magnitude, order = stage[5:]
        return fourth_terms(si, sq) + detector_select(kind, magnitude, order, engaged, self.ring_power)

    def products(self, stage):
        ti, tq, dr, di, shift = stage
        return ti * di + tq * dr, shift

    def phase_error(self, stage):
        return detector_output(*stage)

    # gradient
    def rotation_products(self, stage):
        pair, ei, eq, cosine, sine = stage[:5]
        k = self.round_robin
        self.round_robin = (self.round_robin + 1) % self.taps
        return pair, k, ei * cosine - eq * sine, ei * sine + eq * cosine

    def rotated_error(self, stage):
        pair, k, product_i, product_q = stage
        return pair, k, sat(rnd(product_i, 14), 13), sat(rnd(product_q, 14), 13)

    def tap_read(self, stage):
        pair, k, ei, eq = stage
        xi, xq = self.history_sample(pair - k // 2, k % 2 == 0)
        return k, ei, eq, xi, xq, self.tap_i[k], self.tap_q[k]

    def sum_taps(self, stage):
        k, ei, eq, xi, xq, ci, cq = stage
        gradient_i = ei * xi + eq * xq
        gradient_q = eq * xi - ei * xq
        return (k, sat(ci - ((2 * gradient_i) >> self.mu_shift), 23),
                sat(cq - ((2 * gradient_q) >> self.mu_shift), 23))

    def write_tap(self, stage):
        k, ci, cq = stage
        self.load_tap(k, ci, 0)

        # the main tap stays real, so the nco alone carries the common phase
        if k != self.main_tap:
            self.load_tap(k, cq, 1)

    # one rising edge of clk
    def step(self, valid=0, i0=0, q0=0, i1=0, q1=0, ack=0):
        centre, boost, upper, lower = self.centre, self.boost, self.upper, self.lower
        self.centre, self.boost, self.upper, self.lower = self.lock_inputs

        if self.walk:
            self.walk -= 1
            return None

        stepping = self.enabled
        ep = self.detector[-1] or 0
        if self.running:
            # the limiter's registered limits choose the detector's mode
            engaged = upper != 32767 or lower != -32768
            self.clock_datapath(valid and self.enabled, (i0, q0, i1, q1), engaged)
        self.clock_loop(ep, centre, boost, upper, lower)
        self.clock_mean(stepping, ep, upper, lower, ack)

        out = self.sample[-1]
        return None if out is None else self.output(out)

    def shift(self, stages, names, source, work):
        new = []
        for name, previous in zip(names, [source] + stages[:-1]):
            function = work.get(name)
            new.append(previous if previous is None or function is None else function(previous))
        return new

    def clock_gradient(self, source):
        work = {
            "rotation products": self.rotation_products,
            "rotated error": self.rotated_error,
            "tap read": self.tap_read,
            "tap sum": self.sum_taps,
        }
        new = []
        for index, previous in enumerate([source] + self.gradient[:-1]):
            if index < TAP_READ and not self.adapting:
                new.append(self.gradient[index])
            elif previous is None or (index == TAP_READ and not self.adapting):
                new.append(None)
            else:
                function = work.get(GRADIENT_STAGES[index])
                new.append(function(previous) if function else previous)
        return new

    def clock_datapath(self, accept, pair, engaged=False):
        written = self.gradient[-1]
        new_gradient = self.clock_gradient(self.detector[0])

        detector_work = {
            "squares": self.squares,
            "fourth power": lambda stage: self.fourth_power(stage, engaged),
            "products": self.products,
            "phase error": self.phase_error,
        }
        # the rings of a symbol take the power of the symbols ahead of it
        self.ring_power = self.power_sum >> POWER_SHIFT
        new_detector = self.shift(self.detector, DETECTOR_STAGES, self.sample[SYMBOL_STAGE], detector_work)
        if self.detector[0] is not None:
            self.power_sum = power_update(self.power_sum, self.detector[0][8])

        captured = None
        if accept:
            self.history.append(pair)
            captured = len(self.history) - 1
        sample_work = {
            "partial products": self.equalize,
            "equalizer output": self.equalizer_output,
            "derotator products": self.derotate,
            "symbol": self.symbol,
        }
        new_sample = self.shift(self.sample, SAMPLE_STAGES, captured, sample_work)

        # sine table and quadrant map
        new_read = (self.sine[(self.phase >> 22) & 0xFF], self.phase >> 30)
        new_operand = quadrant_map(*self.sine_read)

        self.sample, self.detector, self.gradient = new_sample, new_detector, new_gradient
        self.sine_read, self.operand = new_read, new_operand

        # tap write lands after the equalizer has read the working taps of this edge
        if written is not None:
            self.write_tap(written)

    # limiter, loop filter and nco run on every edge, also while the data path's clock is gated
    def clock_loop(self, ep, centre, boost, upper, lower):
        # an adjust is taken off on the third edge after its write, where the retuned centre
        # word reaches the nco, and one still waiting when the loop is turned off is dropped
        adjust = self.adjusts[-1]
        new_limited = min(max(ep, lower), upper)
        if self.looping:
            new_state = wrap(loop_filter_step(self.filter_state, self.limited, self.pole) - adjust, 32)
            self.adjusts = [0] + self.adjusts[:-1]
        else:
            new_state = 0
            self.adjusts = [0] * ADJUST_DELAY
        gain = min(16, self.gain + boost)
        new_phase = (self.phase + centre + (self.filter_state >> (16 - gain))) & MASK32

        self.limited, self.filter_state, self.phase = new_limited, new_state, new_phase

    def clock_mean(self, stepping, ep, upper, lower, ack):
        if ack:
            self.lock_valid = 0
        if not stepping:
            self.mean_sum = self.mean_count = 0
            self.mean_nonzero, self.mean_clamped = False, True
            return
        self.mean_sum += ep
        if ep:
            self.mean_nonzero = True
            self.mean_clamped = self.mean_clamped and not lower <= ep <= upper
        self.mean_count += 1
        if self.mean_count < 1 << self.mean_shift:
            return
        if self.lock_valid:
            self.overrun = 1
        self.lock_valid = 1
        self.lock_mean = sat(rnd(self.mean_sum, self.mean_shift), 16)
        self.lock_sat = int(self.mean_nonzero and self.mean_clamped)
        self.mean_sum = self.mean_count = 0
        self.mean_nonzero, self.mean_clamped = False, True
