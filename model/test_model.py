import cmath
import filecmp
import math
import os
import random
from dataclasses import replace

import pytest

import creq_model as model
import generate
from creq_model import (
    CTRL, CTRL_ADAPT, CTRL_ENABLE, CTRL_LOOP, LF_ADJUST, LF_STATE, LOOP, MU, TAP_BASE, Channel,
    AccessError, decide, phase_error, point_class, ring, sine_table,
)
from creq_top import BROADCAST_SINE, CONFIG, ENGINE_BASE, IRQ_ENABLE, IRQ_STATUS, Top
from lock_engine import (
    ADAPTIVE, BOOST, CH_CENTRE, CH_NTH, CH_STATE, CHANNEL_BASE as ENGINE_CHANNEL_BASE,
    CHANNEL_STRIDE as ENGINE_STRIDE, ENG_CTRL, ENG_NSTART, IRQ_LOCK, IRQ_REACQ, IRQ_ROLLBACK, IRQ_START_FAIL,
    ITERATION_STEPS, LF_WORD, SEARCH, LockEngine,
)

SPEC_CONSTANTS = {
    1: {model.CORNER: (-65536, 0)},
    2: {model.CORNER: (-12945, 0), model.FAMILY1: (11744, -40265), model.FAMILY2: (11744, 40265)},
    3: {model.CORNER: (-6988, 0), model.FAMILY1: (-9677, -7520), model.FAMILY2: (-9677, 7520)},
    4: {model.CORNER: (-5302, 0), model.FAMILY1: (-6637, -1946), model.FAMILY2: (-6637, 1946)},
    5: {model.CORNER: (-4651, 0), model.FAMILY1: (-5244, -703), model.FAMILY2: (-5244, 703)},
}

SPEC_CORNER_SHIFTS = {1: 0, 2: 0, 3: 2, 4: 4, 5: 6}

SPEC_THRESHOLDS = {
    2: (917504, 393216),
    3: (1409024, 1081344),
    4: (1728512, 1515520),
    5: (1906688, 1787904),
}

SPEC_RATIOS = {1: (0, 0), 2: (90, 38), 3: (131, 101), 4: (159, 139), 5: (175, 164)}
SPEC_POWER_START = 1364
SPEC_CORNER_FACTORS = {1: 1, 2: 3, 3: 1, 4: 1, 5: 1}

ORDER5 = 5 << 4 | 9 << 8


def running_channel(ctrl, mu=12, loop=0x0804):
    channel = Channel()
    for _ in range(model.WALK_CYCLES):
        channel.step()
    channel.sine = sine_table()
    channel.write(MU, mu)
    channel.write(LOOP, loop)
    channel.write(CTRL, ctrl)
    for _ in range(4):
        channel.step()
    return channel


def check_constants(table):
    for order, expected in SPEC_CONSTANTS.items():
        assert table[order] == expected, "order %d" % order


# constants
def test_register_structure():
    assert model.LATENCY == 8
    assert model.PHASE_LOOP_DELAY == 11
    assert model.LMS_LANDING == 12


def test_detector_constants_match_specification():
    check_constants({order: model.detector_constants(order) for order in range(1, 6)})


def test_wrong_constant_is_caught():
    tampered = {order: dict(model.DETECTOR_TABLE[order]) for order in range(1, 6)}
    tampered[4][model.FAMILY2] = (-6637, -1946)
    with pytest.raises(AssertionError):
        check_constants(tampered)


def test_corner_shifts_match_specification():
    assert {order: model.corner_shift(order) for order in range(1, 6)} == SPEC_CORNER_SHIFTS


def test_sine_table_words():
    table = sine_table()
    assert table[0] == 0x40000000
    assert table[128] == (11585 << 16 | 11585)
    assert table[255] == (101 << 16 | 16384)


# slicer
@pytest.mark.parametrize("order, cases", [
    (1, [(-2048, -512), (-1, -512), (0, 512), (2047, 512)]),
    (2, [(-2048, -768), (-513, -768), (-512, -256), (-1, -256), (0, 256), (511, 256), (512, 768), (2047, 768)]),
    (3, [(-2048, -896), (-769, -896), (-768, -640), (767, 640), (768, 896), (2047, 896)]),
    (4, [(-2048, -960), (-897, -960), (-896, -832), (-1, -64), (895, 832), (896, 960)]),
    (5, [(-2048, -992), (-961, -992), (-960, -928), (-1, -32), (0, 32), (63, 32), (64, 96),
         (959, 928), (960, 992), (2047, 992)]),
])
def test_slicer_boundaries(order, cases):
    for z, expected in cases:
        assert decide(z, order)[1] == expected, (order, z)


def test_order_aliases():
    for alias in (0, 6, 7):
        assert [decide(z, alias) for z in (-2048, -961, 63, 64, 2047)] == \
               [decide(z, 5) for z in (-2048, -961, 63, 64, 2047)]


# fourth-power detector
def constellation(order):
    b = model.effective_order(order)
    levels = [(2 * k - (1 << b) + 1) << (10 - b) for k in range(1 << b)]
    return [(di, dq) for di in levels for dq in levels]


def rotated(point, angle):
    z = complex(*point) * cmath.exp(1j * angle)
    return math.floor(z.real + 0.5), math.floor(z.imag + 0.5)


def test_ring_thresholds_match_specification():
    for order, expected in SPEC_THRESHOLDS.items():
        assert model.detector_thresholds(order) == expected, order
    assert model.DETECTOR_RATIOS == SPEC_RATIOS
    assert model.POWER_START == SPEC_POWER_START
    assert ring(0, 1) == model.CORNER
    assert ring(0, 1, power=0) == model.CORNER


# at the order's own mean power each limit keeps at least 40% of the gap to the rings on either
# side, which the partition compares with |z|^2 >> 9
def test_thresholds_are_midpoints_of_outer_rings():
    for order in range(2, 6):
        rings = sorted({di * di + dq * dq for di, dq in constellation(order)}, reverse=True)
        counts = [sum(di * di + dq * dq == r for di, dq in constellation(order)) for r in rings[:2]]
        assert counts == [4, 8]
        midpoints = ((rings[0] + rings[1]) // 2, (rings[1] + rings[2]) // 2)
        assert model.detector_thresholds(order) == midpoints
        upper, lower = model.ring_limits(order, model.mean_power(order) >> 9)
        for limit, outside, inside in ((upper, rings[0], rings[1]), (lower, rings[1], rings[2])):
            gap = (outside - inside) / 512
            assert outside / 512 - limit >= 0.4 * gap and limit - inside / 512 >= 0.4 * gap, (order, limit)
        assert [ring(m << 9, order, model.mean_power(order) >> 9) for m in (upper, upper - 1, lower, lower - 1)] == \
               [model.CORNER, model.NEIGHBOUR, model.NEIGHBOUR, model.INNER]


# the limits follow the power, so a constellation scaled by any gain keeps its rings
@pytest.mark.parametrize("order", [2, 3, 4, 5])
def test_rings_follow_the_gain(order):
    points = constellation(order)
    for gain in (0.80, 0.96, 0.98, 1.0, 1.02, 1.04, 1.10):
        scaled = [(math.floor(gain * di + 0.5), math.floor(gain * dq + 0.5)) for di, dq in points]
        power = sum(zi * zi + zq * zq for zi, zq in scaled) // len(scaled) >> 9
        for (di, dq), (zi, zq) in zip(points, scaled):
            assert ring(zi * zi + zq * zq, order, power) == ring(di * di + dq * dq, order), (gain, di, dq)


def test_wrong_power_moves_the_rings():
    assert ring(992 * 992 * 2, 5, power=1364) == model.CORNER
    assert ring(992 * 992 * 2, 5, power=1420) == model.NEIGHBOUR
    assert ring(992 * 992 + 928 * 928, 5, power=1300) == model.CORNER


# the estimate follows the power of valid symbols only, over about 4096 of them
def test_power_estimate_follows_symbols():
    channel = running_channel(CTRL_ENABLE | ORDER5)
    assert channel.power_sum == SPEC_POWER_START << 12
    for _ in range(40):
        channel.step()
    assert channel.power_sum == SPEC_POWER_START << 12
    xi, xq = 400, 300
    magnitude = (4 * (xi * xi + xq * xq)) >> 9
    for _ in range(4096 * 8):
        channel.step(1, 0, 0, xi, xq)
    assert abs((channel.power_sum >> 12) - magnitude) <= 1


@pytest.mark.parametrize("order", [2, 3, 4, 5])
def test_ring_ignores_rotation(order):
    for point in constellation(order):
        kind = ring(point[0] ** 2 + point[1] ** 2, order)
        for angle in (0.05, 0.3, 0.6, 1.0, -0.7):
            zi, zq = rotated(point, angle)
            assert ring(zi * zi + zq * zq, order) == kind, (point, angle)


def test_corner_stages_by_hand():
    channel = Channel()
    squares = channel.squares((0, 960, 1023, 16384, 0))
    assert squares[5:] == (-1952, 30690, model.CORNER, 1968129, 5)
    engaged = channel.fourth_power(squares, engaged=True)
    assert engaged == (-229020, -29251, -4651, 0, 0)
    assert channel.phase_error(channel.products(engaged)) == 130
    acquiring = channel.fourth_power(squares)
    assert acquiring == (-229020, -29251, -4651, 0, 6)
    assert channel.phase_error(channel.products(acquiring)) == 130 << 6
    assert phase_error(992, 992, 5) == phase_error(992, 992, 5, engaged=True) == 0


# engaged limits: the decided point's complex constant
@pytest.mark.parametrize("point, angle, order", [
    ((992, 992), 0.01, 5),
    ((-992, -992), -0.01, 5),
    ((992, 928), -0.02, 5),
    ((-928, 992), 0.015, 5),
    ((992, -928), 0.02, 5),
    ((-960, 832), -0.02, 4),
    ((896, 640), 0.02, 3),
    ((768, 256), 0.03, 2),
    ((512, 512), -0.05, 1),
])
def test_rotated_outer_point_engaged(point, angle, order):
    zi, zq = rotated(point, angle)
    assert point_class(decide(zi, order)[0], decide(zq, order)[0], order) != model.INNER
    measured = cmath.phase(complex(zi, zq)) - cmath.phase(complex(*point))
    assert abs(phase_error(zi, zq, order, engaged=True) - 4096 * measured) <= 2


# released limits: corners scaled by 4^b / 16, and by 3 at 16-QAM
@pytest.mark.parametrize("point, angle, order", [
    ((992, 992), 0.01, 5),
    ((-992, -992), -0.01, 5),
    ((-992, 992), 0.02, 5),
    ((-960, 960), -0.02, 4),
    ((896, 896), 0.02, 3),
    ((768, -768), 0.03, 2),
    ((512, 512), -0.05, 1),
])
def test_rotated_corner(point, angle, order):
    zi, zq = rotated(point, angle)
    measured = cmath.phase(complex(zi, zq)) - cmath.phase(complex(*point))
    scale = SPEC_CORNER_FACTORS[order] << SPEC_CORNER_SHIFTS[order]
    assert abs(phase_error(zi, zq, order) - 4096 * scale * measured) <= 2 * scale


def test_corner_saturates_after_scaling():
    assert phase_error(*rotated((992, 992), 0.15), 5) == 32767
    assert phase_error(*rotated((992, 992), -0.15), 5) == -32768


# a neighbour gives Im(z^4) Re(conj(d^4)) / (4 |d|^8), so a pair of mirror images sums to
# cos^2(4 theta) sin(4 phi) / 2
@pytest.mark.parametrize("point, order", [((992, 928), 5), ((960, 832), 4), ((896, 640), 3), ((768, 256), 2)])
def test_rotated_neighbour_pair(point, order):
    mirror = (point[0], -point[1])
    theta = cmath.phase(complex(*point))
    for angle in (-0.05, 0.0, 0.02, 0.3):
        errors = []
        for d in (point, mirror):
            zi, zq = rotated(d, angle)
            z = complex(zi, zq)
            exact = (z ** 4).imag * (complex(*d).conjugate() ** 4).real / (4 * abs(complex(*d)) ** 8)
            error = phase_error(zi, zq, order)
            assert abs(error - 4096 * exact) <= 1
            errors.append(error)
        assert abs(sum(errors) - 2048 * math.cos(4 * theta) ** 2 * math.sin(4 * angle)) <= 2


# with released limits the mean over the whole constellation has one stable zero per quarter
# turn, on the carrier, and the corners give a quarter of the slope from 64-QAM up and three
# quarters at 16-QAM
@pytest.mark.parametrize("order", [1, 2, 3, 4, 5])
def test_mean_error_has_one_zero_per_quarter_turn(order):
    points = constellation(order)
    corners = 0
    for k in range(-39, 40):
        angle = 0.02 * k
        mean = sum(phase_error(*rotated(point, angle), order) for point in points) / len(points)
        assert k == 0 or (mean > 0) == (angle > 0), angle
    for di, dq in points:
        if ring(di * di + dq * dq, order) == model.CORNER:
            corners += phase_error(*rotated((di, dq), 0.03), order)
    share = {1: 1, 2: 3 / 4}.get(order, 1 / 4)
    assert corners / len(points) == pytest.approx(1024 * share * math.sin(0.12), rel=0.03)


def test_inner_point_gives_no_error():
    for engaged in (False, True):
        assert phase_error(900, 700, 5, engaged) == 0
        assert phase_error(928, 896, 5, engaged) == 0
        assert phase_error(864, 864, 5, engaged) == 0


# the mode follows the limits the limiter holds, both at their reset values or not
@pytest.mark.parametrize("upper, lower, engaged", [
    (32767, -32768, False), (64, -64, True), (32767, -32767, True), (32766, -32768, True),
])
def test_limits_choose_the_mode(upper, lower, engaged):
    xi, xq = rotated((496, 464), 0.02)
    zi, zq = 2 * xi, 2 * xq
    assert phase_error(zi, zq, 5) != phase_error(zi, zq, 5, engaged=True)
    channel = running_channel(CTRL_ENABLE | ORDER5)
    channel.set_lock_inputs(upper=upper, lower=lower)
    errors = []
    for edge in range(20):
        channel.step(int(edge == 0), 0, 0, xi, xq)
        errors.append(channel.detector[-1] or 0)
    assert [error for error in errors if error] == [phase_error(zi, zq, 5, engaged)]


def test_invalid_symbol_gives_no_error():
    channel = running_channel(CTRL_ENABLE | ORDER5)
    errors = []
    for edge in range(20):
        channel.step(int(edge == 0), 0, 0, 500, 480)
        errors.append(channel.detector[-1] or 0)
    assert phase_error(1000, 960, 5) != 0
    assert [error for error in errors if error] == [phase_error(1000, 960, 5)]


# carrier recovery from a rotated constellation at 0.7 of the unit tap's level, with the main
# tap making up the level; the loop alone, noise-free and without an offset
CARRIER_TAP = 1497966
QUARTER = math.pi / 2


def quarter_error(phase, angle):
    return (2 * math.pi * phase / 2 ** 32 - angle + QUARTER / 2) % QUARTER - QUARTER / 2


def carrier_symbol(rng, order, angle):
    levels = sorted({di for di, _ in constellation(order)})
    d = complex(rng.choice(levels), rng.choice(levels))
    x = 0.7 * d * cmath.exp(1j * angle) / 2
    return d, (0, 0, math.floor(x.real + 0.5), math.floor(x.imag + 0.5))


def decided_right(sent, outputs, order, window):
    pairs = list(zip(sent, outputs))[-window:]
    decided = [(s, complex(decide(zi, order)[1], decide(zq, order)[1])) for s, (zi, zq) in pairs]
    return max(sum(d == s * 1j ** k for s, d in decided) for k in range(4)) / len(decided)


def carrier_channel(order):
    channel = Channel()
    for _ in range(model.WALK_CYCLES):
        channel.step()
    for address, word in enumerate(sine_table()):
        channel.write(model.SINE_BASE + 4 * address, word)
    channel.write(TAP_BASE, CARRIER_TAP)
    channel.write(CTRL, CTRL_ENABLE | CTRL_LOOP | order << 4 | 9 << 8)
    return channel


def run_carrier(order, angle, cycles, window=2000):
    channel = carrier_channel(order)
    rng = random.Random(7)
    sent = []
    outputs = []
    errors = []
    for _ in range(cycles):
        d, pair = carrier_symbol(rng, order, angle)
        sent.append(d)
        out = channel.step(1, *pair)
        if out is not None:
            outputs.append(out)
        errors.append(quarter_error(channel.phase, angle))
    return errors, decided_right(sent, outputs, order, window)


# released limits pull in about as fast at 1024-QAM as at 16-QAM, from either side of the
# carrier and from close to the unstable point at pi/4
@pytest.mark.parametrize("order, angle", [(2, 0.45), (2, 0.7), (2, -0.3), (5, 0.12), (5, 0.7), (5, -0.55)])
def test_loop_settles_on_carrier_from_any_angle(order, angle):
    errors, share = run_carrier(order, angle, 20000)
    assert max(abs(error) for error in errors[-2000:]) < 4 * math.pi / 1024
    assert share == 1


# sample path
def test_unit_tap_latency():
    channel = running_channel(CTRL_ENABLE | ORDER5)
    rng = random.Random(3)
    captured = {}
    for edge in range(200):
        valid = rng.random() < 0.7
        pair = [rng.randrange(-512, 512) for _ in range(4)]
        if valid:
            captured[edge] = pair
        out = channel.step(int(valid), *pair)
        source = edge - (model.LATENCY - 1)
        if source in captured:
            assert out == (2 * captured[source][2], 2 * captured[source][3])
        else:
            assert out is None


def test_phase_loop_impulse():
    channel = running_channel(CTRL_ENABLE | CTRL_LOOP | ORDER5, loop=16 << 8 | 1)
    operands = []
    outputs = []
    for edge in range(30):
        pair = (0, 0, 480, 1000) if edge == 0 else (0, 0, 100, 50)
        outputs.append(channel.step(1, *pair))
        operands.append(channel.operand)
    input_register = model.SAMPLE_STAGES.index("equalizer output")
    changed = next(edge for edge, operand in enumerate(operands) if operand != (16384, 0))
    assert changed - input_register == model.PHASE_LOOP_DELAY
    symbols = [out for out in outputs if out is not None]
    first = next(m for m, out in enumerate(symbols) if m and out != (200, 100))
    assert first == model.PHASE_LOOP_DELAY


def test_loop_held_at_zero_without_loop():
    channel = running_channel(CTRL_ENABLE | ORDER5, loop=16 << 8 | 1)
    for _ in range(40):
        channel.step(1, 0, 0, 480, 1000)
    assert channel.filter_state == 0 and channel.phase == 0


def test_loop_filter_unity_dc_gain():
    for pole in (1, 4, 9, 12):
        for level in (1000, -777, 32767):
            state = 0
            for _ in range(40 << pole):
                state = model.loop_filter_step(state, level, pole)
            assert abs(state - (level << 16)) < 1 << pole


def test_lf_adjust_lands_on_third_edge():
    channel = running_channel(CTRL_LOOP | ORDER5, loop=8 << 8 | 1)
    channel.write(LF_ADJUST, 5 << 16)
    states = []
    for _ in range(4):
        channel.step()
        states.append(channel.filter_state)
    assert states == [0, 0, -(5 << 16), -(5 << 15)]

    # a state write on the due edge wins
    channel.write(LF_ADJUST, 7 << 16)
    for _ in range(3):
        channel.step()
    channel.write(LF_STATE, 1234)
    channel.step()
    assert channel.filter_state == 617

    # lost while the loop is off, whether written then or still waiting
    channel.write(CTRL, ORDER5)
    channel.step()
    channel.write(LF_ADJUST, 9 << 16)
    channel.step()
    channel.write(CTRL, CTRL_LOOP | ORDER5)
    for _ in range(4):
        channel.step()
    assert channel.filter_state == 0

    channel.write(LF_ADJUST, 11 << 16)
    channel.step()
    channel.write(CTRL, ORDER5)
    channel.step()
    channel.write(CTRL, CTRL_LOOP | ORDER5)
    for _ in range(4):
        channel.step()
    assert channel.filter_state == 0


def test_loop_and_nco_run_while_disabled():
    channel = running_channel(CTRL_LOOP | ORDER5, loop=8 << 8 | 2)
    channel.write(LF_STATE, 1 << 20)
    channel.set_lock_inputs(centre=1000)
    for _ in range(3):
        channel.step()
    assert channel.idle
    assert channel.filter_state == 442368
    assert channel.phase == 4096 + (1000 + 3072) + (1000 + 2304)


# lms
def test_lms_landing():
    channel = running_channel(CTRL_ENABLE | CTRL_ADAPT | ORDER5, mu=1)
    working = []
    full = []
    symbols = []
    for edge in range(30):
        pair = (0, 0, 100, 0) if edge == 0 else (0, 0, 496, 496)
        out = channel.step(1, *pair)
        if out is not None:
            symbols.append(out)
        working.append(channel.working_tap(0))
        full.append((channel.tap_i[0], channel.tap_q[0]))

    # e = (200 - 224, 0 - 32) on tap 0 with x = 100 and mu 1, the q half held
    landed = next(edge for edge, tap in enumerate(working) if tap != (2048, 0))
    assert landed == model.LMS_LANDING
    assert full[landed] == ((1 << 20) + 2400, 0)
    assert working[landed] == (2053, 0)
    assert symbols[model.LMS_LANDING - 1] == (992, 992)
    assert symbols[model.LMS_LANDING] == (994, 994)


def test_adapt_restarts_round_robin():
    channel = running_channel(CTRL_ENABLE | CTRL_ADAPT | ORDER5, mu=4)
    for _ in range(3):
        channel.step(1, 10, 0, 100, 0)
    for _ in range(model.LMS_LANDING):
        channel.step()
    assert channel.round_robin == 3
    channel.write(CTRL, CTRL_ENABLE | ORDER5)
    channel.step()
    assert channel.frozen
    before = list(channel.tap_i)
    channel.write(CTRL, CTRL_ENABLE | CTRL_ADAPT | ORDER5)
    assert channel.round_robin == 0
    channel.step(1, 0, 0, 100, 0)
    for _ in range(model.LMS_LANDING):
        channel.step()
    changed = [k for k in range(model.N_TAPS) if channel.tap_i[k] != before[k]]
    assert changed == [0]


def test_tap_window_refused_while_adapting():
    channel = running_channel(CTRL_ENABLE | CTRL_ADAPT | ORDER5)
    with pytest.raises(AccessError):
        channel.write(model.TAP_BASE, 0)
    channel.write(CTRL, CTRL_ENABLE | ORDER5)
    channel.write(model.TAP_BASE + 8 * 2 + 4, (-5) & 0x7FFFFF)
    assert channel.read(model.TAP_BASE + 8 * 2 + 4) == (-5) & 0xFFFFFFFF
    assert channel.working_tap(2) == (0, 0)


def test_main_tap_field():
    channel = running_channel(CTRL_ENABLE | ORDER5)
    assert channel.read(MU) == 12 and channel.main_tap == 0
    channel.write(MU, 0xFFFFFFFF)
    assert channel.read(MU) == 0x71F
    channel.write(MU, 3 << 8 | 9)
    assert channel.read(MU) == 0x309
    assert (channel.main_tap, channel.mu_shift) == (3, 9)


# the cursor sits on tap 2, as in the adapting cases, and a main tap past the last holds nothing
@pytest.mark.parametrize("main", [2, 4, 7])
def test_main_tap_stays_real_under_rotation(main):
    ctrl = CTRL_ENABLE | 2 << 4 | 9 << 8
    channel = running_channel(ctrl, mu=6 | main << 8)
    written = -(1 << 15)
    channel.write(TAP_BASE, 0)
    channel.write(TAP_BASE + 16, 1 << 20)
    channel.write(TAP_BASE + 20, written & 0x7FFFFF)
    channel.write(CTRL, ctrl | CTRL_ADAPT)
    start = [(channel.tap_i[k], channel.tap_q[k]) for k in range(model.N_TAPS)]

    link = generate.Link(order=2, phase=0.1, snr=40)
    _, pairs, _, _ = generate.stimulus(link, 3000, random.Random(5))
    for pair in pairs:
        channel.step(1, *pair)
        if main < model.N_TAPS:
            assert channel.tap_q[main] == written
            assert channel.working_q[main] == -64

    for k in range(model.N_TAPS):
        assert channel.tap_i[k] != start[k][0], k
        assert (channel.tap_q[k] == start[k][1]) == (k == main), k


# the update of tap 0 lands at E+12 and reads MU.MAIN in the cycle before
@pytest.mark.parametrize("written_after, held", [
    (model.LMS_LANDING - 2, False),
    (model.LMS_LANDING - 1, False),
    (model.LMS_LANDING, True),
])
def test_main_tap_taken_before_tap_write(written_after, held):
    channel = running_channel(CTRL_ENABLE | CTRL_ADAPT | ORDER5, mu=1)
    for edge in range(model.LMS_LANDING + 1):
        channel.step(1, *((0, 0, 100, 0) if edge == 0 else (0, 0, 496, 496)))
        if edge == written_after:
            channel.write(MU, 1 | 1 << 8)
    assert channel.tap_i[0] == (1 << 20) + 2400
    assert channel.tap_q[0] == (0 if held else 3200)


# walk and enable
def test_walk():
    # step n is edge R+n of the reset pin, since the partition registers the pin once more
    channel = Channel()
    for _ in range(model.WALK_CYCLES - 1):
        channel.step(1, 1, 1, 1, 1)
        with pytest.raises(AccessError):
            channel.read(CTRL)
    channel.step()
    assert channel.read(model.STATUS) & 1
    assert channel.read(model.TAP_BASE) == 1 << 20
    assert channel.history == []
    channel.step(1, 1, 1, 1, 1)
    assert channel.history == []


def test_disable_drains_then_idles():
    channel = running_channel(CTRL_ENABLE | ORDER5)
    channel.step(1, 0, 0, 5, 5)
    channel.write(CTRL, ORDER5)
    outputs = [channel.step(1, 0, 0, 7, 7) for _ in range(12)]
    assert [out for out in outputs if out] == [(10, 10)]
    assert channel.read(model.STATUS) & 4


# mean accumulator
def test_mean_step():
    channel = running_channel(CTRL_ENABLE | ORDER5)
    channel.set_lock_inputs(upper=100, lower=-100)
    for _ in range(3 * 512):
        channel.step(1, 0, 0, 480, 511)
    ep = phase_error(960, 1022, 5, engaged=True)
    assert ep > 100
    assert channel.lock_valid and channel.overrun
    assert channel.lock_mean == ep and channel.lock_sat == 1


# engine
class FakeChannel:
    taps = 6

    def __init__(self):
        self.writes = []

    def read(self, offset):
        return 0x0C04 if offset == LOOP else 0

    def write(self, offset, data):
        self.writes.append((offset, data))

    def drain(self):
        pass


def test_engine_sequence():
    channels = [FakeChannel() for _ in range(4)]
    engine = LockEngine(channels)
    engine.write(0x000, 1)
    assert engine.state[0].mode == SEARCH

    for step in range(51):
        engine.take(0, 20 + step % 3, 0)
    assert engine.state[0].mode == BOOST
    average = model.rnd(2621 * sum(20 + step % 3 for step in range(26, 51)), 16)
    boosts = [engine.outputs(0)[1]]
    centres = [engine.centre[0]]
    for _ in range(4):
        engine.clock()
        boosts.append(engine.outputs(0)[1])
        centres.append(engine.centre[0])
    assert centres == [0, 0] + [average << 12] * 3
    assert boosts == [0, 0, 0, 2, 2]
    assert (model.LF_ADJUST, average << 16) in channels[0].writes
    assert engine.irq_status & 1

    for _ in range(16):
        engine.take(0, 0, 0)
    assert engine.state[0].mode == ADAPTIVE
    assert engine.outputs(0)[1:] == (0, 64, -64)

    for _ in range(50):
        engine.take(0, 10, 0)
    assert engine.state[0].nth == 48 and engine.state[0].nprev == 64

    for _ in range(50):
        engine.take(0, 200, 0)
    assert engine.irq_status & 1 << 8

    engine.take(0, 0, 1)
    assert engine.state[0].mode == SEARCH and engine.irq_status & 1 << 4


# the retune takes the last 25 of the 50 stable means, so a pull-in in the first half of the
# window does not reach the centre word
def test_lock_average_takes_the_last_25_means():
    channels = [FakeChannel() for _ in range(4)]
    engine = LockEngine(channels)
    engine.write(0x000, 1)
    for _ in range(26):
        engine.take(0, 90, 0)
    for _ in range(25):
        engine.take(0, 40, 0)
    assert (model.LF_ADJUST, 40 << 16) in channels[0].writes
    engine.clock()
    engine.clock()
    assert engine.centre[0] == 40 << 12


def test_lock_average_of_extreme_means():
    channels = [FakeChannel() for _ in range(4)]
    engine = LockEngine(channels)
    engine.write(0x000, 1)
    for _ in range(51):
        engine.take(0, 32767, 0)
    assert (model.LF_ADJUST, 32762 << 16) in channels[0].writes


def test_engine_locks_on_carrier_offset():
    link = replace(generate.CASES[1].links[1], gain=13, offset=-1 / 3000, phase=-0.05)
    valid, pairs, symbols, _ = generate.stimulus(link, 29000, random.Random(4))
    top = Top()
    top.walk()
    for address, word in enumerate(sine_table()):
        top.write(BROADCAST_SINE + 4 * address, word)
    top.write(0x5000 + LOOP, link.pole | link.gain << 8)
    top.write(0x5000 + CTRL, CTRL_ENABLE | CTRL_LOOP | 2 << 4 | 9 << 8)
    top.write(0x100C, 0x0401)
    top.write(0x1000, 0x2)
    outputs = []
    for pair in pairs:
        symbol = top.step([(), (1,) + pair, (), ()])[1]
        if symbol is not None:
            outputs.append(symbol)

    state = top.engine.state[1]
    assert top.read(0x00C) == 1 << 1
    assert state.mode == ADAPTIVE and state.saved
    assert (state.upper, state.lower) == (64, -64)
    assert abs(top.engine.centre[1] / (link.offset * 2 ** 32) - 1) < 0.01
    assert top.engine.saved_words[1][0] == 1 << 20
    ser, _ = generate.quality(link, symbols, outputs, 20000)
    assert ser == 0


# every symbol is a corner, so the detector runs at full rate, and gain 11 keeps the loop stable
# with the boost at 2 as gain 13 without it; the long pole keeps the loop's own pull-in after
# the retune well inside the bound on the step
@pytest.mark.parametrize("shift", [0, 2])
def test_retune_leaves_nco_step_unchanged(shift):
    offset = 1e-4
    top = Top()
    top.walk()
    for address, word in enumerate(sine_table()):
        top.write(BROADCAST_SINE + 4 * address, word)
    top.write(0x5000 + LOOP, 11 << 8 | 6)
    top.write(0x5000 + CTRL, CTRL_ENABLE | CTRL_LOOP | 1 << 4 | 9 << 8)
    top.write(0x100C, 0x0400 | shift)
    top.write(0x1000, 0x2)

    # a corner point turning at the offset, so the increment barely moves between means
    phases = []
    lock = adaptive = None
    for t in range(40000):
        z = 256 * (1 + 1j) * cmath.exp(2j * math.pi * offset * t)
        top.step([(), (1,) + (round(z.real), round(z.imag)) * 2, (), ()])
        phases.append(top.channels[1].phase)
        mode = top.engine.state[1].mode
        if lock is None and mode == BOOST:
            lock = t
            centre = top.engine.centre[1]
        if adaptive is None and mode == ADAPTIVE:
            adaptive = t
        if adaptive is not None and t == adaptive + 40:
            break
    assert lock is not None and adaptive is not None

    # from before the retune to after the boost ends
    retune = top.engine.centre[1] - centre
    assert retune > 1 << 18
    increments = [model.wrap(after - before, 32) for before, after in zip(phases, phases[1:])]
    around = increments[lock - 40:adaptive + 40]
    assert max(abs(after - before) for before, after in zip(around, around[1:])) < retune // 4


# the engine locks only once the loop has pulled in, and at 16-QAM then takes out the
# offset's lag; one channel of the boot that the integration notes give
@pytest.mark.parametrize("order, angle, offset, bound", [(2, 0.45, 20000, 0.1), (5, 0.3, 0, 0.01)])
def test_engine_locks_on_carrier_after_pull_in(order, angle, offset, bound):
    top = Top()
    top.walk()
    for address, word in enumerate(sine_table()):
        top.write(BROADCAST_SINE + 4 * address, word)
    top.write(0x6000 + TAP_BASE, CARRIER_TAP)
    top.write(0x6000 + TAP_BASE + 4, 0)
    top.write(ENGINE_BASE + ENGINE_CHANNEL_BASE + 2 * ENGINE_STRIDE + CH_CENTRE, 0)
    top.write(0x6000 + CTRL, 0x907 | order << 4)
    top.write(ENGINE_BASE + ENG_CTRL, 1 << 2)
    top.write(IRQ_ENABLE, 0xF)

    rng = random.Random(11)
    sent = []
    outputs = []
    lock = None
    for t in range(45000):
        d, pair = carrier_symbol(rng, order, angle + 2 * math.pi * offset * t / 2 ** 32)
        sent.append(d)
        symbol = top.step([(), (), (1,) + pair, ()])[2]
        if symbol is not None:
            outputs.append(symbol)
        if lock is None and top.read(IRQ_STATUS) & 1 << 2:
            lock = t, quarter_error(top.channels[2].phase, angle + 2 * math.pi * offset * t / 2 ** 32)
    assert lock is not None and lock[0] > 20000
    assert abs(lock[1]) < bound
    assert decided_right(sent, outputs, order, 5000) == 1


def test_engine_saves_every_iteration():
    channels = [Channel() for _ in range(4)]
    for channel in channels:
        for _ in range(model.WALK_CYCLES):
            channel.step()
    channel = channels[0]
    channel.write(CTRL, CTRL_LOOP | ORDER5)
    engine = LockEngine(channels)
    engine.write(0x000, 1)
    for _ in range(51 + 16):
        engine.take(0, 0, 0)
    state = engine.state[0]
    assert state.mode == ADAPTIVE
    nth = state.nth
    words = engine.saved_words[0]

    # largest mean between Nth and 2 Nth
    for iteration in range(1, 4):
        channel.write(LF_STATE, 1000 * iteration)
        channel.write(TAP_BASE + 8, iteration << 12)
        for _ in range(ITERATION_STEPS):
            engine.take(0, 3 * nth // 2, 0)
        assert words[LF_WORD] == 1000 * iteration
        assert words[1] == iteration << 12
        assert state.saved and state.nth == nth and engine.narrowings[0] == 0

    channel.write(LF_STATE, 0x5555)
    channel.write(TAP_BASE + 8, 7)
    for _ in range(ITERATION_STEPS):
        engine.take(0, 3 * nth, 0)
    assert engine.rollbacks[0] == 1 and state.mode == ADAPTIVE
    assert channel.read(LF_STATE) == 3000
    assert channel.read(TAP_BASE + 8) == 3 << 12


# interrupts
def adaptive_top(enable, c):
    top = Top()
    top.walk()
    top.write(ENGINE_BASE + ENG_CTRL, enable)
    for _ in range(51 + 16):
        top.engine.take(c, 0, 0)
    return top


def iteration(top, c, mean, steps=ITERATION_STEPS):
    for _ in range(steps):
        top.engine.take(c, mean, 0)


def channel_state(top, c, field=CH_STATE):
    return top.read(ENGINE_BASE + ENGINE_CHANNEL_BASE + ENGINE_STRIDE * c + field)


def irq_bits(c, *bases):
    return sum(1 << (base + c) for base in bases)


# with ENG_NSTART at 64, a mean of 0 narrows, 96 saves and 200 rolls back
@pytest.mark.parametrize("c", [0, 3])
def test_start_failure_raises_its_bit(c):
    top = adaptive_top(1 << c, c)
    assert top.engine.state[c].mode == ADAPTIVE
    assert top.read(IRQ_STATUS) == irq_bits(c, IRQ_LOCK)

    # rollback from a narrowed Nth
    iteration(top, c, 0)
    iteration(top, c, 200)
    assert channel_state(top, c, CH_NTH) & 0xFFFF == 64
    assert channel_state(top, c) & 8 == 0
    assert top.read(IRQ_STATUS) == irq_bits(c, IRQ_LOCK, IRQ_ROLLBACK)

    # rollback at ENG_NSTART sets the flag
    top.write(IRQ_STATUS, model.MASK32)
    iteration(top, c, 200)
    assert channel_state(top, c) & 8
    assert top.read(IRQ_STATUS) == irq_bits(c, IRQ_ROLLBACK, IRQ_START_FAIL)

    # the bit outlives the flag
    iteration(top, c, 96)
    assert channel_state(top, c) & 8 == 0
    assert top.read(IRQ_STATUS) == irq_bits(c, IRQ_ROLLBACK, IRQ_START_FAIL)

    # a clear ahead of the event's edge does not hide it
    iteration(top, c, 200, ITERATION_STEPS - 1)
    top.write(IRQ_STATUS, irq_bits(c, IRQ_START_FAIL))
    assert top.read(IRQ_STATUS) == irq_bits(c, IRQ_ROLLBACK)
    iteration(top, c, 200, 1)
    assert top.read(IRQ_STATUS) == irq_bits(c, IRQ_ROLLBACK, IRQ_START_FAIL)

    # a second failure leaves without raising the bit
    top.write(IRQ_STATUS, model.MASK32)
    iteration(top, c, 200)
    assert top.engine.state[c].mode == SEARCH
    assert top.read(IRQ_STATUS) == irq_bits(c, IRQ_REACQ)


def test_rewritten_nstart_keeps_the_flag_and_raises_again():
    # the engine takes a rollback with Nth away from ENG_NSTART as a narrowed one:
    # Nth and Nprev are restored and the flag stays set, so START_FAIL is raised again
    c = 0
    top = adaptive_top(1 << c, c)
    iteration(top, c, 200)
    assert channel_state(top, c) & 8
    top.write(IRQ_STATUS, model.MASK32)
    top.write(ENGINE_BASE + ENG_NSTART, 128)
    iteration(top, c, 200)
    assert top.engine.state[c].mode == ADAPTIVE
    assert channel_state(top, c) & 8
    assert channel_state(top, c, CH_NTH) == 128 << 16 | 64
    assert top.read(IRQ_STATUS) == irq_bits(c, IRQ_ROLLBACK, IRQ_START_FAIL)


def test_disabled_channel_raises_no_start_failure():
    top = adaptive_top(0x5, 2)
    top.write(IRQ_STATUS, model.MASK32)
    top.write(ENGINE_BASE + ENG_CTRL, 0x1)
    for c in (1, 2):
        for _ in range(3):
            iteration(top, c, 200)
        assert channel_state(top, c) == 0
    assert top.read(IRQ_STATUS) == 0


def test_irq_status_clears_on_write_one():
    top = adaptive_top(1 << 1, 1)
    iteration(top, 1, 200)
    raised = irq_bits(1, IRQ_LOCK, IRQ_ROLLBACK, IRQ_START_FAIL)
    assert top.read(IRQ_STATUS) == raised
    top.write(IRQ_ENABLE, irq_bits(1, IRQ_START_FAIL))
    assert top.irq == 1

    top.write(IRQ_STATUS, 0)
    assert top.read(IRQ_STATUS) == raised
    top.write(IRQ_STATUS, irq_bits(1, IRQ_START_FAIL) | irq_bits(2, IRQ_START_FAIL))
    assert top.read(IRQ_STATUS) == irq_bits(1, IRQ_LOCK, IRQ_ROLLBACK)
    assert top.irq == 0
    top.write(IRQ_ENABLE, irq_bits(1, IRQ_ROLLBACK))
    assert top.irq == 1
    top.write(IRQ_STATUS, model.MASK32)
    assert top.read(IRQ_STATUS) == 0 and top.irq == 0


def test_irq_enable_width():
    top = Top()
    top.walk()
    assert top.read(IRQ_ENABLE) == 0
    top.write(IRQ_ENABLE, model.MASK32)
    assert top.read(IRQ_ENABLE) == 0xFFFF
    top.write(IRQ_ENABLE, 0xF000)
    assert top.read(IRQ_ENABLE) == 0xF000


def test_config_revision():
    top = Top()
    top.walk()
    config = top.read(CONFIG)
    assert config & 0xFF == model.N_TAPS | 4 << 4
    assert (config >> 8) & 0xF == 1
    assert config >> 12 == 0


# vectors
def short_case(name, cycles):
    case = next(case for case in generate.CASES if case.name == name)
    return replace(case, cycles=cycles)


def test_vectors_do_not_depend_on_idle_gap():
    case = short_case("orders", 600)
    assert generate.simulate(case, idle=16)[2] == generate.simulate(case, idle=53)[2]


def test_adapting_links_name_their_cursor():
    for case in generate.CASES:
        writes = dict(generate.configuration(case))
        for c, link in enumerate(case.links):
            if not link.adapt:
                continue
            base = generate.CHANNEL_BASE + generate.CHANNEL_STRIDE * c
            cursor = [k for k in range(model.N_TAPS) if writes.get(base + TAP_BASE + 8 * k, 0) == 1 << 20]
            assert (writes[base + MU] >> 8) & 7 == (cursor[0] if cursor else 0), (case.name, c)


def test_bad_workload_fails_quality_check():
    case = short_case("workload", 2500)
    links = [replace(link, echoes=((-18, 40), (-19, -110))) for link in case.links]
    _, _, outputs, stimuli, _ = generate.simulate(replace(case, links=links))
    ser, evm = generate.quality(links[0], stimuli[0][2], outputs[0], 1000)
    with pytest.raises(SystemExit):
        generate.check_quality(case.name, 0, links[0], ser, evm)


def test_committed_vectors_are_current(tmp_path):
    committed = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    generate.main(["--out", str(tmp_path)])
    names = sorted(os.listdir(tmp_path))
    match, mismatch, errors = filecmp.cmpfiles(committed, tmp_path, names, shallow=False)
    assert mismatch == [] and errors == []
