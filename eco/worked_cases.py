#!/usr/bin/env python3
"""Worked cases of the wider L range"""

import argparse
import importlib.util
import inspect
import random
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
MASK32 = (1 << 32) - 1
HADAMARD = [[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]]
INTERMEDIATES = ["V", "L", "factor acc", "y", "forward acc", "z", "x", "back acc", "W"]
TARGET_P95 = 0.2
TARGET_ABOVE_HALF = 0.02


def load(path, name):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# Name each saturation of the model by the source line that calls it

def saturation_sites(model):
    sites = {}
    function = None
    accumulators = 0
    for number, line in enumerate(inspect.getsource(model).splitlines(), 1):
        text = line.strip()
        if text.startswith("def "):
            function = text[4:text.index("(")]
            accumulators = 0
        if "sat(" not in text:
            continue
        if function == "factor":
            sites[number] = "factor acc" if text.startswith("acc_") else "V" if text.startswith("v[") else "L"
        elif function == "solve":
            if text.startswith("acc_"):
                sites[number] = "forward acc" if accumulators < 2 else "back acc"
                accumulators += 1
            else:
                sites[number] = text[0]
        elif function == "normalize_weights":
            sites[number] = "W"
    return sites


class Trace:
    """Largest magnitude before saturation, and saturation count, of each intermediate"""

    def __init__(self, model):
        self.sites = saturation_sites(model)
        self.source = model.__file__
        self.saturate = model.sat
        self.values = {}
        model.sat = self.sat

    def sat(self, value, width):
        frame = sys._getframe(1)
        if frame.f_code.co_name == "csat":
            frame = frame.f_back
        result = self.saturate(value, width)
        site = self.sites.get(frame.f_lineno) if frame.f_code.co_filename == self.source else None
        if site:
            largest, count = self.values.get(site, (0, 0))
            self.values[site] = (max(largest, abs(value)), count + (result != value))
        return result


# Read the number formats back from the model

def fraction_bits(model):
    gram = {(i, j): ((16384, 0) if i == j else (8192, 0) if (i, j) == (1, 0) else (0, 0))
            for i in range(4) for j in range(i + 1)}
    lower, _, _ = model.factor(gram)
    return (2 * lower[1, 0][0]).bit_length() - 1


def offset_constant(model):
    _, exponent = model.normalize_weights([[(1 << 20, 0)] * 4] * 4, 0, 20)
    return 19 - exponent


# Run one bin through a model

def float_weights(channel, sigma2):
    h = np.array([[complex(*channel[r][t]) for t in range(4)] for r in range(4)])
    gram = h.conj().T @ h + 2048 * sigma2 * np.eye(4)
    singular = np.linalg.matrix_rank(gram, tol=1e-9 * max(1.0, np.abs(gram).max())) < 4
    inverse = np.linalg.pinv(gram) if singular else np.linalg.inv(gram)
    return inverse @ h.conj().T, singular


def float_lower(channel, sigma2):
    h = np.array([[complex(*channel[r][t]) for t in range(4)] for r in range(4)])
    gram = h.conj().T @ h + 2048 * sigma2 * np.eye(4)
    lower = np.eye(4, dtype=complex)
    v = np.zeros((4, 4), dtype=complex)
    largest = 0.0
    for j in range(4):
        for i in range(j, 4):
            v[i, j] = gram[i, j] - sum(v[i, k] * np.conj(lower[j, k]) for k in range(j))
        if v[j, j].real <= 0:
            return float("nan")
        for i in range(j + 1, 4):
            lower[i, j] = v[i, j] / v[j, j].real
            largest = max(largest, abs(lower[i, j].real), abs(lower[i, j].imag))
    return largest


def run(model, trace, channel, sigma2):
    q = fraction_bits(model)
    trace.values = {}
    detail = model.invert_bin_detail(channel, sigma2)
    e = detail["shift_count"]
    lz = [shift for _, shift in detail["recips"]]
    widest = max(model.bits(part) for row in detail["xacc"] for value in row for part in value)
    offset = detail["lzmax"] + e - model.channel_shift(e) - offset_constant(model)
    exponent = detail["exponent"]
    shift = exponent - offset

    # Biased shifts that reach round_saturate: lane results, then the normalizer
    lane_shifts = [29 - q - shift_j + 15 for shift_j in lz] + [17 - e + 15, q + 15, 16 + 15]
    exact, singular = float_weights(channel, sigma2)
    fixed = np.array([[complex(*detail["weights"][t][r]) for r in range(4)] for t in range(4)])
    fixed *= 2.0 ** (exponent - 31)
    norm = np.linalg.norm(exact)
    error = np.linalg.norm(fixed - exact) / norm if norm > 0 else np.linalg.norm(fixed)
    largest_l = max(max(abs(v[0]), abs(v[1])) for v in detail["lower"].values()) / 2 ** q
    return {"q": q, "e": e, "lz": lz, "D": detail["diagonal"], "offset": offset, "s_min": max(0, widest - 16),
            "exponent": exponent, "shift": shift, "lane_shifts": lane_shifts, "error": error,
            "singular": singular, "largest_l": largest_l, "values": dict(trace.values)}


# Cases

def gauss_channel(generator, scale, column_gain=(1, 1, 1, 1), row_gain=(1, 1, 1, 1), saturate=None):
    return [[tuple(saturate(int(generator.gauss(0, scale * column_gain[t] * row_gain[r])), 16) for _ in range(2))
             for t in range(4)] for r in range(4)]


def weak(position, decibels):
    gains = [1.0] * 4
    gains[position] = 10 ** (-decibels / 20)
    return gains


def cases(saturate):
    generator = random.Random(7)

    def channel(*arguments, **keywords):
        return gauss_channel(generator, *arguments, saturate=saturate, **keywords)

    orthogonal = [[(32760 * HADAMARD[r][t], 32760 * HADAMARD[r][t]) for t in range(4)] for r in range(4)]
    rank_one = [[(32760, 32760)] * 4 for _ in range(4)]
    typical = channel(8000)
    equal = channel(8000)
    for r in range(4):
        equal[r][1] = equal[r][0]
    silent = channel(8000)
    for r in range(4):
        silent[r][2] = (0, 0)
    strong = channel(3000)
    for r in range(4):
        strong[r][0] = (20000, 20000)
    negative_pivot = [[(6871, 14), (-264, -371), (2707, -3338), (339, 8840)],
                      [(11243, 13253), (-794, -32), (-10189, -8502), (-11091, -3164)],
                      [(-3573, -7782), (-77, 406), (-4064, -6652), (6134, -1849)],
                      [(1753, -8436), (446, 658), (-8319, -8602), (-3292, 4683)]]

    # Name, channel, sigma2, error bound (None for a limit case without one)
    listed = [
        ("typical", typical, 64, 0.02),
        ("typical", typical, 0, 0.02),
        ("typical", typical, 65535, 0.02),
        ("column 0 strongest (lz 0)", channel(8000, (1.5, 1, 1, 1)), 64, 0.02),
        ("full scale, orthogonal", orthogonal, 64, 0.02),
        ("full scale, orthogonal (e 1)", orthogonal, 65535, 0.02),
        ("faded 38 dB", channel(100), 65535, 0.05),
        ("strong antenna near full scale", strong, 64, 0.2),
    ]
    for position in range(4):
        listed.append((f"transmit {position} 20 dB down", channel(8000, weak(position, 20)), 64, TARGET_P95))
    listed += [
        ("transmit 2 20 dB down", channel(8000, weak(2, 20)), 0, TARGET_P95),
        ("receive 1 20 dB down", channel(8000, row_gain=weak(1, 20)), 64, 0.2),
        ("receive 1 40 dB down", channel(8000, row_gain=weak(1, 40)), 64, 0.2),
        ("full scale, rank one (D 1, lz 14)", rank_one, 64, None),
        ("full scale, rank one", rank_one, 0, None),
        ("equal columns 0 and 1", equal, 64, None),
        ("equal columns 0 and 1", equal, 0, None),
        ("silent transmit antenna 2", silent, 64, None),
        ("silent transmit antenna 2", silent, 0, None),
        ("all zero (e 32)", [[(0, 0)] * 4 for _ in range(4)], 0, None),
        ("all 1+1j (e 32)", [[(1, 1)] * 4 for _ in range(4)], 0, None),
        ("transmit 1 20 dB down, negative pivot", negative_pivot, 0, None),
    ]
    for position in range(4):
        listed.append((f"transmit {position} 40 dB down", channel(8000, weak(position, 40)), 64, None))
    listed.append(("transmit 0 40 dB down", channel(8000, weak(0, 40)), 0, None))
    return listed


# round_saturate of the arithmetic package, as written

def round_saturate(value, amount):
    value &= MASK32
    sign = value >> 31
    extended = ((value << 16) >> 1) & ((1 << 48) - 1)
    extended = (extended & ~(1 << 47)) | (sign << 47)
    if sign:
        extended -= 1 << 48
    window = (extended >> amount) & 0xFFFF
    magnitude = value ^ (MASK32 if sign else 0)
    kept_mask = ~(((1 << amount) & MASK32) - 1) & MASK32
    if amount == 32:
        kept_mask = 0
    fits = (magnitude & kept_mask) == 0
    half = amount >= 16 and (value >> ((amount - 16) & 31)) & 1
    sticky_mask = ((((1 << ((amount - 16) & 63)) & MASK32) - 1) & MASK32) if amount >= 17 else 0
    round_up = bool(half) and ((value & sticky_mask) != 0 or bool(window & 1))
    if not fits:
        return 0x8000 if sign else 0x7FFF
    if window == 0x7FFF and round_up:
        return 0x7FFF
    return (window + round_up) & 0xFFFF


def shift_values(seed, at_33):
    generator = random.Random(seed)
    values = []
    for amount in range(34):
        shift = max(amount - 15, 0)
        for _ in range(at_33 if amount == 33 else 3000):
            kind = generator.randrange(4)
            if kind == 0:
                value = generator.randrange(-2 ** 31, 2 ** 31)
            elif kind == 1:
                value = generator.randrange(-2 ** min(amount + 1, 31), 2 ** min(amount + 1, 31))
            elif kind == 2:
                # Place the value at or next to a rounding tie
                tie = 1 << max(shift - 1, 0)
                value = (generator.randrange(-2 ** 13, 2 ** 13) << shift) + generator.choice([0, tie, -tie, tie + 1])
            else:
                value = generator.choice([-2 ** 31, 2 ** 31 - 1, 0, -1, 1])
            values.append((min(max(value, -2 ** 31), 2 ** 31 - 1), amount))
    return values


def simulate(package, values):
    """Results of round_saturate compiled from the package with Verilator"""
    if not shutil.which("verilator"):
        return None
    with tempfile.TemporaryDirectory() as folder:
        wrapper = Path(folder, "round_wrapper.sv")
        wrapper.write_text("module round_wrapper import chest_arith_pkg::*; (input logic [31:0] value,\n"
                           "  input logic [5:0] amount, output logic [15:0] result);\n"
                           "  assign result = round_saturate(value, amount);\nendmodule\n")
        driver = Path(folder, "driver.cpp")
        driver.write_text('#include "Vround_wrapper.h"\n#include <cstdio>\nint main() {\n'
                          '  Vround_wrapper top;\n  unsigned value, amount;\n'
                          '  while (scanf("%x %u", &value, &amount) == 2) {\n'
                          '    top.value = value;\n    top.amount = amount;\n    top.eval();\n'
                          '    printf("%04x\\n", top.result);\n  }\n  return 0;\n}\n')
        build = subprocess.run(["verilator", "--cc", "--exe", "--build", "-j", "4", "-Wno-fatal",
                                "--top-module", "round_wrapper", "--Mdir", str(Path(folder, "obj")),
                                str(Path(package).resolve()), str(wrapper), str(driver), "-o", "round"],
                               capture_output=True, text=True)
        if build.returncode:
            print(build.stderr[-2000:])
            return None
        text = "".join(f"{value & MASK32:08x} {amount}\n" for value, amount in values)
        output = subprocess.run([str(Path(folder, "obj", "round"))], input=text, capture_output=True, text=True)
        return [int(word, 16) for word in output.stdout.split()]


# Weak transmit antenna at every position, against the accuracy target

def weak_positions(models, decibels, sigma2, judged):
    failed = False
    for position in range(4):
        errors = {name: [] for name, _, _ in models}
        for seed in range(1, 6):
            generator = random.Random(seed)
            for _ in range(200):
                channel = gauss_channel(generator, 8000, weak(position, decibels), saturate=models[0][1].sat)
                for name, model, trace in models:
                    errors[name].append(run(model, trace, channel, sigma2)["error"])
        line = f"  transmit {position} {decibels} dB down, sigma2 {sigma2}:"
        for name, _, _ in models:
            values = np.array(errors[name])
            line += (f"  {name} p95 {np.percentile(values, 95):.3g}, above 0.5 {100 * np.mean(values > 0.5):.1f}%, "
                     f"above 2 {100 * np.mean(values > 2):.1f}%")
        patched = np.array(errors[models[0][0]])
        broken = judged and (np.percentile(patched, 95) > TARGET_P95 or np.mean(patched > 0.5) > TARGET_ABOVE_HALF)
        print(line + ("  TARGET MISSED" if broken else ""))
        failed |= broken
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="patched model, build/chest_eco1/src/model/chest_model.py after make eco-src")
    parser.add_argument("--release", default=str(ROOT / "model" / "chest_model.py"))
    parser.add_argument("--package", help="patched chest_arith_pkg.sv, to compile round_saturate with Verilator")
    parser.add_argument("--weak-positions", action="store_true",
                        help="run the 20 dB accuracy target with the weak antenna at each position")
    arguments = parser.parse_args()

    patched = load(arguments.patched, "patched_model")
    release = load(arguments.release, "release_model")
    models = [("patched", patched, Trace(patched)), ("release", release, Trace(release))]
    failures = []

    # Check the number formats of the change
    q = fraction_bits(patched)
    constant = offset_constant(patched)
    print(f"formats: patched L in Q{q}, weight offset constant {constant}; "
          f"release L in Q{fraction_bits(release)}, constant {offset_constant(release)}")
    if q != 11 or constant != 11:
        failures.append("patched model is not in Q11 with offset lzmax + e - sh - 11")

    # Compare round_saturate with the model's rnd and sat at every biased shift from 0 to 33
    values = shift_values(3, 100000)
    expected = [patched.sat(patched.rnd(value, amount - 15), 16) & 0xFFFF for value, amount in values]
    wrong = sum(round_saturate(value, amount) != result for (value, amount), result in zip(values, expected))
    at_33 = sum(amount == 33 for _, amount in values)
    print(f"round_saturate as written: {len(values)} values, {at_33} at amount 33, {wrong} differ from rnd and sat")
    if wrong:
        failures.append("round_saturate differs from rnd and sat")
    if arguments.package:
        simulated = simulate(arguments.package, values)
        if simulated is None or len(simulated) != len(values):
            failures.append("round_saturate could not be simulated")
        else:
            wrong = sum(a != b for a, b in zip(simulated, expected))
            print(f"round_saturate simulated from {arguments.package}: {wrong} of {len(values)} differ")
            if wrong:
                failures.append("simulated round_saturate differs from rnd and sat")

    # Run every case through both models
    print(f"{'case':42} {'sigma2':>6} {'model':8} {'e':>2} {'lz':>11} {'o':>3} {'smin':>4} {'ex':>2} {'s':>3} "
          f"{'shift':>6} {'|L|':>6} {'float':>6} {'error':>8}  saturated")
    largest = {(label, clean): {} for label, _, _ in models for clean in (True, False)}
    for name, channel, sigma2, bound in cases(release.sat):
        ideal = float_lower(channel, sigma2)
        for label, model, trace in models:
            result = run(model, trace, channel, sigma2)
            saturated = {site: result["values"][site][1] for site in INTERMEDIATES
                         if result["values"].get(site, (0, 0))[1]}
            seen = largest[label, bound is not None]
            for site, (value, _) in result["values"].items():
                seen[site] = max(seen.get(site, 0), value)
            lz = ",".join(str(shift) for shift in result["lz"])
            print(f"{name:42} {sigma2:6} {label:8} {result['e']:2} {lz:>11} {result['offset']:3} "
                  f"{result['s_min']:4} {result['exponent']:2} {result['shift']:3} "
                  f"{min(result['lane_shifts'])}..{max(result['lane_shifts']):<3} {result['largest_l']:6.3g} "
                  f"{ideal:6.3g} {result['error']:8.3g}  {saturated or '-'}")
            if label != "patched":
                continue

            # Hold the patched model to its ranges, and a clean case to its error bound
            shifts = result["lane_shifts"] + [result["shift"] + 15]
            if min(shifts) < 0 or max(shifts) > 33:
                failures.append(f"{name}: biased shift {min(shifts)}..{max(shifts)} outside 0..33")
            if not 0 <= result["exponent"] <= 15:
                failures.append(f"{name}: exponent {result['exponent']}")
            if bound is not None and saturated:
                failures.append(f"{name}: saturates {saturated}")
            if bound is not None and result["error"] > bound:
                failures.append(f"{name}: error {result['error']:.3g} above {bound}")

    # Report the largest magnitude of each intermediate before saturation
    for (label, clean), seen in largest.items():
        kind = "clean cases" if clean else "limit cases"
        print(f"largest, {label}, {kind}: " + ", ".join(f"{site} {seen.get(site, 0)}" for site in INTERMEDIATES))

    if arguments.weak_positions:
        print("accuracy target, 1000 bins a position (seeds 1 to 5):")
        if weak_positions(models, 20, 64, True):
            failures.append("20 dB target missed at one position at least")
        print("the same without noise term, not judged:")
        weak_positions(models, 20, 0, False)

    for failure in failures:
        print(f"FAIL {failure}")
    print("WORKED CASES FAIL" if failures else "WORKED CASES PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
