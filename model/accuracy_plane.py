#!/usr/bin/env python3
"""Accuracy of the ray arithmetic for lateral offsets in every direction (run A3).

The specified arithmetic (specification, Ray arithmetic) depends on the lateral offset only through
D2 = dx^2 + dy^2. This script searches every integer D2 up to 960^2 (30 mm) that is a sum of two
squares, every voxel depth from 32 to 1,600 LU and every probe height given (96 to 640 LU by
default), and compares each time with a floating-point Fermat solution at the true velocities, as
model/accuracy_grid.py does along one axis. The search runs in the C kernel accuracy_plane.c.

Before the search the kernel is checked against the reference model's ray_time on random voxels
in every direction (and its Fermat times against a bisection in Python), and its grouped search
against a ray-by-ray search of one height; any difference stops the run with exit 1.
"""
import argparse
import math
import multiprocessing
import os
import random
import subprocess
import sys
import tempfile

import tfm_model as model
from make_cases import WEDGE, LONGITUDINAL, SHEAR, velocity_ratio, LU_PER_MM

HERE = os.path.dirname(os.path.abspath(__file__))
RATES = ((40, 0.025), (50, 0.020))
STEELS = (("5.9", LONGITUDINAL), ("3.24", SHEAR))
MAX_OFFSET = 960


def register_slowness(velocity, period_us):
    return round(65536 / (velocity * period_us * LU_PER_MM))


def true_slowness(velocity, period_us):
    return 1 / (velocity * period_us * LU_PER_MM)


def build(folder, broken):
    binary = os.path.join(folder, "accuracy_plane")
    command = ["gcc", "-O2", "-fno-math-errno", "-o", binary, os.path.join(HERE, "accuracy_plane.c"), "-lm"]
    if broken:
        command.insert(1, "-DBROKEN")
    subprocess.run(command, check=True)
    return binary


def rate_arguments(steel, rate_index):
    _, period = RATES[rate_index]
    return [register_slowness(WEDGE, period), register_slowness(steel, period), repr(true_slowness(WEDGE, period)),
            repr(true_slowness(steel, period))]


def search_arguments(steel):
    arguments = [velocity_ratio(WEDGE, steel), repr(WEDGE / steel)]
    for index in range(len(RATES)):
        arguments += rate_arguments(steel, index)
    return [str(a) for a in arguments]


def fermat_time(h, d, lateral, steel, period):
    # bisection on the sign of the path time's slope, as in model/accuracy_grid.py
    lo, hi = 0.0, 1.0
    ratio = WEDGE / steel
    for _ in range(60):
        s = (lo + hi) / 2
        wedge = math.hypot(s * lateral, h)
        path = math.hypot((1 - s) * lateral, d)
        if s / wedge - ratio * (1 - s) / path < 0:
            lo = s
        else:
            hi = s
    s = (lo + hi) / 2
    return true_slowness(WEDGE, period) * math.hypot(s * lateral, h) + \
        true_slowness(steel, period) * math.hypot((1 - s) * lateral, d)


def self_check(binary, samples):
    rng = random.Random(0xA3)
    for label, steel in STEELS:
        for index, (rate, period) in enumerate(RATES):
            config = model.Config(velocity_ratio=velocity_ratio(WEDGE, steel),
                                  wedge_slowness=register_slowness(WEDGE, period),
                                  steel_slowness=register_slowness(steel, period))
            points = []
            while len(points) < samples:
                x = rng.randint(-MAX_OFFSET, MAX_OFFSET)
                y = rng.randint(-MAX_OFFSET, MAX_OFFSET)
                if x * x + y * y <= MAX_OFFSET * MAX_OFFSET:
                    points.append((rng.randint(96, 640), rng.randint(32, 1600), x, y))
            text = "".join("%d %d %d\n" % (h, d, x * x + y * y) for h, d, x, y in points)
            arguments = [str(velocity_ratio(WEDGE, steel)), repr(WEDGE / steel)] + \
                [str(a) for a in rate_arguments(steel, index)]
            output = subprocess.run([binary, "times"] + arguments, input=text, capture_output=True, text=True,
                                    check=True).stdout.split("\n")
            for (h, d, x, y), line in zip(points, output):
                fields = line.split()
                if len(fields) != 2:
                    print("accuracy_plane: unparsed kernel line %r" % line)
                    return False
                time, error = int(fields[0]), float(fields[1])
                expected = model.ray_time((0, 0, -h), (x, y, d), config)
                if time != expected:
                    print("accuracy_plane: %s mm/us %d MS/s, h %d d %d (x %d, y %d): kernel %d, ray_time %d" % (
                        label, rate, h, d, x, y, time, expected))
                    return False
                reference = time / 128 - fermat_time(h, d, math.hypot(x, y), steel, period)
                if abs(reference - error) > 1e-6:
                    print("accuracy_plane: %s mm/us %d MS/s, h %d d %d (x %d, y %d): Fermat error %.9f, bisection %.9f" % (
                        label, rate, h, d, x, y, error, reference))
                    return False
    return True


def parse(output):
    rows = []
    lines = [line for line in output.split("\n") if line]
    if len(lines) != len(RATES):
        raise ValueError("kernel printed %d lines, expected %d" % (len(lines), len(RATES)))
    for line in lines:
        f = line.split()
        if len(f) != 15 or f[0] not in "ab":
            raise ValueError("unparsed kernel line %r" % line)
        rows.append({"count": int(f[1]), "early": float(f[2]), "early_at": tuple(int(v) for v in f[3:7]),
                     "late": float(f[7]), "late_at": tuple(int(v) for v in f[8:11]),
                     "steered": float(f[11]), "steered_at": tuple(int(v) for v in f[12:15])})
    return rows


def run_kernel(job):
    binary, mode, steel, h0, h1 = job
    result = subprocess.run([binary, mode] + search_arguments(steel) + [str(h0), str(h1)], capture_output=True,
                            text=True)
    if result.returncode != 0:
        raise RuntimeError("kernel %s heights %d to %d: exit %d: %s" % (mode, h0, h1, result.returncode,
                                                                       result.stderr.strip()))
    return steel, parse(result.stdout)


def square_pair(d2):
    # one (x, y) with x >= y >= 0 and x^2 + y^2 = d2
    for y in range(0, math.isqrt(d2 // 2) + 1):
        x = math.isqrt(d2 - y * y)
        if x * x + y * y == d2:
            return x, y
    raise ValueError("%d is not a sum of two squares" % d2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--heights", default="96:640", help="first:last probe height in LU")
    parser.add_argument("--check-height", type=int, default=107,
                        help="height whose grouped search is compared with a ray-by-ray search")
    parser.add_argument("--broken", action="store_true", help="build a kernel with a wrong bisection, which the "
                        "checks must reject")
    args = parser.parse_args()
    first, last = (int(v) for v in args.heights.split(":"))
    with tempfile.TemporaryDirectory() as folder:
        binary = build(folder, args.broken)
        if not self_check(binary, 500):
            return 1
        with multiprocessing.Pool(args.jobs) as pool:
            checks = pool.map(run_kernel, [(binary, mode, steel, args.check_height, args.check_height)
                                           for _, steel in STEELS for mode in ("search", "every")])
            for index in range(0, len(checks), 2):
                if checks[index] != checks[index + 1]:
                    print("accuracy_plane: grouped and ray-by-ray searches differ at height %d: %r against %r" % (
                        args.check_height, checks[index], checks[index + 1]))
                    return 1
            print("accuracy_plane: kernel matches ray_time on %d random voxels in every direction a setting, and "
                  "its grouped search the ray-by-ray search at height %d" % (500, args.check_height))
            jobs = [(binary, "search", steel, h, min(h + 3, last)) for _, steel in STEELS
                    for h in range(first, last + 1, 4)]
            worst = {}
            for steel, rows in pool.imap(run_kernel, jobs):
                for (rate, _), row in zip(RATES, rows):
                    entry = worst.setdefault((steel, rate), {"count": 0, "early": 0.0, "early_at": None,
                                                             "late": -1.0, "late_at": None, "steered": 0.0,
                                                             "steered_at": None})
                    entry["count"] += row["count"]
                    if entry["early_at"] is None or row["early"] < entry["early"]:
                        entry["early"], entry["early_at"] = row["early"], row["early_at"]
                    if entry["late_at"] is None or row["late"] > entry["late"]:
                        entry["late"], entry["late_at"] = row["late"], row["late_at"]
                    if entry["steered_at"] is None or row["steered"] < entry["steered"]:
                        entry["steered"], entry["steered_at"] = row["steered"], row["steered_at"]
    print("accuracy: heights %d to %d x depths 32 to 1600 x every D2 up to %d^2 that is a sum of two squares "
          "(LU 1/%d mm), wedge %.2f mm/us" % (first, last, MAX_OFFSET, LU_PER_MM, WEDGE))
    print("steel   rate     rays          most early (h, d, x, y, hs)            latest (h, d, x, y)            "
          "most early, offset <= depth (h, d, x, y)")
    for label, steel in STEELS:
        for rate, _ in RATES:
            entry = worst[(steel, rate)]
            h, d, d2, hs = entry["early_at"]
            x, y = square_pair(d2)
            late_h, late_d, late_d2 = entry["late_at"]
            lx, ly = square_pair(late_d2)
            sh, sd, sd2 = entry["steered_at"]
            sx, sy = square_pair(sd2)
            print("%-7s %2d MS/s %12d  %+.4f at (%d, %d, %d, %d, %d)    %+.4f at (%d, %d, %d, %d)    %+.4f at (%d, %d, %d, %d)" % (
                label, rate, entry["count"], entry["early"], h, d, x, y, hs, entry["late"], late_h, late_d, lx, ly,
                entry["steered"], sh, sd, sx, sy))
    return 0


if __name__ == "__main__":
    sys.exit(main())
