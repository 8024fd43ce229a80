#!/usr/bin/env python3
"""Weight error of the fixed-point model against floating point"""

import argparse
import importlib.util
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


def weak_last_order(normalized):
    """Factor order of release 1.4.1: the antennas that are not weak, then the weak ones, each in index order."""
    weak = [normalized[t, t][0] < 1024 for t in range(model.ANTENNAS)]
    return ([t for t in range(model.ANTENNAS) if not weak[t]] + [t for t in range(model.ANTENNAS) if weak[t]])


def order_differs(channel, sigma2):
    """Whether the measured model factors the bin in another order than release 1.4.1's rule gives.

    A model without an antenna order (release 1.2 and older) factors in natural order.
    """
    normalized, _ = model.normalize_gram(model.gram(channel, sigma2))
    if hasattr(model, "antenna_order"):
        order = list(model.antenna_order(normalized))
    else:
        order = list(range(model.ANTENNAS))
    return order != weak_last_order(normalized)


def load_model(path):
    spec = importlib.util.spec_from_file_location("chest_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def make_cases(generator):
    return [
        ("typical, |H| about 8000, sigma2 64", lambda: random_channel(generator, 8000), 64),
        ("faded bin 24 dB down, sigma2 64", lambda: random_channel(generator, 500), 64),
        ("faded bin 38 dB down, sigma2 0", lambda: random_channel(generator, 100), 0),
        ("low sigma2 (1), |H| about 8000", lambda: random_channel(generator, 8000), 1),
        ("strong antenna near full scale", lambda: strong_antenna_channel(generator), 64),
        ("one transmit antenna 20 dB down", lambda: random_channel(generator, 8000, [1, 0.1, 1, 1]), 64),
        *[(f"silent transmit antenna {t}", lambda t=t: random_channel(generator, 8000, column_gains(t, 0.0)), 64)
          for t in range(model.ANTENNAS)],
        ("transmit antennas 1 and 3 silent", lambda: random_channel(generator, 8000, [1, 0, 1, 0]), 64),
        *[(f"antenna {t} 20 dB down", lambda t=t: random_channel(generator, 8000, column_gains(t, 0.1)), 64)
          for t in range(model.ANTENNAS)],
        ("antenna 1 20 dB down, sigma2 0", lambda: random_channel(generator, 8000, [1, 0.1, 1, 1]), 0),
        ("antenna 1 40 dB down", lambda: random_channel(generator, 8000, [1, 0.01, 1, 1]), 64),
        *[(f"antenna {t} 20 dB down, sigma2 0", lambda t=t: random_channel(generator, 8000, column_gains(t, 0.1)), 0)
          for t in (0, 2, 3)],
        *[(f"antenna {t} 40 dB down", lambda t=t: random_channel(generator, 8000, column_gains(t, 0.01)), 64)
          for t in (0, 2, 3)],
        *[(f"antenna {a} {first} dB, {b} {second} dB down, sigma2 {sigma2}",
           lambda a=a, b=b, first=first, second=second: random_channel(
               generator, 8000, pair_gains(a, 10 ** (-first / 20), b, 10 ** (-second / 20))), sigma2)
          for first, second in ((40, 20), (30, 10)) for sigma2 in (0, 64)
          for a in range(model.ANTENNAS) for b in range(model.ANTENNAS) if a != b],
    ]


def column_gains(antenna, gain):
    """Column gains with one transmit antenna at the given gain and the others at 1."""
    return [gain if t == antenna else 1.0 for t in range(model.ANTENNAS)]


def pair_gains(first, first_gain, second, second_gain):
    """Column gains with two transmit antennas at the given gains and the others at 1."""
    gains = column_gains(first, first_gain)
    gains[second] = second_gain
    return gains


def main():
    global model
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trials", type=int, default=200, help="bins of each case for each seed")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1])
    parser.add_argument("--model", help="another model file to measure, such as an older release's")
    arguments = parser.parse_args()
    if arguments.model:
        model = load_model(arguments.model)

    # Run every case from a fresh generator for each seed
    errors = {}
    exponents = {}
    reordered = {}
    for seed in arguments.seeds:
        print(f"accuracy: seed {seed}, {arguments.trials} bins a case", file=sys.stderr)
        generator = random.Random(seed)
        for name, make, sigma2 in make_cases(generator):
            for _ in range(arguments.trials):
                channel = make()
                error, exponent = relative_error(channel, sigma2)
                errors.setdefault(name, []).append(error)
                exponents.setdefault(name, set()).add(exponent)
                reordered.setdefault(name, []).append(order_differs(channel, sigma2))

    # Print one row per case; the last column is the share of bins factored in another order than
    # release 1.4.1's rule (strong antennas, then weak ones, each in index order) gives
    print(f"{model.__file__}, seeds {' '.join(map(str, arguments.seeds))}, "
          f"{arguments.trials * len(arguments.seeds)} bins a case")
    print(f"{'case':40} {'median':>9} {'p95':>9} {'max':>9} {'>0.5':>6} {'>2':>6}  {'exponents':10}{'reordered':>10}")
    for name, values in errors.items():
        values = np.array(values)
        print(f"{name:40} {np.median(values):9.2e} {np.percentile(values, 95):9.2e} {values.max():9.2e} "
              f"{100 * np.mean(values > 0.5):5.1f}% {100 * np.mean(values > 2):5.2f}%  "
              f"{min(exponents[name])}..{max(exponents[name])}".ljust(10) + f"{100 * np.mean(reordered[name]):9.1f}%")


if __name__ == "__main__":
    main()
