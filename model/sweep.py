#!/usr/bin/env python3
"""Error-bound sweep of the bit-exact model against double-precision MGS."""

import argparse
import math
import multiprocessing
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gre_model import CLAMP_ENERGY, score_group
from gen_cases import channel_exponent, gaussian_channel, scale_for, snr_config

BOUND = 0.05
LEVELS = range(6, 16)
SNR_DB = (0, 10, 20, 30)


def reference_energies(channels):
    basis = []
    energies = []
    for channel in channels:
        v = [complex(i_part, q_part) for i_part, q_part in channel]
        for q, q_energy in basis:
            if q_energy == 0:
                continue
            c = sum(qa.conjugate() * va for qa, va in zip(q, v)) / q_energy
            v = [va - c * qa for va, qa in zip(v, q)]
        energy = sum(va.real * va.real + va.imag * va.imag for va in v)
        basis.append((v, energy))
        energies.append(energy)
    return energies


def run_point(task):
    level, snr_db, groups, seed = task
    rng = random.Random(seed)
    mant, shift = snr_config(scale_for(level, snr_db))
    scale = mant * 2.0 ** -shift
    errors = []
    group_errors = []
    flagged = 0
    excluded = 0

    for _ in range(groups):
        size = rng.randint(1, 8)
        channels = [gaussian_channel(rng, level) for _ in range(size)]
        exponents = [channel_exponent(channel) for channel in channels]
        detail = score_group(channels, exponents, mant, shift)
        if detail["range_flag"]:
            flagged += 1
            continue

        total = 0.0
        counted = 0
        for member, exact, exponent in zip(detail["members"], reference_energies(channels), exponents):
            # exact energy in the member's own mantissa units
            if exact * 4.0 ** (exponent - 4) < CLAMP_ENERGY:
                excluded += 1
                continue
            error = member["term"] / 256 - math.log2(1 + scale * exact)
            errors.append(abs(error))
            total += error
            counted += 1
        if counted:
            group_errors.append(abs(total) / counted)

    return dict(level=level, snr_db=snr_db, mant=mant, shift=shift, errors=errors,
                group_errors=group_errors, flagged=flagged, excluded=excluded, groups=groups)


def main():
    parser = argparse.ArgumentParser(description="error bound of the model against double-precision MGS")
    parser.add_argument("--groups", type=int, default=120, help="groups per level and SNR")
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    tasks = [(level, snr_db, args.groups, args.seed * 1000 + 10 * level + index)
             for level in LEVELS for index, snr_db in enumerate(SNR_DB)]
    with multiprocessing.Pool(args.jobs) as pool:
        points = pool.map(run_point, tasks)

    print("%-6s %8s %10s %10s %10s %6s %6s" % (
        "level", "members", "worst", "mean", "group", "flags", "below"))
    worst_all = 0.0
    for level in LEVELS:
        rows = [point for point in points if point["level"] == level]
        errors = [error for point in rows for error in point["errors"]]
        group_errors = [error for point in rows for error in point["group_errors"]]
        worst = max(errors)
        worst_group = max(group_errors)
        worst_all = max(worst_all, worst, worst_group)
        print("2^%-4d %8d %10.5f %10.5f %10.5f %6d %6d" % (
            level, len(errors), worst, sum(errors) / len(errors), worst_group,
            sum(point["flagged"] for point in rows), sum(point["excluded"] for point in rows)))

    print("snr scales: %s" % ", ".join(
        "%d dB" % snr_db for snr_db in SNR_DB))
    print("worst error %.5f bit/s/Hz per member, bound %.2f" % (worst_all, BOUND))
    if worst_all > BOUND:
        print("FAIL: error bound exceeded")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
