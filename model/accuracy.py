#!/usr/bin/env python3
"""Weight error of the fixed-point model against floating point"""

import argparse
import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import chest_model as model  # noqa: E402


def random_channel(generator, scale, column_gain=None):
    gains = column_gain or [1.0] * model.ANTENNAS
    return [[(model.sat(int(generator.gauss(0, scale * gains[t])), 16),
              model.sat(int(generator.gauss(0, scale * gains[t])), 16)) for t in range(model.ANTENNAS)]
            for _ in range(model.ANTENNAS)]


def strong_antenna_channel(generator):
    """One transmit antenna at 20,000 + 20,000j on every receive antenna, the others random at about 3000."""
    channel = random_channel(generator, 3000)
    for r in range(model.ANTENNAS):
        channel[r][0] = (20000, 20000)
    return channel


def relative_error(channel, sigma2):
    weights, exponent = model.invert_bin(channel, sigma2)
    h = np.array([[complex(*channel[r][t]) for t in range(model.ANTENNAS)] for r in range(model.ANTENNAS)])
    gram = h.conj().T @ h + 8 * 256 * sigma2 * np.eye(model.ANTENNAS)
    exact = np.linalg.solve(gram, h.conj().T)
    fixed = np.array([[complex(*weights[t][r]) for r in range(model.ANTENNAS)] for t in range(model.ANTENNAS)])
    fixed *= 2.0 ** (exponent - 31)
    return np.linalg.norm(fixed - exact) / np.linalg.norm(exact), exponent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trials", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)

    cases = [
        ("typical, |H| about 8000, sigma2 64", lambda: random_channel(generator, 8000), 64),
        ("faded bin 24 dB down, sigma2 64", lambda: random_channel(generator, 500), 64),
        ("faded bin 38 dB down, sigma2 0", lambda: random_channel(generator, 100), 0),
        ("low sigma2 (1), |H| about 8000", lambda: random_channel(generator, 8000), 1),
        ("strong antenna near full scale", lambda: strong_antenna_channel(generator), 64),
        ("one transmit antenna 20 dB down", lambda: random_channel(generator, 8000, [1, 0.1, 1, 1]), 64),
    ]

    # Print one row per case
    print(f"{'case':40} {'median':>9} {'p95':>9} {'max':>9}  exponents")
    for name, make, sigma2 in cases:
        errors = []
        exponents = set()
        for _ in range(arguments.trials):
            error, exponent = relative_error(make(), sigma2)
            errors.append(error)
            exponents.add(exponent)
        errors = np.array(errors)
        print(f"{name:40} {np.median(errors):9.2e} {np.percentile(errors, 95):9.2e} {errors.max():9.2e}  "
              f"{min(exponents)}..{max(exponents)}")


if __name__ == "__main__":
    main()
