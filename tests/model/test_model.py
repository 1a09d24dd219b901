#!/usr/bin/env python3
import argparse
import math
from fractions import Fraction
import os
import random
import sys
import traceback

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import tfm_model as model  # noqa: E402
import make_cases  # noqa: E402
import cross_check  # noqa: E402
import schedule  # noqa: E402
from tfm_model import Config, Event, EARLY_TLAST, MISSING_TLAST, STRAY_TUSER, SIGN_PATTERN, EARLY_TLAST_FROM  # noqa: E402
from tfm_model import DONE, ABORTED, LOST, GATHER_ERROR  # noqa: E402
from tfm_model import AS_GENERATED, NON_NEGATIVE, NEGATIVE  # noqa: E402


def wrapping_one_way_time(a, b, hs, w1, w2):
    r1 = math.isqrt(b << 14)
    r2 = math.isqrt(a << 14)
    t1 = ((r1 * w1) << hs) >> 16
    t2 = ((r2 * w2) << hs) >> 16
    return (t1 + t2) & 0xFFFF


def truncating_focal_sample(samples, transmit_time, receive_time, window_start):
    if transmit_time == model.SATURATED or receive_time == model.SATURATED:
        return 0, True
    pos = transmit_time + receive_time - 128 * window_start
    if pos < 0 or (pos >> 7) > 510:
        return 0, True
    i = pos >> 7
    f = pos & 127
    return samples[i] + int((samples[i + 1] - samples[i]) * f / 128), False


def unmarked_focal_sample(samples, transmit_time, receive_time, window_start):
    pos = transmit_time + receive_time - 128 * window_start
    if pos < 0 or (pos >> 7) > 510:
        return 0, True
    i = pos >> 7
    f = pos & 127
    return samples[i] + (((samples[i + 1] - samples[i]) * f) >> 7), False


def wrong_constant_weight(sign_sum):
    q = sign_sum * sign_sum
    m = (q * 25890) >> 13
    r = math.isqrt((65536 - m) * 65536)
    return 65536 - r


def low_rounding_voxel(amplitude, sign_sum):
    return (amplitude * model.coherence_weight(sign_sum) + 32767) >> 16


def symmetric_rounding_voxel(amplitude, sign_sum):
    magnitude = (abs(amplitude) * model.coherence_weight(sign_sum) + 32768) >> 16
    return -magnitude if amplitude < 0 else magnitude


def sign_bit(value):
    return -1 if value < 0 else 1


def always_weighted_word(amplitude_sum, sign_sum, revision):
    return model.weighted_voxel(model.signed32(amplitude_sum), sign_sum) & 0xFFFFFFFF


def negating_force_sign(sample, mode):
    if mode == NON_NEGATIVE and sample < 0:
        return -sample
    if mode == NEGATIVE and sample >= 0:
        return -sample
    return sample


def clearing_interrupt_edge(status, set_bits, clear_bits):
    return (status | set_bits) & ~clear_bits


def wrapping_gather_errors(beats, count):
    gathers, errors = model.load_gathers(beats, count, keep=False)
    return errors & 0xFFFF


def m1_only_interrupt(revision):
    return revision == "m1"


MUTANTS = {
    "m1-only": ("has_gather_interrupt", m1_only_interrupt),
    "clear-wins": ("interrupt_edge", clearing_interrupt_edge),
    "wrap-errors": ("count_gather_errors", wrapping_gather_errors),
    "unmarked": ("focal_sample", unmarked_focal_sample),
    "wrap": ("one_way_time", wrapping_one_way_time),
    "truncate": ("focal_sample", truncating_focal_sample),
    "constant": ("coherence_weight", wrong_constant_weight),
    "rounding": ("weighted_voxel", low_rounding_voxel),
    "symmetric": ("weighted_voxel", symmetric_rounding_voxel),
    "signbit": ("sign", sign_bit),
    "weighted-base": ("voxel_word", always_weighted_word),
    "negate": ("force_sign", negating_force_sign),
}


# sample generator

def test_generator():
    state = 1
    states = []
    for _ in range(3):
        state = model.xorshift32(state)
        states.append(state)
    assert states == [0x00042021, 0x04080601, 0x9DCCA8C5], states
    assert model.gather_seed(0, 0) == 1
    assert model.gather_seed(0x5EED0001, 1) == 0x5EED0001 ^ 0x9E3779B9
    assert model.gather_seed(0x5EED0001, 2) == 0x5EED0001 ^ ((2 * 0x9E3779B9) & 0xFFFFFFFF)

    beats = list(model.gather_beats(0x9E3779B8, 1, 2, 1))
    # seed XOR k * 0x9E3779B9 is 1 here, so the states above follow
    assert beats == [(0x0004 >> 2, 0x0408 >> 2, (0x9DCC - 0x10000) >> 2, beats[0][3], beats[0][4], beats[0][5])]
    assert (0x9DCC - 0x10000) >> 2 == -6285


# registers

def test_registers():
    config = Config(probe_origin=(-1, 2, -3), pitch_col=(19, 0, 0), pitch_row=(0, 19, 5), tx_element=(0, 5, 30, 63),
                    velocity_ratio=10221, wedge_slowness=35159, steel_slowness=13885, volume_origin=(-150, -40, 180),
                    voxel_step=(24, 24, 24), tiles=(3, 2, 1), window_start=252)
    writes = config.register_writes()
    assert Config.from_register_writes(writes) == config
    image = dict(writes)
    assert image[0x040] == 0xFFFF
    assert image[0x064] == 0x3F1E0500
    assert image[0x098] == 0x00000102
    assert image[0x09C] == 252

    truncated = Config.from_register_writes([(0x040, 0x12348765), (0x098, 0xFF020100), (0x09C, 0xFFFFFFFF),
                                             (0x064, 0xFFFFFFFF), (0x068, 0x0001FFFF)])
    assert truncated.probe_origin[0] == -0x789B
    assert truncated.tiles == (1, 2, 3)
    assert truncated.window_start == 0x3FF
    assert truncated.tx_element == (63, 63, 63, 63)
    assert truncated.velocity_ratio == 0xFFFF


# geometry

def test_geometry():
    config = Config(probe_origin=(-47, -47, -160), pitch_col=(19, 1, 0), pitch_row=(2, 19, -3),
                    volume_origin=(-150, -40, 180), voxel_step=(24, -8, 30), tiles=(3, 2, 2))
    assert model.element_position(config, 0) == (-47, -47, -160)
    assert model.element_position(config, 7) == (-47 + 19 + 2, -47 + 1 + 19, -163)
    assert model.element_position(config, 63) == (-47 + 3 * 19 + 10 * 2, -47 + 3 + 190, -160 - 30)
    voxel = 0b110110
    assert model.voxel_position(config, (0, 0, 0), voxel) == (-150 + 2 * 24, -40 - 8, 180 + 3 * 30)
    assert model.voxel_position(config, (2, 1, 1), 0) == (-150 + 8 * 24, -40 - 4 * 8, 180 + 4 * 30)

    wrap = Config(volume_origin=(32760, -32760, 0), voxel_step=(10, -10, 0))
    assert model.voxel_position(wrap, (0, 0, 0), 1) == (-32766, -32760, 0)
    assert model.voxel_position(wrap, (0, 0, 0), 4) == (32760, 32766, 0)

    order = model.tile_order(Config(tiles=(2, 2, 2)))
    assert order == [(0, 0, 0), (1, 0, 0), (0, 1, 0), (1, 1, 0), (0, 0, 1), (1, 0, 1), (0, 1, 1), (1, 1, 1)]
    assert model.receive_element(3, 4) == 22


# ray arithmetic

def test_ray_setup():
    assert model.ray_setup((0, 0, -100), (30, 40, 200)) == (2500, 10000, 40000, 0)
    assert model.ray_setup((0, 0, -300), (0, 0, 300)) == (0, 22500, 22500, 1)
    assert model.ray_setup((10, 0, 50), (10, 0, -20)) == (0, 0, 0, 0)
    assert model.ray_setup((0, 0, -255), (0, 0, 0)) == (0, 65025, 0, 0)
    assert model.ray_setup((0, 0, -256), (0, 0, 0)) == (0, 16384, 0, 1)
    # largest case: D2 near 2^33 needs e = 18
    assert model.ray_setup((-32768, -32768, -32768), (32767, 32767, 32767)) == (32767, 4096, 4095, 9)
    assert model.ray_setup((0x8000, 0, 0), (0x7FFF, 0, 0)) == model.ray_setup((-32768, 0, 0), (32767, 0, 0))


def test_evaluate():
    below, a, b = model.evaluate(32768, 2500, 10000, 40000, 16384)
    assert (below, a, b) == (False, 40625, 10625)
    # S2 = T2 = 16384, SD = TD = 625, TK = 4096, L = 665,600,000, R = 43,520,000
    assert 16384 * a == 665600000 and 4096 * b == 43520000
    below, a, b = model.evaluate(4096, 2500, 10000, 40000, 16384)
    # S2 = 256, T2 = 57600, SD = 9, TD = 2197, TK = 14400
    assert (a, b) == (2197 + 40000, 9 + 10000)
    assert below == (256 * a < 14400 * b) and below


def test_bisection():
    calls = []
    original = model.evaluate

    def counting(*arguments):
        calls.append(arguments[0])
        return original(*arguments)

    model.evaluate = counting
    try:
        a, b = model.solve_ray((40000, 10000, 10000, 0), 65535)
    finally:
        model.evaluate = original
    assert len(calls) == 13
    assert calls[0] == 32768
    # equal heights and K near one put the crossing at the middle
    assert abs(calls[-1] - 32768) <= 16, calls
    assert abs(a - 20000) <= 8 and abs(b - 20000) <= 8, (a, b)

    # a vertical ray keeps A = P2n and B = H2n wherever s ends
    assert model.solve_ray((0, 22500, 22500, 1), 10221) == (22500, 22500)


def test_one_way_time():
    # 300 LU of wedge at 0.5 and 300 LU of steel at 0.25 sample periods per LU
    assert model.one_way_time(22500, 22500, 1, 32768, 16384) == 28800
    assert model.ray_time((0, 0, -300), (0, 0, 300),
                          Config(velocity_ratio=10221, wedge_slowness=32768, steel_slowness=16384)) == 28800
    assert model.one_way_time(0, 0, 0, 0xFFFF, 0xFFFF) == 0

    # 4 * r2 - 1 with r2 = 16383, 16384 and 16385
    assert model.one_way_time(16383, 0, 2, 0, 0xFFFF) == 65531
    assert model.one_way_time(16384, 0, 2, 0, 0xFFFF) == 0xFFFF
    assert model.one_way_time(16387, 0, 2, 0, 0xFFFF) == 0xFFFF, "one-way time wraps instead of saturating"
    assert model.one_way_time(0x1FFFF, 0x1FFFF, 9, 0xFFFF, 0xFFFF) == 0xFFFF


def test_focal_sample():
    samples = [0] * 512
    samples[10] = 100
    samples[11] = -28
    samples[510] = 7
    samples[511] = 9
    assert model.focal_sample(samples, 640, 704, 0) == (36, False)
    assert model.focal_sample(samples, 1280, 0, 0) == (100, False)
    assert model.focal_sample(samples, 1280 + 127, 0, 0) == (100 - 127, False)
    assert model.focal_sample(samples, 1280 + 2 * 128, 64, 2) == (36, False)

    negative = [0, -1] + [0] * 510
    assert model.focal_sample(negative, 1, 0, 0) == (-1, False)
    assert model.focal_sample([5, 6] + [0] * 510, 127, 0, 0) == (5, False)

    assert model.focal_sample(samples, 510 * 128 + 64, 0, 0) == (8, False)
    assert model.focal_sample(samples, 511 * 128, 0, 0) == (0, True)
    assert model.focal_sample(samples, 100, 27, 1) == (0, True)
    assert model.focal_sample(samples, 100, 28, 1) == (0, False)
    assert model.focal_sample(samples, 0xFFFF, 0, 0) == (0, True)
    assert model.focal_sample(samples, 0, 0xFFFF, 1023) == (0, True)
    assert model.focal_sample(samples, 0xFFFF, 0xFFFE, 1000) == (0, True)
    assert model.focal_sample(samples, 0xFFFE, 0xFFFF, 1000) == (0, True)
    assert model.focal_sample(samples, 0xFFFE, 0xFFFE, 1023) == (samples[0] + ((samples[1] - samples[0]) * 124 >> 7), False)


# gather stream

def constant_gather(value, beats=512, tlast_beat=511, tuser=False, stray_beat=None):
    for n in range(beats):
        samples = tuple(value + r for r in range(6))
        yield samples, n == tlast_beat, (tuser and n == 0) or n == stray_beat


def chain(*parts):
    for part in parts:
        yield from part


def test_load_gathers():
    stream = chain(constant_gather(1), constant_gather(2, beats=100, tlast_beat=99),
                   constant_gather(3, tuser=True), constant_gather(4, beats=11, tlast_beat=10, stray_beat=0),
                   constant_gather(5, beats=515, tlast_beat=514), constant_gather(6, tuser=True, stray_beat=7))
    gathers, errors = model.load_gathers(stream, 4)
    assert errors == 2
    assert len(gathers) == 4
    assert gathers[0][0] == [3] * 512 and gathers[0][5] == [8] * 512
    assert gathers[1][2] == [6] * 11 + [0] * 501
    assert gathers[2][1] == [6] * 512
    assert gathers[3][0] == [6] * 512

    # a gather that is not complete leaves the list short
    gathers, errors = model.load_gathers(chain(constant_gather(1, tuser=True), constant_gather(2, beats=300, tlast_beat=400)), 2)
    assert len(gathers) == 1

    # the generated stream puts the events where the case file says
    events = [Event(0, EARLY_TLAST, beat=3), Event(2, MISSING_TLAST, extra=2), Event(3, STRAY_TUSER, beat=0)]
    beats = list(model.stream(7, 0, 1, 3, events))
    assert len(beats) == 4 + 514 + 512 + 512
    assert [n for n, beat in enumerate(beats) if beat[1]] == [3, 3 + 512, 3 + 512 + 514, 3 + 512 + 514 + 512]
    assert [n for n, beat in enumerate(beats) if beat[2]] == [4, 4 + 512 + 514]
    gathers, errors = model.load_gathers(iter(beats), 3)
    assert errors == 1 and len(gathers) == 3


def test_run():
    config = Config(probe_origin=(0, 0, -100), pitch_col=(10, 0, 0), pitch_row=(0, 10, 0), tx_element=(0, 1, 2, 3),
                    velocity_ratio=10221, wedge_slowness=35159, steel_slowness=13885,
                    volume_origin=(0, 0, 100), voxel_step=(10, 10, 10), tiles=(3, 1, 1), window_start=0)
    values = [5, -7, 1000]

    def beats():
        yield from constant_gather(99)
        for tile in range(3):
            for q in range(24):
                for n in range(512):
                    yield (values[tile],) * 6, n == 511, tile == 0 and q == 0 and n == 0

    result = model.run(config, beats())
    assert result.oow_count == 0 and result.gather_errors == 0
    expected = [(144 * value) & 0xFFFFFFFF for value in values for _ in range(64)]
    assert result.voxels == expected, "partial sums carry over between tiles or leave in the wrong order"

    narrow = Config(**{**config.__dict__, "window_start": 1000})
    result = model.run(narrow, beats())
    assert result.voxels == [0] * 192 and result.oow_count == 3 * 9216

    try:
        model.run(config, constant_gather(1, tuser=True))
    except ValueError:
        pass
    else:
        raise AssertionError("a short stream must raise")


# gather-error interrupt of revisions m1 and cw

def test_interrupt_run_flags():
    """Fails with --mutant m1-only."""
    for revision in ("m1", "cw"):
        assert model.irq_status_after_run(0, revision) == DONE
        assert model.irq_status_after_run(1, revision) == DONE | GATHER_ERROR
        assert model.irq_status_after_run(5, revision) == DONE | GATHER_ERROR
        assert model.irq_status_after_run(0xFFFF, revision) == DONE | GATHER_ERROR
        assert model.INTERRUPT_BITS[revision] == 0xF
    assert model.irq_status_after_run(5, "base") == DONE
    assert model.irq_status_after_run(0xFFFF, "base") == DONE
    assert model.INTERRUPT_BITS["base"] == 0x7
    assert model.IDS == {"base": 0x48544D01, "cw": 0x48544D12, "m1": 0x48544D11}


def test_revision_field():
    """Fails with --mutant m1-only."""
    for revision, identity in model.IDS.items():
        assert identity >> 8 == 0x48544D
        assert ((identity >> 4) & 0xF != 0) == model.has_gather_interrupt(revision), revision
        assert (model.INTERRUPT_BITS[revision] & GATHER_ERROR != 0) == model.has_gather_interrupt(revision), revision


def test_saturated_count():
    """Fails with --mutant wrap-errors."""
    beats = model.stream(1, 0, 0, 7, [Event(2, EARLY_TLAST_FROM, beat=4)])
    assert model.count_gather_errors(beats, 7) == 5
    beats = list(model.stream(1, 0, 0, 3, [Event(0, EARLY_TLAST_FROM, beat=0), Event(1, EARLY_TLAST, beat=9)]))
    assert [beat[1] for beat in beats] == [True] + [False] * 9 + [True, True]
    for cases in (make_cases.M1_CASES, make_cases.CW_CASES):
        case = cases["saturated"]()
        result = make_cases.expected_counters(case)
        gathers = model.GATHERS_PER_TILE * len(model.tile_order(case["config"]))
        assert gathers > 0xFFFF and gathers & 0xFFFF != 0xFFFF
        assert result.gather_errors == 0xFFFF
    for revision in ("m1", "cw"):
        assert model.irq_status_after_run(0xFFFF, revision) == DONE | GATHER_ERROR


def test_cw_late_error():
    """Fails with --mutant m1-only."""
    case = make_cases.CW_CASES["late_error"]()
    gathers = model.GATHERS_PER_TILE * len(model.tile_order(case["config"]))
    assert [event.gather for event in case["events"]] == [gathers - 1]
    beats = model.stream(case["seed"], case["shift"], case["stale"], gathers, case["events"])
    assert model.count_gather_errors(beats, gathers - 1) == 0
    result = make_cases.expected(case, revision="cw")
    assert result.gather_errors == 1
    assert model.irq_status_after_run(result.gather_errors, "cw") == DONE | GATHER_ERROR
    committed = read_hex(os.path.join(ROOT, "tests", "cases", "cw", "late_error", "params.hex"))
    assert [int(line, 16) for line in committed[7:]] == [1, 1, DONE | GATHER_ERROR, 0x48544D12, 0xF], committed


def test_interrupt_order():
    """Fails with --mutant clear-wins and with --mutant m1-only."""
    for revision in ("m1", "cw"):
        registers = model.Interrupts(revision)

        # set and write of one in one cycle: the set wins, the next write clears
        registers.step(move="done_wait", count=3, clear=GATHER_ERROR)
        assert registers.status == GATHER_ERROR and registers.gather_errors == 3, revision
        registers.step(clear=GATHER_ERROR)
        assert registers.status == 0

        # DONE comes on a later edge and each bit is cleared by its own write
        registers.step(move="done_wait", count=1)
        registers.step()
        registers.step(move="done")
        assert registers.status == DONE | GATHER_ERROR
        registers.step(clear=DONE)
        assert registers.status == GATHER_ERROR
        registers.step(clear=0)
        assert registers.status == GATHER_ERROR
        registers.step(move="done_wait", count=0)
        assert registers.status == GATHER_ERROR and registers.gather_errors == 0
        registers.step(clear=GATHER_ERROR)
        assert registers.status == 0

        # irq follows status and enable one edge late
        registers.step(move="done_wait", count=70000)
        assert registers.gather_errors == 0xFFFF and registers.status == GATHER_ERROR
        registers.step(enable=GATHER_ERROR)
        assert registers.irq == 0
        registers.step()
        assert registers.irq == 1
        registers.step(clear=GATHER_ERROR)
        assert registers.irq == 1
        registers.step()
        assert registers.irq == 0

        # aborted and lost runs copy nothing
        registers.step(move="aborted")
        registers.step(move="lost")
        assert registers.status == ABORTED | LOST and registers.gather_errors == 0xFFFF
        registers.fabric_reset()
        assert (registers.status, registers.enable, registers.gather_errors, registers.irq) == (0, 0, 0, 0)

    # the base revision keeps bit 3 at zero
    base = model.Interrupts("base")
    base.step(move="done_wait", count=5, enable=0xF)
    base.step(move="done")
    assert base.status == DONE and base.enable == 0x7 and base.gather_errors == 5


# sign coherence weighting

def test_weight_ends():
    """Fails with --mutant constant."""
    assert model.coherence_weight(144) == 65536
    assert model.coherence_weight(-144) == 65536
    assert model.coherence_weight(0) == 0
    for amplitude in (0, 1, -1, 2, -2, 32767, -32768, 4718592, -4718592, 1234567, -7654321 // 2):
        assert model.weighted_voxel(amplitude, 144) == amplitude, amplitude
        assert model.weighted_voxel(amplitude, -144) == amplitude, amplitude
        assert model.weighted_voxel(amplitude, 0) == 0, amplitude


def test_weight_formula():
    """Fails with --mutant constant.

    The weight at every sign sum must lie within the truncation of m (one step
    below), the excess of 25,891 / 8,192 over 256 / 81 (at most 0.6 of a step
    above) and the floor of the square root (one step) of the exact weight.
    """
    worst = (0.0, 0)
    for sign_sum in range(-144, 145):
        weight = model.coherence_weight(sign_sum)
        mean = sign_sum / 144.0
        exact = 65536.0 * (1.0 - math.sqrt(1.0 - mean * mean))
        exact_u = 65536.0 * (1.0 - mean * mean)
        lowest = 65536.0 - 256.0 * math.sqrt(exact_u + 1.0)
        highest = 65536.0 - 256.0 * math.sqrt(max(exact_u - 0.6, 0.0)) + 1.0
        assert lowest - 1e-6 <= weight <= highest + 1e-6, (sign_sum, weight, exact, lowest, highest)
        assert 0 <= weight <= 65536
        assert weight == model.coherence_weight(-sign_sum)
        if sign_sum > 0:
            assert weight >= model.coherence_weight(sign_sum - 1), sign_sum
        worst = max(worst, (abs(weight - exact), sign_sum))
    print("weight: largest difference from the floating-point weight %.2f steps, at S = %d" % worst)
    assert worst[0] < 2.0, worst


def test_negative_rounding():
    """Fails with --mutant rounding and with --mutant symmetric."""
    rng = random.Random(0x5167)
    halves = 0
    for sign_sum in range(-144, 145):
        weight = model.coherence_weight(sign_sum)
        amplitudes = [rng.randrange(-4718592, 0) for _ in range(20)] + [-1, -2, -3, -32768, -4718592]
        if 0 < weight < 65536:
            # the amplitude that puts the product exactly half way between two integers
            step = 65536 // math.gcd(weight, 65536)
            half = (32768 // (65536 // step)) * pow(weight // (65536 // step), -1, step) % step
            amplitudes += [half - step, half - 3 * step]
        for amplitude in amplitudes:
            assert amplitude < 0
            wanted = math.floor(Fraction(amplitude * weight, 65536) + Fraction(1, 2))
            got = model.weighted_voxel(amplitude, sign_sum)
            assert got == wanted, (amplitude, sign_sum, weight, got, wanted)
            assert amplitude <= got <= 0, (amplitude, sign_sum, got)
            if (amplitude * weight) % 65536 == 32768:
                halves += 1
                assert got == (amplitude * weight) // 65536 + 1, (amplitude, sign_sum)
    assert halves > 200, halves


def test_outside_sign():
    """Fails with --mutant signbit."""
    config = Config(tiles=(1, 1, 1), window_start=500)

    # voxel v keeps 3 v mod 5 transmits and 7 v mod 37 receive elements inside the
    # window, and the others are saturated, before the window (transmit) or after
    # it (receive). The times put every pair with one outside time outside.
    def times(config, tile):
        transmit = [[0] * 64 for _ in range(4)]
        receive = [[0] * 36 for _ in range(64)]
        for v in range(64):
            for t in range(4):
                transmit[t][v] = 65500 if t < (3 * v) % 5 else (0xFFFF if t % 2 else 0)
            for e in range(36):
                receive[v][e] = 1500 if e < (7 * v) % 37 else (0xFFFF if e % 2 else 63999)
        return transmit, [[receive[v][e] for v in range(64)] for e in range(36)]

    def beats():
        for q in range(24):
            yield from constant_gather(-11, tuser=q == 0)

    base = model.run(config, beats(), times, "base")
    weighted = model.run(config, beats(), times, "cw")
    assert base.oow_count == weighted.oow_count
    for v in range(64):
        inside_transmits = (3 * v) % 5
        inside_receivers = (7 * v) % 37
        amplitude = inside_transmits * sum(-11 + e % 6 for e in range(inside_receivers))
        assert weighted.sign_sums[v] == -inside_transmits * inside_receivers, (v, weighted.sign_sums[v])
        assert weighted.amplitude_sums[v] == amplitude & 0xFFFFFFFF
        assert base.voxels[v] == amplitude & 0xFFFFFFFF
        assert weighted.voxels[v] == model.weighted_voxel(amplitude, -inside_transmits * inside_receivers) & 0xFFFFFFFF
    assert weighted.oow_count == 64 * 144 - sum((3 * v) % 5 * ((7 * v) % 37) for v in range(64))
    assert {(3 * v) % 5 * ((7 * v) % 37) for v in range(64)} >= {0, 144}


def test_base_unchanged():
    """Fails with --mutant weighted-base."""
    for name, build in make_cases.CASES.items():
        case = build()
        committed = read_hex(os.path.join(ROOT, "tests", "cases", name, "expect.hex"))
        default = make_cases.expected(case)
        base = make_cases.expected(case, revision="base")
        weighted = make_cases.expected(case, revision="cw")
        assert ["%08X" % word for word in default.voxels] == committed, name
        assert base.voxels == default.voxels, name
        assert weighted.amplitude_sums == base.voxels, name
        assert (weighted.oow_count, weighted.gather_errors) == (base.oow_count, base.gather_errors), name
    try:
        model.run(Config(), iter(()), revision="cw2")
    except ValueError:
        pass
    else:
        raise AssertionError("an unknown revision must raise")


def test_sign_pattern():
    """Fails with --mutant negate."""
    assert model.force_sign(-32768, NON_NEGATIVE) == 32767
    assert model.force_sign(-1, NON_NEGATIVE) == 0
    assert model.force_sign(0, NEGATIVE) == -1
    assert model.force_sign(32767, NEGATIVE) == -32768
    assert model.force_sign(-7, NEGATIVE) == -7 and model.force_sign(7, NON_NEGATIVE) == 7
    assert model.force_sign(-7, AS_GENERATED) == -7
    for mode in (3, 4):
        try:
            model.force_sign(0, mode)
        except ValueError:
            pass
        else:
            raise AssertionError("sign mode %d must raise" % mode)

    modes = [AS_GENERATED, NON_NEGATIVE, NEGATIVE, NEGATIVE, NON_NEGATIVE, AS_GENERATED]
    pattern = model.sign_pattern(modes)
    assert pattern == 0x1A4
    plain = list(model.gather_beats(0x1234, 5, 3, 40))
    forced = list(model.gather_beats(0x1234, 5, 3, 40, pattern))
    for before, after in zip(plain, forced):
        for r, mode in enumerate(modes):
            if mode == AS_GENERATED or (mode == NEGATIVE) == (before[r] < 0):
                assert after[r] == before[r]
            else:
                assert after[r] == -1 - before[r]
        assert after[1] >= 0 and after[4] >= 0 and after[2] < 0 and after[3] < 0

    # a pattern holds from the gather of its event on
    events = [Event(1, SIGN_PATTERN, extra=model.sign_pattern([NEGATIVE] * 6)),
              Event(2, STRAY_TUSER, beat=3), Event(3, SIGN_PATTERN, extra=0)]
    beats = list(model.stream(9, 0, 0, 4, events))
    gathers = [beats[512 * k:512 * (k + 1)] for k in range(4)]
    assert any(sample >= 0 for samples, _, _ in gathers[0] for sample in samples)
    assert all(sample < 0 for gather in gathers[1:3] for samples, _, _ in gather for sample in samples)
    assert any(sample >= 0 for samples, _, _ in gathers[3] for sample in samples)


def test_coherence_case():
    """Fails with --mutant constant and with --mutant signbit."""
    case = make_cases.CW_CASES["coherence"]()
    committed = read_hex(os.path.join(ROOT, "tests", "cases", "cw", "coherence", "expect.hex"))
    result = make_cases.expected(case, revision="cw")
    assert ["%08X" % word for word in result.voxels] == committed

    def tile(values, n):
        return values[64 * n:64 * (n + 1)]

    amplitudes = [model.signed32(value) for value in result.amplitude_sums]
    words = [model.signed32(value) for value in result.voxels]
    assert tile(result.sign_sums, 0) == [144] * 64 and tile(words, 0) == tile(amplitudes, 0)
    assert tile(result.sign_sums, 1) == [-144] * 64 and tile(words, 1) == tile(amplitudes, 1)
    assert min(tile(amplitudes, 0)) > 0 and max(tile(amplitudes, 1)) < 0
    assert tile(result.sign_sums, 2) == [0] * 64 and tile(words, 2) == [0] * 64
    assert all(tile(amplitudes, 2))

    # the window ends inside tiles 3 and 7, whose samples have one sign
    config = case["config"]
    tiles = model.tile_order(config)
    for n, sign_value in ((3, -1), (7, 1)):
        transmit, receive = model.tile_times(config, tiles[n])
        for v in range(64):
            inside = sum(not model.focal_sample([0] * 512, transmit[t][v], receive[e][v], config.window_start)[1]
                         for t in range(4) for e in range(36))
            assert tile(result.sign_sums, n)[v] == sign_value * inside, (n, v)
        assert len(set(tile(result.sign_sums, n))) > 10


# figures

def test_cross_check():
    rays = cross_check.random_rays(random.Random(1), 3000, True)
    for steel in (make_cases.LONGITUDINAL, make_cases.SHEAR):
        errors_true, errors_register, worst_by_shift = cross_check.compare(steel, rays)
        low, high, mean, rms = cross_check.summary(errors_true)
        assert len(errors_true) > 300
        assert -0.4 < low and high < 0.05, (low, high)
        assert rms < 0.1, rms
        assert max(worst_by_shift.get(0, 0), worst_by_shift.get(1, 0)) < 0.05, worst_by_shift
        assert len(worst_by_shift) >= 3, worst_by_shift


def test_schedule():
    assert schedule.steady_period(1, 12)[2][-1] == 35840
    two = schedule.steady_period(2, 12)[2]
    assert min(two) == max(two) and 17920 <= two[-1] <= 18100, two
    assert schedule.steady_period(3, 12)[2][-1] == 16896


# committed vectors

def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == make_cases.HEADER.strip(), path
    return lines[1:]


def test_lane_vectors():
    lines = read_hex(os.path.join(ROOT, "tests", "cases", "lane_rays.hex"))
    assert len(lines) == 1280
    saturated = 0
    shifts = set()
    for line in lines:
        assert len(line) == 29, line
        k, w1, w2, d2n, h2n, p2n = (int(line[4 * i:4 * i + 4], 16) for i in range(6))
        hs = int(line[24], 16)
        time = int(line[25:], 16)
        a, b = model.solve_ray((d2n, h2n, p2n, hs), k)
        assert model.one_way_time(a, b, hs, w1, w2) == time, line
        saturated += time == 0xFFFF
        shifts.add(hs)
    assert saturated > 0 and shifts == set(range(10)), (saturated, shifts)


def test_cases_current():
    for path, lines in make_cases.all_files().items():
        full = os.path.join(ROOT, "tests", "cases", path)
        assert read_hex(full) == lines, "%s differs from the model" % path


def test_saturated_times_stay_outside():
    for name in ("errors", "saturation"):
        case = make_cases.CASES[name]()
        committed = read_hex(os.path.join(ROOT, "tests", "cases", name, "expect.hex"))
        voxels = ["%08X" % word for word in make_cases.expected(case).voxels]
        assert voxels == committed, "%s: saturated one-way times come back into the window" % name


TESTS = [value for name, value in list(globals().items()) if name.startswith("test_")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutant", choices=sorted(MUTANTS))
    arguments = parser.parse_args()

    if arguments.mutant:
        name, replacement = MUTANTS[arguments.mutant]
        setattr(model, name, replacement)
        print("mutant %s: %s replaced" % (arguments.mutant, name))

    failures = 0
    for test in TESTS:
        try:
            test()
        except Exception:
            failures += 1
            print("FAIL %s" % test.__name__)
            traceback.print_exc(limit=-1)
        else:
            print("PASS %s" % test.__name__)
    print("%s: %d of %d tests failed" % ("FAIL" if failures else "PASS", failures, len(TESTS)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
