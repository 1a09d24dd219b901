#!/usr/bin/env python3
import math
import random
import sys

import tfm_model as model
from make_cases import WEDGE, LONGITUDINAL, SHEAR, slowness, velocity_ratio, SAMPLE_PERIOD_US, LU_PER_MM


def fermat_time(element, voxel, wedge_slowness, steel_slowness):
    ex, ey, ez = element
    vx, vy, vz = voxel
    horizontal = math.hypot(vx - ex, vy - ey)
    h = max(-ez, 0.0)
    d = max(vz, 0.0)

    def lengths(s):
        return math.hypot(s * horizontal, h), math.hypot((1 - s) * horizontal, d)

    # the derivative of the path time rises with s, so bisect on its sign
    lo, hi = 0.0, 1.0
    for _ in range(80):
        s = (lo + hi) / 2
        wedge, steel = lengths(s)
        slope = 0.0
        if wedge > 0:
            slope += wedge_slowness * s * horizontal ** 2 / wedge
        if steel > 0:
            slope -= steel_slowness * (1 - s) * horizontal ** 2 / steel
        if slope < 0:
            lo = s
        else:
            hi = s
    wedge, steel = lengths((lo + hi) / 2)
    return wedge_slowness * wedge + steel_slowness * steel


def true_slowness(velocity):
    return 1 / (velocity * SAMPLE_PERIOD_US * LU_PER_MM)


def random_rays(rng, count, steered):
    # probe 3 to 20 mm above the interface, voxels 1 to 50 mm deep and up to
    # 30 mm to the side; steered rays keep the lateral offset within the depth
    rays = []
    while len(rays) < count:
        element = (rng.uniform(-48, 48), rng.uniform(-48, 48), -rng.uniform(96, 640))
        voxel = (rng.uniform(-960, 960), rng.uniform(-960, 960), rng.uniform(32, 1600))
        if steered and math.hypot(voxel[0] - element[0], voxel[1] - element[1]) > voxel[2]:
            continue
        rays.append((tuple(round(c) for c in element), tuple(round(c) for c in voxel)))
    return rays


def compare(steel, rays):
    config = model.Config(velocity_ratio=velocity_ratio(WEDGE, steel), wedge_slowness=slowness(WEDGE),
                          steel_slowness=slowness(steel))
    errors_true = []
    errors_register = []
    worst_by_shift = {}
    for element, voxel in rays:
        fixed = model.ray_time(element, voxel, config)
        if fixed == model.SATURATED:
            continue
        fixed /= 128
        exact = fermat_time(element, voxel, true_slowness(WEDGE), true_slowness(steel))
        quantized = fermat_time(element, voxel, config.wedge_slowness / 65536, config.steel_slowness / 65536)
        errors_true.append(fixed - exact)
        errors_register.append(fixed - quantized)
        hs = model.ray_setup(element, voxel)[3]
        worst_by_shift[hs] = max(worst_by_shift.get(hs, 0.0), abs(fixed - exact))
    return errors_true, errors_register, worst_by_shift


def summary(errors):
    mean = sum(errors) / len(errors)
    rms = math.sqrt(sum(e * e for e in errors) / len(errors))
    return min(errors), max(errors), mean, rms


def main():
    rng = random.Random(0xC805)
    sets = (("steered", random_rays(rng, 10000, True)), ("wide", random_rays(rng, 10000, False)))
    shifts = []
    print("steel velocity  rays     reference        count  min      max      mean     rms   (samples)")
    for label, steel in (("5.9 (L)", LONGITUDINAL), ("3.24 (S)", SHEAR)):
        for name, rays in sets:
            errors_true, errors_register, worst_by_shift = compare(steel, rays)
            for reference, errors in (("true velocities", errors_true), ("register values", errors_register)):
                low, high, mean, rms = summary(errors)
                print("%-15s %-8s %-16s %5d  %+.4f  %+.4f  %+.4f  %.4f" % (
                    label, name, reference, len(errors), low, high, mean, rms))
            shifts.append((label, name, worst_by_shift))
    print()
    print("largest error against the true velocities by hs (samples)")
    for label, name, worst_by_shift in shifts:
        print("%-15s %-8s %s" % (label, name, "  ".join(
            "hs %d: %.4f" % (hs, worst_by_shift[hs]) for hs in sorted(worst_by_shift))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
