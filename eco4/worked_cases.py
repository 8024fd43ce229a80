#!/usr/bin/env python3
"""Worked cases of the factorization's antenna order"""

import argparse
import importlib.util
import itertools
import os
import random
import re
import sys
from pathlib import Path

# Keep the linear algebra on one thread, since the matrices are 4x4
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
ANTENNAS = 4
NATURAL = (0, 1, 2, 3)
ORDERS = list(itertools.permutations(range(ANTENNAS)))
HADAMARD = [[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]]
NEGATIVE_PIVOT = [[(6871, 14), (-264, -371), (2707, -3338), (339, 8840)],
                  [(11243, 13253), (-794, -32), (-10189, -8502), (-11091, -3164)],
                  [(-3573, -7782), (-77, 406), (-4064, -6652), (6134, -1849)],
                  [(1753, -8436), (446, 658), (-8319, -8602), (-3292, 4683)]]

# Targets of release 1.4 and the widths of release 1.2's scale step
E2_BOUND = 1.0
S8_P95 = 0.35
S8_ABOVE_HALF = 0.02
S8_LARGEST = 2.0
SCALE_LIMIT = 7
STORE_RANGE = (2, 9)
CLEAN_ROW_ERROR = 0.1
WORSE = 1.1

# Bits of the control register that the gate change steers, as pairs of (high, low) bits
STEERED_FIELDS = [("address_f0", (3, 2)), ("address_f0", (1, 0)), ("address_f1", (3, 2)), ("address_f1", (1, 0)),
                  ("address_s0", (1, 0)), ("address_s1", (1, 0)), ("address_s2", (1, 0)),
                  ("recip_index", (1, 0)), ("write_f[1].entry", (3, 2)), ("write_f[1].entry", (1, 0)),
                  ("write_f[0].entry", (3, 2)), ("write_f[0].entry", (1, 0)), ("write_s[1].entry", (1, 0)),
                  ("write_s[0].entry", (1, 0)), ("write_buffer.entry", (3, 2))]

failures = []


def say(text=""):
    print(text, flush=True)


def check(condition, text):
    say(f"  {'PASS' if condition else 'FAIL'} {text}")
    if not condition:
        failures.append(text)


def load(path, name):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# Floating-point reference and errors

def float_weights(channel, sigma2):
    h = np.array([[complex(*channel[r][t]) for t in range(ANTENNAS)] for r in range(ANTENNAS)])
    gram = h.conj().T @ h + 2048 * sigma2 * np.eye(ANTENNAS)
    try:
        return np.linalg.solve(gram, h.conj().T)
    except np.linalg.LinAlgError:
        return np.linalg.pinv(gram) @ h.conj().T


def true_weights(weights, exponent):
    return np.array([[complex(*weights[t][r]) for r in range(ANTENNAS)] for t in range(ANTENNAS)]) * 2.0 ** (exponent - 31)


def relative(fixed, exact):
    norm = np.linalg.norm(exact)
    return np.linalg.norm(fixed - exact) / norm if norm > 0 else np.linalg.norm(fixed)


def error_of(model, channel, sigma2):
    weights, exponent = model.invert_bin(channel, sigma2)
    return relative(true_weights(weights, exponent), float_weights(channel, sigma2))


# Count the saturations of L, z and x by the model line that saturates

class Saturations:
    def __init__(self, model):
        self.model = model
        self.sites = {}
        function = None
        for number, line in enumerate(Path(model.__file__).read_text().splitlines(), 1):
            text = line.strip()
            if text.startswith("def "):
                function = text[4:text.index("(")]
            if function == "factor" and text.startswith("lower[i, j] ="):
                self.sites[number] = "L"
            elif function == "solve" and text.startswith("z = ["):
                self.sites[number] = "z"
            elif function == "solve" and text.startswith("x[i] ="):
                self.sites[number] = "x"
        self.saturate = model.sat
        self.counts = {}
        self.largest = {}
        model.sat = self.sat

    def sat(self, value, width):
        frame = sys._getframe(1)
        if frame.f_code.co_name == "csat":
            frame = frame.f_back
        result = self.saturate(value, width)
        site = self.sites.get(frame.f_lineno) if frame.f_code.co_filename == self.model.__file__ else None
        if site:
            self.largest[site] = max(self.largest.get(site, 0), abs(value))
            if result != value:
                self.counts[site] = self.counts.get(site, 0) + 1
        return result

    def reset(self):
        self.counts = {}
        self.largest = {}


# Inversion of release 1.4 in a given antenna order

def invert_in_order(model, channel, sigma2, order):
    normalized, shift_count = model.normalize_gram(model.gram(channel, sigma2))
    lower, diagonal, recips = model.factor(model.reorder_gram(normalized, list(order)))
    solved, lzref = model.solve(model.reorder_channel(channel, list(order)), lower, recips, shift_count)
    weights, exponent = model.normalize_weights(model.restore_rows(solved, list(order)), lzref, shift_count)
    return weights, exponent, {"lower": lower, "diagonal": diagonal, "recips": recips, "lzref": lzref,
                               "shift_count": shift_count}


def decision(model, channel, sigma2):
    normalized, shift_count = model.normalize_gram(model.gram(channel, sigma2))
    noise = model.sat(model.rnd(sigma2 * 256, 17 - shift_count), 16)
    diagonal = [normalized[t, t][0] for t in range(ANTENNAS)]
    return diagonal, noise, tuple(model.antenna_order(normalized))


def decode_burst(words):
    """W[t][r] from the 8 beats, reading beat k as row k >> 1."""
    def field(word):
        real, imag = word & 0xFFFF, word >> 16
        return (real - (real >> 15 << 16), imag - (imag >> 15 << 16))
    rows = [[None] * ANTENNAS for _ in range(ANTENNAS)]
    for beat, word in enumerate(words):
        rows[beat >> 1][2 * (beat & 1)] = field(word & 0xFFFFFFFF)
        rows[beat >> 1][2 * (beat & 1) + 1] = field(word >> 32)
    return rows


# Channels

def gauss_channel(generator, scale, gains=(1, 1, 1, 1)):
    return [[tuple(max(-32768, min(32767, int(generator.gauss(0, scale * gains[t])))) for _ in range(2))
             for t in range(ANTENNAS)] for _ in range(ANTENNAS)]


def column_gains(positions, gain):
    return [gain if t in positions else 1.0 for t in range(ANTENNAS)]


def threshold_channel(model, generator, antenna, target, sigma2):
    """A channel whose antenna has a normalized Gram diagonal of exactly target."""
    for _ in range(400):
        base = gauss_channel(generator, 8000)
        direction = [(generator.gauss(0, 1), generator.gauss(0, 1)) for _ in range(ANTENNAS)]

        def channel_at(scale):
            return [[(round(direction[r][0] * scale), round(direction[r][1] * scale)) if t == antenna else base[r][t]
                     for t in range(ANTENNAS)] for r in range(ANTENNAS)]

        def diagonal(scale):
            return decision(model, channel_at(scale), sigma2)[0][antenna]

        low, high = 0.0, 4000.0
        if diagonal(high) < target or diagonal(low) >= target:
            continue
        for _ in range(50):
            middle = (low + high) / 2
            low, high = (middle, high) if diagonal(middle) < target else (low, middle)
        if diagonal(high) == target:
            return channel_at(high)
    raise SystemExit(f"worked cases: no channel with a normalized diagonal of {target}")


def row_errors(weights, exponent, exact):
    fixed = true_weights(weights, exponent)
    return [relative(fixed[t], exact[t]) for t in range(ANTENNAS)]


def line_of(name, sigma2, release, tested):
    """One case through both models: decision, exponent and error."""
    diagonal, noise, order = decision(tested, release[1], sigma2)
    error_release = error_of(release[0], release[1], sigma2)
    error_tested = error_of(tested, release[1], sigma2)
    _, exponent_release = release[0].invert_bin(release[1], sigma2)
    _, exponent_tested = tested.invert_bin(release[1], sigma2)
    say(f"  {name:44} sigma2 {sigma2:5}: Gn diag {'/'.join(map(str, diagonal)):23} n {noise:5} "
        f"order {''.join(map(str, order))}  ex {exponent_release:2}/{exponent_tested:2}  "
        f"error 1.2 {error_release:8.3g}  1.4 {error_tested:8.3g}")
    return error_release, error_tested, order


# Case 1: the decision at its threshold and at its limits

def case_threshold(release, tested):
    say("case 1: the decision at the threshold, equal, silent and zero bins")
    generator = random.Random(41)
    for sigma2 in (64, 0):
        for antenna in range(ANTENNAS):
            for target in (1023, 1024):
                channel = threshold_channel(tested, generator, antenna, target, sigma2)
                diagonal, _, order = decision(tested, channel, sigma2)
                same = tested.invert_bin(channel, sigma2) == release.invert_bin(channel, sigma2)
                expected = NATURAL if target == 1024 else tuple([t for t in NATURAL if t != antenna] + [antenna])
                _, error_tested, _ = line_of(f"antenna {antenna} at {target}", sigma2, (release, channel), tested)
                check(order == expected and diagonal[antenna] == target,
                      f"antenna {antenna} at {target}, sigma2 {sigma2}: order {''.join(map(str, order))}")
                if expected == NATURAL:
                    check(same, f"antenna {antenna} at {target}, sigma2 {sigma2}: weights of release 1.2")

    # Equal weak antennas: the tie is broken by index, and the swapped order gives about the same error
    for pair in itertools.combinations(range(ANTENNAS), 2):
        channel = gauss_channel(generator, 8000)
        weak = [(generator.gauss(0, 800), generator.gauss(0, 800)) for _ in range(ANTENNAS)]
        for r in range(ANTENNAS):
            channel[r][pair[0]] = (round(weak[r][0]), round(weak[r][1]))
            channel[r][pair[1]] = (-round(weak[(r + 1) % 4][1]), round(weak[(r + 1) % 4][0]))
        for sigma2 in (64, 0):
            diagonal, _, order = decision(tested, channel, sigma2)
            _, error_tested, _ = line_of(f"antennas {pair[0]} and {pair[1]} equally weak", sigma2,
                                         (release, channel), tested)
            swapped = tuple(order[:2]) + (order[3], order[2])
            exact = float_weights(channel, sigma2)
            weights, exponent, _ = invert_in_order(tested, channel, sigma2, swapped)
            say(f"    swapped order {''.join(map(str, swapped))}: error {relative(true_weights(weights, exponent), exact):.3g}")
            check(diagonal[pair[0]] == diagonal[pair[1]] and order[2:] == pair,
                  f"equal weak pair {pair}, sigma2 {sigma2}: order {''.join(map(str, order))}")

    # Four equal antennas, silent antennas and the zero bin
    column = [(generator.gauss(0, 8000), generator.gauss(0, 8000)) for _ in range(ANTENNAS)]
    rotations = {"same": [[(round(column[r][0]), round(column[r][1]))] * 4 for r in range(ANTENNAS)],
                 "rotated": [[(round(column[(r + t) % 4][0]), round(column[(r + t) % 4][1])) for t in range(4)]
                             for r in range(ANTENNAS)]}
    for kind, channel in rotations.items():
        for sigma2 in (64, 0):
            _, _, order = decision(tested, channel, sigma2)
            line_of(f"four equal columns, {kind}", sigma2, (release, channel), tested)
            check(order == NATURAL and tested.invert_bin(channel, sigma2) == release.invert_bin(channel, sigma2),
                  f"four equal columns ({kind}), sigma2 {sigma2}: natural order, weights of release 1.2")
    for silent in [(0,), (1,), (2,), (0, 2), (1, 3)]:
        channel = gauss_channel(generator, 8000, column_gains(silent, 0.0))
        for sigma2 in (64, 0):
            _, _, order = decision(tested, channel, sigma2)
            line_of(f"antennas {silent} silent", sigma2, (release, channel), tested)
            check(order[-len(silent):] == silent and
                  tested.invert_bin(channel, sigma2) == release.invert_bin(channel, sigma2),
                  f"antennas {silent} silent, sigma2 {sigma2}: factored last, weights of release 1.2")
    zero = [[(0, 0)] * 4 for _ in range(ANTENNAS)]
    for sigma2 in (0, 64, 65535):
        diagonal, _, order = decision(tested, zero, sigma2)
        result = tested.invert_bin(zero, sigma2)
        say(f"  all-zero bin, sigma2 {sigma2:5}: Gn diag {'/'.join(map(str, diagonal))}, order "
            f"{''.join(map(str, order))}, exponent {result[1]}")
        check(result == release.invert_bin(zero, sigma2), f"all-zero bin, sigma2 {sigma2}: weights of release 1.2")


# Case 2: the noise term at both ends of sigma2

def case_noise(release, tested):
    say("case 2: sigma2 0 and 65,535, and the noise term that hides a weak antenna")
    generator = random.Random(42)
    orthogonal = [[(32760 * HADAMARD[r][t], 32760 * HADAMARD[r][t]) for t in range(4)] for r in range(4)]
    faint = [row[:] for row in orthogonal]
    for r in range(ANTENNAS):
        faint[r][0] = (328 * HADAMARD[r][0], 328 * HADAMARD[r][0])
    typical = gauss_channel(generator, 8000)
    weak = gauss_channel(generator, 8000, column_gains((0,), 0.01))
    for name, channel in [("full scale, orthogonal", orthogonal), ("full scale, antenna 0 40 dB down", faint),
                          ("typical", typical), ("typical, antenna 0 40 dB down", weak)]:
        for sigma2 in (0, 64, 65535):
            line_of(name, sigma2, (release, channel), tested)

    # Raise sigma2 until the noise term keeps a 40 dB antenna at position 0 from being weak
    say("  one antenna 40 dB down at position 0, 200 bins a sigma2:")
    tracer = Saturations(tested)
    for sigma2 in (64, 1024, 4096, 8192, 16384, 65535):
        generator = random.Random(43)
        reordered, largest, errors_release, errors_tested = 0, 0, [], []
        for _ in range(200):
            channel = gauss_channel(generator, 8000, column_gains((0,), 0.01))
            _, _, order = decision(tested, channel, sigma2)
            reordered += order != NATURAL
            tracer.reset()
            errors_tested.append(error_of(tested, channel, sigma2))
            if order == NATURAL:
                largest = max(largest, tracer.largest.get("L", 0))
            errors_release.append(error_of(release, channel, sigma2))
        say(f"    sigma2 {sigma2:5}: reordered {reordered:3} of 200, largest |L| kept in place "
            f"{largest / 2048:5.2f}, p95 1.2 {np.percentile(errors_release, 95):.3g}, "
            f"1.4 {np.percentile(errors_tested, 95):.3g}")
        check(largest < 5.7 * 2048, f"sigma2 {sigma2}: an antenna that the noise term hides keeps |L| below 5.7")
    tested.sat = tracer.saturate


# Case 3: weight rows and exponent in the burst for every order

def case_burst(release, tested):
    say("case 3: burst rows and exponent after the order is undone, all 24 orders")
    generator = random.Random(44)
    channels = [("typical", gauss_channel(generator, 8000), 64, True),
                ("typical, sigma2 0", gauss_channel(generator, 8000), 0, True),
                ("antenna 1 20 dB down", gauss_channel(generator, 8000, column_gains((1,), 0.1)), 64, False),
                ("antennas 0 and 2 20 dB down", gauss_channel(generator, 8000, column_gains((0, 2), 0.1)), 64, False),
                ("antenna 0 40 dB down", gauss_channel(generator, 8000, column_gains((0,), 0.01)), 64, False),
                ("antenna 2 silent", gauss_channel(generator, 8000, column_gains((2,), 0.0)), 64, False),
                ("orthogonal, full scale",
                 [[(32760 * HADAMARD[r][t], 0) for t in range(4)] for r in range(4)], 64, False)]
    for name, channel, sigma2, clean in channels:
        exact = float_weights(channel, sigma2)
        model_result = tested.invert_bin(channel, sigma2)
        _, _, chosen = decision(tested, channel, sigma2)
        placed, worst, exponents = True, [], {}
        for order in ORDERS:
            weights, exponent, _ = invert_in_order(tested, channel, sigma2, order)
            placed &= decode_burst(tested.burst_words(weights)) == weights
            worst.append(max(row_errors(weights, exponent, exact)))
            exponents.setdefault(exponent, []).append("".join(map(str, order)))
            if order == chosen:
                check(model_result == (weights, exponent), f"{name}: invert_bin equals the chosen order "
                      f"{''.join(map(str, order))} undone")
        say(f"  {name:30} sigma2 {sigma2:3}: worst row error over the orders {min(worst):.3g} to {max(worst):.3g}, "
            f"exponents {', '.join(f'{ex} ({len(orders)} orders)' for ex, orders in sorted(exponents.items()))}")
        check(placed, f"{name}: burst_words puts row t at beats 2t and 2t+1 for every order")
        if clean:
            check(max(worst) < CLEAN_ROW_ERROR, f"{name}: every row within {CLEAN_ROW_ERROR} of floating point "
                  "for every order")
        if name.startswith(("antenna 2 silent", "orthogonal")):
            check(len(exponents) == 1, f"{name}: exponent independent of the order")


# Case 4: the reference shift with the pivots in another order

def case_reference(release, tested):
    say("case 4: reference shift, z rounding and the scale step's bounds in every order")
    permuted = 0
    for shifts in itertools.product(range(15), repeat=4):
        recips = [(16384, lz) for lz in shifts]
        reference = tested.reference_shift(recips)
        for order in ((1, 2, 3, 0), (3, 0, 1, 2), (0, 2, 3, 1)):
            permuted += tested.reference_shift([recips[t] for t in order]) != reference
    check(permuted == 0, "lzref is the same for every permutation of four shifts (50,625 sets, 3 permutations)")

    # Pivots change with the order, so lzref does as well; the bounds must hold in every order
    generator = random.Random(45)
    tracer = Saturations(tested)
    kinds = [("typical", (), 1.0, 64), ("one 20 dB down", (1,), 0.1, 64), ("one 20 dB down", (0,), 0.1, 0),
             ("one 40 dB down", (0,), 0.01, 64), ("one 40 dB down", (2,), 0.01, 0), ("two 20 dB down", (0, 3), 0.1, 64),
             ("one silent", (1,), 0.0, 0), ("three 30 dB down", (0, 1, 2), 0.0316, 64)]
    for name, positions, gain, sigma2 in kinds:
        spreads, references, stores, z_largest, z_saturated, changed = set(), set(), set(), 0, 0, 0
        chosen_z_saturated = 0
        for _ in range(25):
            channel = gauss_channel(generator, 8000, column_gains(positions, gain))
            _, _, chosen = decision(tested, channel, sigma2)
            per_order = set()
            for order in ORDERS:
                tracer.reset()
                _, _, detail = invert_in_order(tested, channel, sigma2, order)
                lz = [shift for _, shift in detail["recips"]]
                reference = detail["lzref"]
                per_order.add(reference)
                references.add(reference)
                spreads.add((max(lz) - reference, reference - min(lz)))
                stores.update(2 + max(0, shift - reference) for shift in lz)
                z_largest = max(z_largest, tracer.largest.get("z", 0))
                z_saturated += "z" in tracer.counts
                chosen_z_saturated += "z" in tracer.counts and order == chosen
            changed += len(per_order) > 1
        up = max(a for a, _ in spreads)
        down = max(b for _, b in spreads)
        say(f"  {name:17} at {str(positions):9} sigma2 {sigma2:2}: lzref {min(references)}..{max(references)}, "
            f"lzref differs between orders in {changed} of 25 bins, up {up}, down {down}, stored shifts "
            f"{min(stores)}..{max(stores)}, largest z {z_largest}, z saturates in {z_saturated} of 600 "
            f"(chosen order {chosen_z_saturated} of 25)")
        check(up <= SCALE_LIMIT and down <= SCALE_LIMIT and STORE_RANGE[0] <= min(stores) and max(stores) <= STORE_RANGE[1],
              f"{name} {positions}: scale step within ECO 2's table in every order")
    tested.sat = tracer.saturate


# Case 5: the schedule rows that read and write steered entries

def steered_uses(scheduler):
    """Rows of every steered read and write, and the Gram's own rows, from the generator's schedule."""
    steered, gram_misuse = [], []
    for op in scheduler.ops:
        for index, (_, uses) in enumerate(op.ports):
            for _, port, _ in uses:
                if port in ("F0", "F1", "S0", "S1", "S2"):
                    (gram_misuse if op.cls == "gram" else steered).append((op.start + index, op.name, port))
        for group, port, _ in op.write_ports:
            if group in ("F", "S", "BUF"):
                (gram_misuse if op.cls == "gram" else steered).append((op.write_row, op.name, f"write {group}"))
    for j, row in enumerate(scheduler.recip_row):
        steered.append((row, f"reciprocal {j}", "recip index"))
    return sorted(steered), gram_misuse


def case_schedule(arguments, tested):
    say("case 5: the row in which the order is known against the rows that use it")
    generator = load(arguments.schedule, "eco4_schedule")
    for lanes in (2, 3):
        slot, (scheduler, gram_end, solve_end, _), _ = generator.best_schedule(lanes)
        steered, gram_misuse = steered_uses(scheduler)
        first, last = steered[0], steered[-1]
        diagonal_writes = [op.write_row for op in scheduler.ops if op.name.startswith("gram_norm")]
        raw_writes = [op.write_row for op in scheduler.ops if op.name.startswith("gram_diag")]
        gram_entries = {entry for op in scheduler.ops if op.cls == "gram" for _, _, entry in op.write_ports}
        row_zero = sorted({name for row, name, _ in steered if row == 0})
        say(f"  {lanes} lanes: slot {slot} rows, first slot {gram_end}, last slot {solve_end}")
        say(f"    row 0 (fetched in the boundary cycle, order from the Gram triangle): {', '.join(row_zero)}")
        say(f"    rows 1 on take order_weak, loaded at the boundary edge; first steered row {first[0]} "
            f"({first[1]}), last {last[0]} ({last[1]}, {last[2]})")
        say(f"    normalized Gram diagonal written in rows {min(diagonal_writes)} to {max(diagonal_writes)}; the "
            f"next bin's raw diagonal overwrites it from row {min(raw_writes)}")
        check(not gram_misuse, f"{lanes} lanes: no Gram term uses a steered port or write")
        check(first[0] == 0, f"{lanes} lanes: the first steered use is in row 0, which takes the flags in the "
              "boundary cycle")
        check(last[0] <= solve_end - 1 and solve_end <= slot,
              f"{lanes} lanes: the last steered use of bin p (row {last[0]}) comes before the next boundary "
              f"(row {slot} of a full slot, {solve_end} of the last)")
        check(max(diagonal_writes) <= gram_end - 2,
              f"{lanes} lanes: the last normalized diagonal (row {max(diagonal_writes)}) is written by the edge "
              f"before the boundary cycle of the first slot (row {gram_end - 1})")
        check(min(raw_writes) >= 1, f"{lanes} lanes: no diagonal write of the next bin in row 0")
        check(gram_entries == {4 * i + j for i in range(4) for j in range(i + 1)},
              f"{lanes} lanes: every slot rewrites all 10 Gram entries, so the first order after a reset is fresh")

    # Read the RTL's hold of the order
    sequencer = (arguments.rtl / "chest_sequencer.sv").read_text()
    regfile = (arguments.rtl / "chest_regfile.sv").read_text()
    rules = {
        "row 0 takes the flags of the Gram triangle": r"order = factor_order\(boundary \? antenna_weak : order_weak\)",
        "order_weak loads at the boundary": r"end else if \(boundary\) begin\s+order_weak <= antenna_weak;",
        "order_weak resets to 0 on pass_clk": r"posedge pass_clk or negedge rst_n\) begin\s+if \(!rst_n\) begin\s+"
                                              r"order_weak <= '0;",
        "recip_column resets to 0 on pass_clk": r"posedge pass_clk or negedge rst_n\) begin\s+if \(!rst_n\) begin\s+"
                                                r"recip_column <= '0;",
        "order is zero outside RUN": r"running_order = \(state == RUN\) \? order : '0;",
        "weak flag is bits 15 to 10 of the diagonal": r"antenna_weak\[index\] = gram_diagonal\[index\]\[15:10\] == 6'd0",
        "upper copy negates Q with saturation": r"\(quadrature == 16'h8000\) \? 16'h7fff : 16'\(-quadrature\)",
        "every factor entry copies at the boundary": r"assign copy = boundary;",
    }
    for rule, pattern in rules.items():
        check(re.search(pattern, sequencer + regfile) is not None, f"RTL: {rule}")


# Gate change: the order decode and the steered control bits

def row_fields(package):
    """Bit ranges of the schedule row's fields, from the packed structs of the arithmetic package."""
    text = package.read_text()
    structs = {}
    for body, name in re.findall(r"typedef struct packed \{(.*?)\} (\w+);", text, re.S):
        fields = []
        for kind, packed, field in re.findall(r"^\s*(\w+)\s*((?:\[[^\]]+\]\s*)*)(\w+);", body, re.M):
            dimensions = [tuple(int(eval(part, {"MAX_LANES": 4})) for part in dimension.split(":"))
                          for dimension in re.findall(r"\[([^\]]+)\]", packed)]
            fields.append((kind, dimensions, field))
        structs[name] = fields

    def width(kind, dimensions):
        size = 1 if kind == "logic" else sum(width(k, d) for k, d, _ in structs[kind])
        for high, low in dimensions:
            size *= high - low + 1
        return size

    ranges = {}

    def place(kind, prefix, low):
        for field_kind, dimensions, field in reversed(structs[kind]):
            if field_kind != "logic" and dimensions:
                element = width(field_kind, [])
                for index in range(dimensions[0][1], dimensions[0][0] + 1):
                    place(field_kind, f"{prefix}{field}[{index}].", low + index * element)
                low += width(field_kind, dimensions)
            elif field_kind != "logic":
                place(field_kind, f"{prefix}{field}.", low)
                low += width(field_kind, [])
            else:
                ranges[prefix + field] = low
                low += width(field_kind, dimensions)
    place("schedule_row_t", "", 0)
    return ranges


def case_gates(arguments, tested):
    say("gate change: order decode and steered control bits of the ECO's gate script")
    text = arguments.gates.read_text()
    terms = re.search(r"set order_terms \{(.*?)\n\}", text, re.S).group(1)
    decode = {}
    for position, bit, sums in re.findall(r"(\d) (\d) \{(.*?)\}\s*$", terms, re.M):
        decode[int(position), int(bit)] = [product.split() for product in re.findall(r"\{([^{}]*)\}", sums + "}")]
    wrong = []
    for mask in range(16):
        weak = {f"w{t}": bool(mask >> t & 1) for t in range(ANTENNAS)}
        weak.update({f"!w{t}": not (mask >> t & 1) for t in range(ANTENNAS)})
        order = [sum(any(all(weak[literal] for literal in product) for product in decode[position, bit]) << bit
                     for bit in (0, 1)) for position in range(ANTENNAS)]
        normalized = {(t, t): (0 if mask >> t & 1 else 1024, 0) for t in range(ANTENNAS)}
        if order != tested.antenna_order(normalized):
            wrong.append(f"{mask:04b}: {order}")
    check(len(decode) == 8 and not wrong, f"order decode equals antenna_order for all 16 weak masks {wrong or ''}")

    pairs = [int(bit) for bit in re.search(r"set steered_pairs \{(.*?)\}", text, re.S).group(1).split()]
    fields = row_fields(arguments.rtl / "chest_arith_pkg.sv")
    expected = []
    for field, (high, low) in STEERED_FIELDS:
        expected += [fields[field] + high, fields[field] + low]
    check(sorted(pairs) == sorted(expected) and len(pairs) == 30,
          f"steered control bits {sorted(set(expected) ^ set(pairs)) or 'match'} the schedule row's fields")
    anchor = re.search(r"set control_anchor \$sequencer\.control\\\[(\d+)\\\]", text)
    kinds = len(re.findall(r"eco_cell \$flop sg13g2_sdfrbpq_1", text))
    say(f"  new flops: {kinds} kinds of scan flop with reset "
        f"(order_weak, recip_column), stitched in front of control[{anchor.group(1) if anchor else '?'}], on the "
        "control register's clock and reset nets")


# Case 6 and the bench: reset, scan and the orders that the bench checks

def case_bench(arguments, tested):
    say("bench: orders of the vectors and what a wrong order would change")
    generator = load(arguments.cases_generator, "eco4_cases")
    table = {}
    block = generator.make_order_block()
    sets, masks, natural, channels = generator.order_sets(block, table)
    lines = [line for line in (arguments.vectors / "orders.hex").read_text().splitlines() if not line.startswith("//")]
    names = generator.SETS
    weights_lines = [line for line in (arguments.vectors / "weights.hex").read_text().splitlines()
                     if not line.startswith("//")]
    for name, sigma2 in zip(generator.ORDER_SETS, generator.ORDER_SIGMA2):
        index = names.index(name)
        stored = [int(line, 16) for line in lines[index * 128:(index + 1) * 128]]
        check(stored == masks[name], f"{name}: orders.hex holds the model's weak masks")
        words = [int(line, 16) for line in weights_lines[index * 1024:(index + 1) * 1024]]
        check(words == [word for burst, _ in sets[name] for word in burst], f"{name}: the channels rebuilt here "
              "give the bench's weights")

    # For each weak mask, the orders that no bin of the run tells apart from the chosen one
    blind = {}
    for name, sigma2 in zip(generator.ORDER_SETS, generator.ORDER_SIGMA2):
        for pilot, channel in enumerate(channels):
            mask = masks[name][pilot]
            expected = tested.invert_bin(channel, sigma2)
            same = {order for order in ORDERS if invert_in_order(tested, channel, sigma2, order)[:2] == expected}
            blind[mask] = blind[mask] & same if mask in blind else same
    say("  weak mask: bins, orders that no bin of the run tells apart from the chosen one")
    for mask in range(16):
        normalized = {(t, t): (0 if mask >> t & 1 else 1024, 0) for t in range(ANTENNAS)}
        chosen = tuple(tested.antenna_order(normalized))
        count = sum(m == mask for name in generator.ORDER_SETS for m in masks[name])
        others = sorted("".join(map(str, order)) for order in blind.get(mask, set()) if order != chosen)
        say(f"    {mask:04b} -> {''.join(map(str, chosen))}: {count:3} bins, "
            f"{'none' if not others else ', '.join(others)}")
        if mask != 0b1111:
            check(count > 0 and not others, f"mask {mask:04b}: every wrong order changes some burst of the run")

    # Orders reached by the runs that reset the core
    for run in ("resets", "workload"):
        reached = set()
        for name in generator.RUNS[run]:
            index = names.index(name)
            reached.update(int(line, 16) for line in lines[index * 128:(index + 1) * 128])
        orders = sorted({"".join(map(str, tested.antenna_order({(t, t): (0 if mask >> t & 1 else 1024, 0)
                                                                for t in range(ANTENNAS)}))) for mask in reached})
        say(f"  run {run}: orders {', '.join(orders)}")


# Case 7: the open findings, measured

def case_findings(arguments, release, tested):
    say("case 7: E2, S5, S8 and S9 through both releases")
    error_release = error_of(release, NEGATIVE_PIVOT, 0)
    error_tested = error_of(tested, NEGATIVE_PIVOT, 0)
    diagonal, _, order = decision(tested, NEGATIVE_PIVOT, 0)
    pivots_release = release.invert_bin_detail(NEGATIVE_PIVOT, 0)["diagonal"]
    pivots_tested = tested.invert_bin_detail(NEGATIVE_PIVOT, 0)["diagonal"]
    say(f"  E2 negative pivot, sigma2 0: Gn diag {diagonal}, order {''.join(map(str, order))}, pivots 1.2 "
        f"{pivots_release}, 1.4 {pivots_tested}, error 1.2 {error_release:.3g}, 1.4 {error_tested:.3g}")
    check(error_tested <= E2_BOUND, f"E2: error {error_tested:.3g} at most {E2_BOUND} with release 1.4")

    # S5: a silent antenna at sigma2 0, every position
    for position in range(ANTENNAS):
        errors = {"1.2": [], "1.4": []}
        alone, identical = 0, 0
        for seed in range(1, 6):
            generator = random.Random(seed)
            for _ in range(200):
                channel = gauss_channel(generator, 8000, column_gains((position,), 0.0))
                errors["1.2"].append(error_of(release, channel, 0))
                errors["1.4"].append(error_of(tested, channel, 0))
                diagonal, _, _ = decision(tested, channel, 0)
                if sum(value < 1024 for value in diagonal) == 1:
                    alone += 1
                    identical += release.invert_bin(channel, 0) == tested.invert_bin(channel, 0)
        say(f"  S5 antenna {position} silent, sigma2 0: p95 1.2 {np.percentile(errors['1.2'], 95):.3g}, 1.4 "
            f"{np.percentile(errors['1.4'], 95):.3g}, above 0.5 {100 * np.mean(np.array(errors['1.4']) > 0.5):.1f}%; "
            f"{alone} bins with no other weak antenna, {identical} of them bit-identical")
        check(identical == alone, f"S5 position {position}: a silent antenna factored last gives release 1.2's weights")

    # S8 and the sigma2 0 rows of E2, on the accuracy report's own draws
    accuracy = load(Path(arguments.model).parent / "accuracy.py", "eco4_accuracy")
    wanted = {f"antenna {t} 40 dB down": ("S8", t) for t in range(ANTENNAS)}
    wanted.update({f"antenna {t} 20 dB down, sigma2 0": ("E2", t) for t in range(ANTENNAS)})
    for draw, seeds in (("seeds 1-5", range(1, 6)), ("seeds 6-10", range(6, 11))):
        errors = {}
        for seed in seeds:
            generator = random.Random(seed)
            for name, make, sigma2 in accuracy.make_cases(generator):
                for _ in range(200):
                    channel = make()
                    if name in wanted:
                        for label, model in (("1.2", release), ("1.4", tested)):
                            errors.setdefault((name, label), []).append(error_of(model, channel, sigma2))
        for name, (finding, position) in sorted(wanted.items(), key=lambda item: item[1]):
            text = []
            for label in ("1.2", "1.4"):
                values = np.array(errors[name, label])
                text.append(f"{label} p95 {np.percentile(values, 95):.3g}, above 0.5 {100 * np.mean(values > 0.5):.1f}%, "
                            f"above 2 {100 * np.mean(values > 2):.1f}%, largest {values.max():.3g}")
            say(f"  {finding} {name:32} {draw}: {'; '.join(text)}")
            values = np.array(errors[name, "1.4"])
            if finding == "S8":
                check(np.percentile(values, 95) <= S8_P95 and np.mean(values > 0.5) <= S8_ABOVE_HALF
                      and values.max() <= S8_LARGEST, f"S8 position {position}, {draw}: release 1.4 within target")
            else:
                check(values.max() <= S8_LARGEST, f"E2 share, position {position}, {draw}: no bin above 2")

    # S9: full-scale columns of rank one
    rank_one = [[(32760, 32760)] * 4 for _ in range(ANTENNAS)]
    for sigma2 in (64, 0):
        line_of("S9 full scale, rank one", sigma2, (release, rank_one), tested)


# Further cases: where the new order does worse, and the saturated conjugate

def case_further(release, tested):
    say("further cases: the new order against release 1.2, 1,000 bins a row (seeds 1 to 5)")
    rows = [((0,), 0.2, 64), ((0,), 0.1, 64), ((0,), 0.1, 0), ((0,), 0.003, 64), ((1,), 0.003, 64),
            ((2,), 0.003, 64), ((3,), 0.003, 64), ((1, 3), (0.01, 0.22), 0), ((2, 3), (0.003, 0.2), 0),
            ((0, 1), (0.01, 0.1), 0), ((0,), 0.01, 0), ((1,), 0.01, 0)]
    tracer = Saturations(tested)
    for positions, gain, sigma2 in rows:
        levels = gain if isinstance(gain, tuple) else (gain,) * len(positions)
        gains = [1.0] * ANTENNAS
        for position, level in zip(positions, levels):
            gains[position] = level
        errors = {"1.2": [], "1.4": []}
        saturated = 0
        for seed in range(1, 6):
            generator = random.Random(seed)
            for _ in range(200):
                channel = gauss_channel(generator, 8000, gains)
                errors["1.2"].append(error_of(release, channel, sigma2))
                tracer.reset()
                errors["1.4"].append(error_of(tested, channel, sigma2))
                saturated += "L" in tracer.counts
        a, b = np.array(errors["1.2"]), np.array(errors["1.4"])
        ratio = np.percentile(b, 95) / np.percentile(a, 95)
        say(f"  gains {'/'.join(f'{g:g}' for g in gains):22} sigma2 {sigma2:2}: p95 1.2 {np.percentile(a, 95):.3g}, "
            f"1.4 {np.percentile(b, 95):.3g} ({ratio:.2f} times), above 0.5 {100 * np.mean(a > 0.5):.1f}% and "
            f"{100 * np.mean(b > 0.5):.1f}%, above 2 {100 * np.mean(a > 2):.1f}% and {100 * np.mean(b > 2):.1f}%, "
            f"L saturates in {saturated} bins of 1.4{'  WORSE' if ratio > WORSE else ''}")
    tested.sat = tracer.saturate

    # The saturated conjugate: stored, but never read by a reordered factorization
    say("saturated conjugate of Q = -32768")
    base = {(i, j): (100 * i + j, -32768 if (i, j) == (2, 1) else 7 * i - j) for i in range(4) for j in range(i + 1)}
    for order in ((1, 2, 0, 3), (2, 1, 0, 3), (0, 2, 1, 3)):
        reordered = tested.reorder_gram(base, list(order))
        copies = {}
        for i in range(4):
            for j in range(i + 1):
                row, column = order[i], order[j]
                value = base[max(row, column), min(row, column)]
                quadrature = value[1] & 0xFFFF
                negated = 0x7FFF if quadrature == 0x8000 else (-quadrature) & 0xFFFF
                copies[i, j] = value if row >= column else (value[0], negated - (negated >> 15 << 16))
        check(reordered == copies, f"order {''.join(map(str, order))}: the model's conjugate equals the register "
              "file's copy, -32768 becoming 32767")
    # Put the diagonal of antennas 2 and 3 in the top half step at e = 3, with column 3 = j column 2
    low = 536862720 - 3 * tested.rnd(2 * 23170 ** 2, 3)
    rows = next([(23170, 23170)] * 3 + [(a, b)] for a in range(23100, 23300) for b in range(a, 23300)
                if low <= tested.rnd(a * a + b * b, 3) < low + 8192)
    channel = [[(8, -3), (5, 2), rows[r], (-rows[r][1], rows[r][0])] for r in range(ANTENNAS)]
    normalized, shift_count = tested.normalize_gram(tested.gram(channel, 0))
    order = tested.antenna_order(normalized)
    read = [(order[j], order[i]) for i in range(4) for j in range(i) if order[i] < order[j]]
    largest = max((abs(normalized[a, b][1]) for a, b in read), default=0)
    say(f"  columns 2 and 3 at a right angle, e {shift_count}: Gn[3][2] = {normalized[3, 2]}, Gn[2][2] "
        f"{normalized[2, 2][0]}, order {''.join(map(str, order))}, conjugates read from {read}, largest |Q| read "
        f"{largest}")
    check(normalized[3, 2][1] == -32768 and largest < 32768, "Q = -32768 is stored, but that entry is never read "
          "as a conjugate")

    # A conjugate is read only between a weak antenna and a later strong one, so |Q| stays below sqrt(2^15 x 1024)
    generator = random.Random(46)
    largest = 0
    for _ in range(3000):
        gains = [generator.choice((1.0, 0.5, 0.1, 0.03, 0.01, 0.0)) for _ in range(ANTENNAS)]
        channel = gauss_channel(generator, generator.choice((8000, 20000, 32767)), gains)
        sigma2 = generator.choice((0, 64, 4096))
        normalized, _ = tested.normalize_gram(tested.gram(channel, sigma2))
        order = tested.antenna_order(normalized)
        for i in range(4):
            for j in range(i):
                if order[i] < order[j]:
                    largest = max(largest, abs(normalized[order[j], order[i]][1]))
    say(f"  3,000 random bins with weak antennas: largest |Q| read as a conjugate {largest}")
    check(largest <= 5794, "every conjugate read stays below sqrt(32768 x 1024)")


def case_weak_group(release, tested):
    say("weak antennas of different strength, ascending index against descending diagonal (600 bins a row)")
    for gains, sigma2 in [((0.01, 0.1, 1, 1), 0), ((1, 1, 0.01, 0.1), 0), ((1, 0.01, 1, 0.22), 0),
                          ((0.01, 0.1, 1, 1), 64), ((0.003, 0.1, 1, 1), 64)]:
        errors = {"1.2": [], "1.4": [], "sorted": []}
        for seed in range(1, 4):
            generator = random.Random(seed)
            for _ in range(200):
                channel = gauss_channel(generator, 8000, gains)
                diagonal, _, order = decision(tested, channel, sigma2)
                weak = sorted((t for t in order if diagonal[t] < 1024), key=lambda t: -diagonal[t])
                weights, exponent, _ = invert_in_order(tested, channel, sigma2,
                                                       [t for t in order if diagonal[t] >= 1024] + weak)
                errors["sorted"].append(relative(true_weights(weights, exponent), float_weights(channel, sigma2)))
                errors["1.2"].append(error_of(release, channel, sigma2))
                errors["1.4"].append(error_of(tested, channel, sigma2))
        say(f"  gains {'/'.join(f'{g:g}' for g in gains):18} sigma2 {sigma2:2}: " + "; ".join(
            f"{label} p95 {np.percentile(values, 95):.3g}, above 2 {100 * np.mean(np.array(values) > 2):.1f}%"
            for label, values in errors.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="model of release 1.4, build/chest_eco4/src/model/chest_model.py")
    parser.add_argument("--release", default=str(ROOT / "build" / "chest_eco2" / "src" / "model" / "chest_model.py"),
                        help="model of release 1.2 to compare with")
    parser.add_argument("--rtl", type=Path, help="patched RTL folder (default: rtl beside the model's folder)")
    parser.add_argument("--schedule", type=Path, help="schedule generator (default: scripts beside the model's folder)")
    parser.add_argument("--cases-generator", type=Path, help="bench vector generator (default: tests beside the model)")
    parser.add_argument("--vectors", type=Path, default=ROOT / "tests" / "cases" / "eco4", help="bench vectors")
    parser.add_argument("--gates", type=Path, default=ROOT / "eco4" / "eco4_gates.tcl", help="gate script of the ECO")
    arguments = parser.parse_args()
    source = Path(arguments.model).resolve().parents[1]
    arguments.rtl = arguments.rtl or source / "rtl"
    arguments.schedule = arguments.schedule or source / "scripts" / "gen_schedule.py"
    arguments.cases_generator = arguments.cases_generator or source / "tests" / "gen_cases.py"
    for path in (arguments.rtl, arguments.schedule, arguments.cases_generator, arguments.vectors, arguments.gates):
        if not Path(path).exists():
            raise SystemExit(f"worked cases: {path} is missing")

    tested = load(arguments.model, "tested_model")
    release = load(arguments.release, "release_model")
    if not hasattr(tested, "antenna_order") or hasattr(release, "antenna_order"):
        raise SystemExit("worked cases: give the release 1.4 model first and the release 1.2 model with --release")
    say(f"release 1.4 model {arguments.model}, release 1.2 model {arguments.release}")

    case_threshold(release, tested)
    case_noise(release, tested)
    case_burst(release, tested)
    case_reference(release, tested)
    case_schedule(arguments, tested)
    case_gates(arguments, tested)
    case_bench(arguments, tested)
    case_findings(arguments, release, tested)
    case_further(release, tested)
    case_weak_group(release, tested)

    for failure in failures:
        say(f"FAIL {failure}")
    say("WORKED CASES FAIL" if failures else "WORKED CASES PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
