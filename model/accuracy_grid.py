#!/usr/bin/env python3
import argparse
import math
import multiprocessing
import random
import sys

import numpy

import tfm_model as model
from make_cases import WEDGE, LONGITUDINAL, SHEAR, velocity_ratio, LU_PER_MM

# every integer probe height, voxel depth and lateral offset along one axis, in LU
HEIGHTS = range(96, 641)
DEPTHS = range(32, 1601)
OFFSETS = range(0, 961)
RATES = ((40, 0.025), (50, 0.020))
STEELS = (("5.9", LONGITUDINAL), ("3.24", SHEAR))


def register_slowness(velocity, period_us):
    return round(65536 / (velocity * period_us * LU_PER_MM))


def true_slowness(velocity, period_us):
    return 1 / (velocity * period_us * LU_PER_MM)


def setup(h, d, lateral):
    d2 = lateral * lateral
    h2 = numpy.full_like(d2, h * h)
    p2 = d * d
    m = d2 | h2 | p2
    e = numpy.zeros_like(m)
    for _ in range(10):
        e = numpy.where((m >> e) >= 1 << 16, e + 2, e)
    return d2 >> e, h2 >> e, p2 >> e, e // 2


def evaluate(s, d2n, h2n, p2n, k):
    t = 65536 - s
    s2 = (s * s) >> 16
    t2 = (t * t) >> 16
    sd = (s2 * d2n) >> 16
    td = (t2 * d2n) >> 16
    tk = (t2 * k) >> 16
    a = td + p2n
    b = sd + h2n
    return s2 * a < tk * b, a, b


def isqrt(values):
    roots = numpy.floor(numpy.sqrt(values.astype(numpy.float64))).astype(numpy.int64)
    roots = numpy.where(roots * roots > values, roots - 1, roots)
    return numpy.where((roots + 1) * (roots + 1) <= values, roots + 1, roots)


def fixed_lengths(h, d, lateral, k):
    d2n, h2n, p2n, hs = setup(h, d, lateral)
    lo = numpy.zeros_like(d2n)
    hi = numpy.full_like(d2n, 65536)
    for _ in range(12):
        s = (lo + hi) >> 1
        below, _, _ = evaluate(s, d2n, h2n, p2n, k)
        lo = numpy.where(below, s, lo)
        hi = numpy.where(below, hi, s)
    _, a, b = evaluate((lo + hi) >> 1, d2n, h2n, p2n, k)
    return isqrt(b << 14), isqrt(a << 14), hs


def fermat_lengths(h, d, lateral, ratio):
    # the path time's slope in s rises, so bisect on its sign; ratio is steel over wedge slowness
    horizontal = lateral.astype(numpy.float64)
    lo = numpy.zeros_like(horizontal)
    hi = numpy.ones_like(horizontal)
    for _ in range(52):
        s = (lo + hi) / 2
        wedge = numpy.hypot(s * horizontal, h)
        steel = numpy.hypot((1 - s) * horizontal, d)
        slope = s / wedge - ratio * (1 - s) / steel
        lo = numpy.where(slope < 0, s, lo)
        hi = numpy.where(slope < 0, hi, s)
    s = (lo + hi) / 2
    return numpy.hypot(s * horizontal, h), numpy.hypot((1 - s) * horizontal, d)


def slab(job):
    steel, h = job
    k = velocity_ratio(WEDGE, steel)
    depth, lateral = numpy.meshgrid(numpy.array(DEPTHS, dtype=numpy.int64), numpy.array(OFFSETS, dtype=numpy.int64),
                                    indexing="ij")
    depth = depth.ravel()
    lateral = lateral.ravel()
    r1, r2, hs = fixed_lengths(h, depth, lateral, k)
    wedge, steel_path = fermat_lengths(float(h), depth.astype(numpy.float64), lateral, WEDGE / steel)
    results = []
    for rate, period in RATES:
        w1 = register_slowness(WEDGE, period)
        w2 = register_slowness(steel, period)
        t1 = ((r1 * w1) << hs) >> 16
        t2 = ((r2 * w2) << hs) >> 16
        fixed = t1 + t2
        valid = fixed < model.SATURATED
        exact = true_slowness(WEDGE, period) * wedge + true_slowness(steel, period) * steel_path
        error = numpy.where(valid, fixed / 128 - exact, 0.0)
        early = int(numpy.argmin(error))
        late = int(numpy.argmax(error))
        steered = valid & (lateral <= depth)
        error_steered = numpy.where(steered, error, 0.0)
        early_steered = int(numpy.argmin(error_steered))
        results.append((rate, int(valid.sum()), float(error[early]), (h, int(depth[early]), int(lateral[early]),
                        int(hs[early])), float(error[late]), float(error_steered[early_steered]),
                        (h, int(depth[early_steered]), int(lateral[early_steered]))))
    return steel, results


def self_check(samples):
    # the vectorized arithmetic against the reference model on random grid points
    rng = random.Random(0xA11)
    for _, steel in STEELS:
        for _, period in RATES:
            config = model.Config(velocity_ratio=velocity_ratio(WEDGE, steel),
                                  wedge_slowness=register_slowness(WEDGE, period),
                                  steel_slowness=register_slowness(steel, period))
            for _ in range(samples):
                h = rng.choice(HEIGHTS)
                d = rng.choice(DEPTHS)
                lateral = rng.choice(OFFSETS)
                r1, r2, hs = fixed_lengths(h, numpy.array([d]), numpy.array([lateral]), config.velocity_ratio)
                fixed = min(((int(r1[0]) * config.wedge_slowness) << int(hs[0]) >> 16)
                            + ((int(r2[0]) * config.steel_slowness) << int(hs[0]) >> 16), model.SATURATED)
                expected = model.ray_time((0, 0, -h), (lateral, 0, d), config)
                if fixed != expected:
                    print("accuracy: mismatch at h %d, d %d, offset %d: %d against %d" % (h, d, lateral, fixed, expected))
                    return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--heights", type=int, default=0, help="only every n-th height, 0 for all")
    args = parser.parse_args()
    if not self_check(500):
        return 1
    heights = list(HEIGHTS)[::args.heights] if args.heights else list(HEIGHTS)
    jobs = [(steel, h) for _, steel in STEELS for h in heights]
    worst = {}
    with multiprocessing.Pool(args.jobs) as pool:
        for steel, results in pool.imap_unordered(slab, jobs, chunksize=4):
            for rate, count, early, early_at, late, early_steered, steered_at in results:
                entry = worst.setdefault((steel, rate), {"count": 0, "early": 0.0, "early_at": None, "late": -1.0,
                                                         "steered": 0.0, "steered_at": None})
                entry["count"] += count
                if early < entry["early"]:
                    entry["early"], entry["early_at"] = early, early_at
                entry["late"] = max(entry["late"], late)
                if early_steered < entry["steered"]:
                    entry["steered"], entry["steered_at"] = early_steered, steered_at
    print("accuracy: %d heights x %d depths x %d offsets (LU 1/%d mm), wedge %.2f mm/us" % (
        len(heights), len(DEPTHS), len(OFFSETS), LU_PER_MM, WEDGE))
    print("steel   rate     rays         most early (h, d, offset, hs)        latest     most early, offset <= depth (h, d, offset)")
    for label, steel in STEELS:
        for rate, _ in RATES:
            entry = worst[(steel, rate)]
            print("%-7s %2d MS/s %11d  %+.4f at %-22s %+.4f    %+.4f at %s" % (
                label, rate, entry["count"], entry["early"], entry["early_at"], entry["late"], entry["steered"],
                entry["steered_at"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
