#!/usr/bin/env python3
"""Worked cases of the solve's reference shift"""

import argparse
import importlib.util
import inspect
import itertools
import os
import random
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

# Keep the linear algebra on one thread, since the matrices are 4x4
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
MASK32 = (1 << 32) - 1
HADAMARD = [[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]]
SITES = ["L", "y", "z", "x", "back acc", "W"]
LZ_LIMIT = 14
SCALE_LIMIT = 7
STORE_LIMIT = 15
BIASED_LIMIT = 33
NORMALIZER_SHIFT = (-15, 18)

# With every pivot at least half its floating-point value, |z| stays below 2^(sh + 14.5 - e/2 - lzmin/2),
# at most 2^14 (e = 1)
Z_BOUND = 16384
SOUND_PIVOT = 0.5
TARGET_P95 = 0.2
TARGET_ABOVE_HALF = 0.02
SILENT_P95 = 0.1


def load(path, name):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def say(text):
    print(text, flush=True)


# Scale step of a model: the reference shift and (R_j, z shift) of each column

def scale_rule(model):
    if hasattr(model, "reference_shift"):
        def rule(recips):
            lzref = model.reference_shift(recips)
            return lzref, model.scale_factors(recips, lzref)
    else:
        def rule(recips):
            lzmax = max(lz for _, lz in recips)
            return lzmax, [(model.rnd(mant, lzmax - lz), 16) for mant, lz in recips]
    return rule


def offset_constant(model):
    _, exponent = model.normalize_weights([[(1 << 20, 0)] * 4] * 4, 0, 20)
    return 19 - exponent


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


# Floating-point references

def float_gram(channel, sigma2):
    h = np.array([[complex(*channel[r][t]) for t in range(4)] for r in range(4)])
    return h, h.conj().T @ h + 2048 * sigma2 * np.eye(4)


def float_weights(channel, sigma2):
    h, gram = float_gram(channel, sigma2)
    try:
        return np.linalg.solve(gram, h.conj().T)
    except np.linalg.LinAlgError:
        return np.linalg.pinv(gram) @ h.conj().T


def float_pivots(channel, sigma2, shift_count):
    """Pivots of the LDL^H factorization in Gn units."""
    _, gram = float_gram(channel, sigma2)
    v = np.zeros((4, 4), dtype=complex)
    lower = np.eye(4, dtype=complex)
    pivots = []
    for j in range(4):
        for i in range(j, 4):
            v[i, j] = gram[i, j] - sum(v[i, k] * np.conj(lower[j, k]) for k in range(j))
        pivots.append(v[j, j].real / 8 * 2.0 ** (shift_count - 17))
        for i in range(j + 1, 4):
            lower[i, j] = v[i, j] / v[j, j].real if v[j, j].real != 0 else 0
    return pivots


# Run one bin through a model

def run(model, trace, channel, sigma2):
    rule = scale_rule(model)
    trace.values = {}
    detail = model.invert_bin_detail(channel, sigma2)
    e = detail["shift_count"]
    recips = detail["recips"]
    lz = [shift for _, shift in recips]
    lzref, scale = rule(recips)
    sh = model.channel_shift(e)
    offset = lzref + e - sh - offset_constant(model)
    widest = max(model.bits(part) for row in detail["xacc"] for value in row for part in value)
    exponent = detail["exponent"]
    shift = exponent - offset

    # Collect the biased shifts that reach round_saturate
    z_shifts = [column_shift for _, column_shift in scale]
    store = [2 + max(0, shift_j - lzref) for shift_j in lz]
    biased = [18 - shift_j + 15 for shift_j in lz] + [s + 15 for s in z_shifts] + [17 - e + 15, 11 + 15, shift + 15]

    # Compare with floating point
    exact = float_weights(channel, sigma2)
    fixed = np.array([[complex(*detail["weights"][t][r]) for r in range(4)] for t in range(4)])
    fixed *= 2.0 ** (exponent - 31)
    norm = np.linalg.norm(exact)
    error = np.linalg.norm(fixed - exact) / norm if norm > 0 else np.linalg.norm(fixed)
    pivots = float_pivots(channel, sigma2, e)
    soundness = min(d / p if p > 0 else 0.0 for d, p in zip(detail["diagonal"], pivots))
    return {"e": e, "sh": sh, "lz": lz, "D": detail["diagonal"], "lzref": lzref, "up": max(lz) - lzref,
            "down": lzref - min(lz), "z_shifts": z_shifts, "store": store, "offset": offset,
            "s_min": max(0, widest - 16), "exponent": exponent, "shift": shift, "biased": biased, "error": error,
            "sound": soundness >= SOUND_PIVOT, "soundness": soundness, "values": dict(trace.values)}


# Cases

def gauss_channel(generator, scale, column_gain=(1, 1, 1, 1), row_gain=(1, 1, 1, 1), saturate=None):
    return [[tuple(saturate(int(generator.gauss(0, scale * column_gain[t] * row_gain[r])), 16) for _ in range(2))
             for t in range(4)] for r in range(4)]


def gains(positions, gain):
    return [gain if t in positions else 1.0 for t in range(4)]


def cases(saturate):
    generator = random.Random(7)

    def channel(*arguments, **keywords):
        return gauss_channel(generator, *arguments, saturate=saturate, **keywords)

    def with_column(base, column, value):
        return [[value if t == column else base[r][t] for t in range(4)] for r in range(4)]

    orthogonal = [[(32760 * HADAMARD[r][t], 32760 * HADAMARD[r][t]) for t in range(4)] for r in range(4)]
    rank_one = [[(32760, 32760)] * 4 for _ in range(4)]
    most_negative = [[(-32768, -32768)] * 4 for _ in range(4)]
    typical = channel(8000)
    equal = channel(8000)
    for r in range(4):
        equal[r][1] = equal[r][0]
    strong = with_column(channel(3000), 0, (20000, 20000))
    negative_pivot = [[(6871, 14), (-264, -371), (2707, -3338), (339, 8840)],
                      [(11243, 13253), (-794, -32), (-10189, -8502), (-11091, -3164)],
                      [(-3573, -7782), (-77, 406), (-4064, -6652), (6134, -1849)],
                      [(1753, -8436), (446, 658), (-8319, -8602), (-3292, 4683)]]
    top_silent = with_column(channel(8000, gains((1, 2, 3), 0.0)), 0, (-32768, -32768))
    top_faint = with_column(channel(8000, gains((1, 2, 3), 0.01)), 0, (-32768, -32768))

    # Name, channel, sigma2, error bound (None for a limit case without one)
    listed = [
        ("typical", typical, 64, 0.02),
        ("typical", typical, 0, 0.02),
        ("typical", typical, 65535, 0.02),
        ("full scale, orthogonal (lzref 0)", orthogonal, 64, 0.02),
        ("full scale, orthogonal (e 1)", orthogonal, 65535, 0.02),
        ("faded 38 dB", channel(100), 65535, 0.05),
        ("strong antenna near full scale", strong, 64, 0.2),
    ]
    for position in range(4):
        listed.append((f"transmit {position} 20 dB down", channel(8000, gains((position,), 0.1)), 64, TARGET_P95))
    for position in range(4):
        silent = channel(8000, gains((position,), 0.0))
        listed.append((f"transmit {position} silent", silent, 64, SILENT_P95))
        listed.append((f"transmit {position} silent", silent, 0, SILENT_P95))
    listed += [
        ("transmits 1 and 3 silent", channel(8000, gains((1, 3), 0.0)), 64, SILENT_P95),
        ("column 0 at -32768, others silent (e 1)", top_silent, 64, 0.02),
        ("column 0 at -32768, others silent (e 1)", top_silent, 0, 0.02),
    ]
    for position in range(4):
        listed.append((f"transmit {position} 40 dB down", channel(8000, gains((position,), 0.01)), 64, None))
    listed += [
        ("transmit 0 40 dB down", channel(8000, gains((0,), 0.01)), 0, None),
        ("column 0 at -32768, others 40 dB down", top_faint, 0, None),
        ("transmit 1 20 dB down, negative pivot", negative_pivot, 0, None),
        ("all -32768, rank one (e 1)", most_negative, 0, None),
        ("all -32768, rank one (e 1)", most_negative, 65535, None),
        ("full scale, rank one", rank_one, 64, None),
        ("full scale, rank one", rank_one, 0, None),
        ("equal columns 0 and 1", equal, 64, None),
        ("equal columns 0 and 1", equal, 0, None),
        ("all zero (e 32, lzref 14)", [[(0, 0)] * 4 for _ in range(4)], 0, None),
        ("all zero, sigma2 full scale", [[(0, 0)] * 4 for _ in range(4)], 65535, None),
        ("all 1+1j (e 32)", [[(1, 1)] * 4 for _ in range(4)], 0, None),
    ]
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


def shift_values(seed):
    """Values at every biased shift, with products y R at or next to a tie at the shifts of z."""
    generator = random.Random(seed)
    values = []
    for amount in range(BIASED_LIMIT + 1):
        shift = max(amount - 15, 0)
        for _ in range(2000):
            kind = generator.randrange(3)
            if kind == 0:
                value = generator.randrange(-2 ** 31, 2 ** 31)
            elif kind == 1:
                value = generator.randrange(-2 ** min(amount + 1, 31), 2 ** min(amount + 1, 31))
            else:
                value = generator.choice([-2 ** 31, 2 ** 31 - 1, 0, -1, 1])
            values.append((value, amount))
    for z_shift in range(16 - SCALE_LIMIT, 17):
        tie = 1 << (z_shift - 1)
        for _ in range(5000):
            y = generator.randrange(-32768, 32768)
            factor = generator.randrange(1, 32768)
            product = y * factor
            near = (product >> z_shift << z_shift) + generator.choice([tie, tie, -tie, tie + 1, tie - 1, 0])
            value = product if generator.randrange(3) == 0 else near
            values.append((min(max(value, -2 ** 31), 2 ** 31 - 1), z_shift + 15))
    return values


VERILATE = []


def compile_and_run(folder, sources, top, driver, arguments, text):
    """Build a C++ model of top with the simulator's Verilator interface and feed it text on standard input."""
    if not VERILATE or not shutil.which(VERILATE[0]):
        say(f"the simulator's Verilator interface ({' '.join(VERILATE) or 'not given'}) is not installed")
        return None
    Path(folder, "driver.cpp").write_text(driver)
    command = [*VERILATE, "--cc", "--exe", "--build", "--assert", "-j", "4", "-Wno-fatal", "--top-module", top,
               "--Mdir", str(Path(folder, "obj")), *map(str, sources), str(Path(folder, "driver.cpp")),
               "-o", "simulation"]
    build = subprocess.run(command, capture_output=True, text=True)
    if build.returncode:
        say(build.stderr[-2000:])
        return None
    output = subprocess.run([str(Path(folder, "obj", "simulation")), *map(str, arguments)], input=text,
                            capture_output=True, text=True)
    if output.returncode:
        messages = [line for line in (output.stdout + output.stderr).splitlines()
                    if not line.replace(" ", "").replace("-", "").isdigit()]
        say(f"simulation stopped with code {output.returncode}: {' '.join(messages)[-600:]}")
    return output.stdout.split("\n")


ROUND_DRIVER = """#include "Vround_wrapper.h"
#include <cstdio>
int main() {
  Vround_wrapper top;
  unsigned value, amount;
  while (scanf("%x %u", &value, &amount) == 2) {
    top.value = value;
    top.amount = amount;
    top.eval();
    printf("%04x\\n", top.result);
  }
  return 0;
}
"""


def simulate_round(package, values):
    with tempfile.TemporaryDirectory() as folder:
        wrapper = Path(folder, "round_wrapper.sv")
        wrapper.write_text("module round_wrapper import chest_arith_pkg::*; (input logic [31:0] value,\n"
                           "  input logic [5:0] amount, output logic [15:0] result);\n"
                           "  assign result = round_saturate(value, amount);\nendmodule\n")
        text = "".join(f"{value & MASK32:08x} {amount}\n" for value, amount in values)
        lines = compile_and_run(folder, [Path(package).resolve(), wrapper], "round_wrapper", ROUND_DRIVER, [], text)
    if lines is None:
        return None
    return [int(word, 16) for word in lines if word]


# Reciprocal unit through a slot per bin

RECIPROCAL_DRIVER = """#include "Vchest_reciprocal.h"
#include <cstdio>
#include <cstdint>
#include <cstdlib>
static Vchest_reciprocal top;
static void edge() {
  top.clk = 1;
  top.eval();
  top.clk = 0;
  top.eval();
}
int main(int argc, char **argv) {
  int issue_rows[4];
  for (int j = 0; j < 4; j++) issue_rows[j] = atoi(argv[1 + j]);
  const int scale_row = atoi(argv[5]);
  const int slot = atoi(argv[6]);
  top.clk = 0;
  top.rst_n = 0;
  top.scan_en = 0;
  top.gate_early = 1;
  top.issue = 0;
  top.scale = 0;
  top.index = 0;
  top.address_rp = 0;
  top.factor_diagonal = 0;
  top.eval();
  edge();
  edge();
  top.rst_n = 1;
  top.eval();
  edge();
  int d[4];
  while (scanf("%d %d %d %d", &d[0], &d[1], &d[2], &d[3]) == 4) {
    uint64_t word = 0;
    for (int j = 0; j < 4; j++) word |= (uint64_t)(d[j] & 0xFFFF) << (16 * j);
    top.factor_diagonal = word;
    int mant[4], factor_shift[4], held_shift[4], scaled[4], scale_shift[4], late_shift[4];
    int lz_max = -1;
    for (int row = 0; row < slot; row++) {
      top.issue = 0;
      top.scale = row == scale_row;
      for (int j = 0; j < 4; j++) {
        if (row == issue_rows[j]) {
          top.issue = 1;
          top.index = j;
        }
      }
      top.eval();
      for (int j = 0; j < 4; j++) {
        int shift = (top.recip_shift >> (5 * j)) & 31;
        if (row == issue_rows[j] + 5) factor_shift[j] = shift;
        if (row == scale_row) held_shift[j] = shift;
        if (row == scale_row + 1) scale_shift[j] = shift;
        if (row == slot - 1) late_shift[j] = shift;
      }
      if (row == scale_row) {
        for (int j = 0; j < 4; j++) {
          top.address_rp = j;
          top.eval();
          mant[j] = top.port_rp;
        }
      }
      if (row == scale_row + 1) {
        lz_max = top.lz_max;
        for (int j = 0; j < 4; j++) {
          top.address_rp = 4 + j;
          top.eval();
          scaled[j] = top.port_rp;
        }
      }
      edge();
    }
    printf("%d", lz_max);
    for (int j = 0; j < 4; j++) {
      printf(" %d %d %d %d %d %d", mant[j], factor_shift[j], held_shift[j], scaled[j], scale_shift[j], late_shift[j]);
    }
    printf("\\n");
  }
  return 0;
}
"""


def divisor_of(lz, generator):
    """A divisor D with the given shift."""
    if lz == LZ_LIMIT:
        return generator.choice([1, 0, -1, -35, -32768])
    return generator.randrange(1 << (LZ_LIMIT - lz), 1 << (LZ_LIMIT + 1 - lz))


def reciprocal_bins(model):
    generator = random.Random(5)
    rule = scale_rule(model)
    bins = [[32767] * 4, [16384] * 4, [0] * 4, [1] * 4, [-32768, -1, 0, 1], [32767, 1, 0, -5],
            [1, 32767, 32767, 32767], [32767, 32767, 32767, -35], [30324, 43, 16223, -35], [29758, 13386, 8, 5542],
            [16384, 8192, 4096, 2048], [2, 32767, 3, 16383]]

    # Cover every pair of smallest and largest shift, in every column
    for low, high in itertools.combinations_with_replacement(range(LZ_LIMIT + 1), 2):
        shifts = [low, high] + [generator.randint(low, high) for _ in range(2)]
        generator.shuffle(shifts)
        bins.append([divisor_of(lz, generator) for lz in shifts])

    # Put mantissas at a rounding tie of each scale shift, with odd and even quotients
    ties = {}
    for divisor in range(1, 32768):
        mant, lz = model.reciprocal(divisor)
        for k in range(1, SCALE_LIMIT + 1):
            if mant % (1 << k) == 1 << (k - 1) and lz + 2 * k - 1 <= LZ_LIMIT:
                ties.setdefault((k, (mant >> k) & 1), (divisor, lz))
    for (k, _), (divisor, lz) in sorted(ties.items()):
        for low in range(lz + 1):
            for high in range(lz, LZ_LIMIT + 1):
                others = [divisor_of(low, generator), divisor_of(high, generator), divisor]
                recips = [model.reciprocal(d) for d in others + [divisor]]
                if rule(recips)[0] - lz == k:
                    bins.append(others + [divisor])
                    break
            else:
                continue
            break

    # Add bins drawn on a log scale
    for _ in range(400):
        bins.append([int(2 ** generator.uniform(0, 15)) - 1 for _ in range(4)])
    return bins


def check_reciprocal(model, rtl, cell, rows):
    bins = reciprocal_bins(model)
    rule = scale_rule(model)
    sources = [Path(rtl, "chest_arith_pkg.sv"), Path(rtl, "chest_clock_gate.sv"), cell,
               Path(rtl, "chest_reciprocal.sv")]
    missing = [str(path) for path in sources if not Path(path).is_file()]
    if missing:
        return [f"reciprocal unit: missing {', '.join(missing)}"]
    text = "".join(" ".join(str(d) for d in diagonal) + "\n" for diagonal in bins)
    with tempfile.TemporaryDirectory() as folder:
        lines = compile_and_run(folder, sources, "chest_reciprocal", RECIPROCAL_DRIVER, rows, text)
    if lines is None:
        return ["reciprocal unit could not be simulated"]
    lines = [line for line in lines if line]
    if len(lines) != len(bins):
        return [f"reciprocal unit gave {len(lines)} results for {len(bins)} bins"]

    # Compare each bin with the model's scale step
    faults = []
    reached = {"up": set(), "down": set(), "store": set(), "ties": set()}
    for diagonal, line in zip(bins, lines):
        words = [int(word) for word in line.split()]
        recips = [model.reciprocal(d) for d in diagonal]
        lzref, scale = rule(recips)
        expected = [lzref]
        for (mant, lz), (factor, shift) in zip(recips, scale):
            expected += [mant, 18 - lz, 18 - lz, factor, shift, shift]
            reached["up" if lz > lzref else "down"].add(abs(lz - lzref))
            reached["store"].add(18 - shift)
            if 0 < lzref - lz and mant % (1 << (lzref - lz)) == 1 << (lzref - lz - 1):
                reached["ties"].add((lzref - lz, (mant >> (lzref - lz)) & 1))
        if words != expected:
            faults.append(f"reciprocal unit, D {diagonal}: {words} against the model's {expected}")
    say(f"  {len(bins)} bins, {len(bins) - len(faults)} as the model; scale up {sorted(reached['up'])}, "
        f"scale down {sorted(reached['down'])}, stored shift {sorted(reached['store'])}, "
        f"{len(reached['ties'])} of 14 tie classes of the rounded mantissa (shift 1 to 7, odd and even)")
    for fault in faults[:5]:
        say(f"  {fault}")
    return faults[:5] + ([f"reciprocal unit: {len(faults)} bins differ"] if len(faults) > 5 else [])


# Rows in which the lanes read the reciprocal shifts

def check_schedule(path):
    generator = load(path, "patched_schedule")
    faults = []
    rows = None
    for lanes in (2, 3):
        slot, (scheduler, _, _, _), _ = generator.best_schedule(lanes)
        scale = scheduler.rcomp_row
        writes = [row + generator.RECIP_TO_WRITE for row in scheduler.recip_row]
        if scale in writes:
            faults.append(f"{lanes} lanes: the scale step shares row {scale} with a reciprocal result")

        # A lane picks the result shift three rows after the last term
        factor_rows, scale_rows = [], []
        for op in scheduler.ops:
            if op.name[0] == "z":
                column = int(op.name[2])
                if op.shift != f"recip{column}":
                    faults.append(f"{lanes} lanes: {op.name} takes shift {op.shift}, not recip{column}")
                    continue
                sample = op.last + 3
                scale_rows.append(sample)
                if not scale < sample < slot + writes[column]:
                    faults.append(f"{lanes} lanes: {op.name} reads its shift in row {sample}, outside "
                                  f"{scale + 1} to {slot + writes[column] - 1}")
            elif op.shift.startswith("recip"):
                column = int(op.shift[5:])
                sample = op.last + 3
                factor_rows.append(sample)
                if not writes[column] < sample <= scale:
                    faults.append(f"{lanes} lanes: {op.name} reads its shift in row {sample}, outside "
                                  f"{writes[column] + 1} to {scale}")
        say(f"  {lanes} lanes, slot {slot}: reciprocal results in rows {writes}, scale step in row {scale}; "
            f"L terms read the shift in rows {min(factor_rows)} to {max(factor_rows)}, z terms in rows "
            f"{min(scale_rows, default='-')} to {max(scale_rows, default='-')}, next bin's first result in row "
            f"{slot + writes[0]}")
        rows = scheduler.recip_row + [scale, slot]
    return faults, rows


# Accuracy over many bins with the weak or silent antenna at each position

def spread_of(models, make, sigma2, bins):
    """Errors of each model, and the errors of the bins in which z, x or xacc saturates."""
    errors = {name: [] for name, _, _ in models}
    saturating = {name: [] for name, _, _ in models}
    for seed in range(1, 6):
        generator = random.Random(seed)
        for _ in range(bins // 5):
            channel = make(generator)
            for name, model, trace in models:
                result = run(model, trace, channel, sigma2)
                errors[name].append(result["error"])
                if any(result["values"].get(site, (0, 0))[1] for site in ("z", "x", "back acc")):
                    saturating[name].append(result["error"])
    return {name: np.array(values) for name, values in errors.items()}, saturating


def accuracy(models, saturate):
    failed = []
    rows = [(f"transmit {p} 20 dB down", (p,), 0.1, 64, TARGET_P95, TARGET_ABOVE_HALF) for p in range(4)]
    rows += [(f"transmit {p} 20 dB down", (p,), 0.1, 0, None, None) for p in range(4)]
    rows += [(f"transmit {p} silent", (p,), 0.0, sigma2, SILENT_P95, 0.0) for sigma2 in (64, 0) for p in range(4)]
    rows += [(f"transmit {p} 40 dB down", (p,), 0.01, sigma2, None, None) for sigma2 in (64, 0) for p in range(4)]
    for name, positions, gain, sigma2, p95_bound, above_bound in rows:
        def make(generator):
            return gauss_channel(generator, 8000, gains(positions, gain), saturate=saturate)
        errors, saturating = spread_of(models, make, sigma2, 1000)
        line = f"  {name:24} sigma2 {sigma2:3}:"
        for label, _, _ in models:
            values = errors[label]
            line += (f"  {label} p95 {np.percentile(values, 95):.3g}, above 0.5 {100 * np.mean(values > 0.5):.1f}%, "
                     f"above 2 {100 * np.mean(values > 2):.2f}%, z/x/xacc saturate in {len(saturating[label])}")
            if saturating[label]:
                line += f" (errors {min(saturating[label]):.3g} up)"
        tested, reference = errors[models[0][0]], errors[models[1][0]]
        worse = np.sum((tested > 1.5 * reference) & (tested > 0.05))
        line += f"; worse than release in {worse}"
        broken = p95_bound is not None and (np.percentile(tested, 95) > p95_bound
                                            or np.mean(tested > 0.5) > above_bound)
        say(line + ("  BOUND BROKEN" if broken else ""))
        if broken:
            failed.append(f"{name}, sigma2 {sigma2}: p95 {np.percentile(tested, 95):.3g}, above 0.5 "
                          f"{100 * np.mean(tested > 0.5):.1f}%")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="model under test, build/chest_eco2/src/model/chest_model.py after make eco2-src")
    parser.add_argument("--release", default=str(ROOT / "build" / "chest_eco1" / "src" / "model" / "chest_model.py"),
                        help="model of release 1.1 to compare with")
    parser.add_argument("--package", help="chest_arith_pkg.sv, to compile round_saturate")
    parser.add_argument("--rtl", help="RTL folder, to simulate the reciprocal unit")
    parser.add_argument("--verilate", default="", help="command of the simulator's Verilator interface")
    parser.add_argument("--cell", help="clock gate cell model for --rtl (default: the tb/models folder beside it)")
    parser.add_argument("--schedule", help="schedule generator, to check the rows that read the shifts")
    parser.add_argument("--accuracy", action="store_true",
                        help="measure the weak and silent antenna at every position over 1,000 bins each")
    arguments = parser.parse_args()
    VERILATE.extend(arguments.verilate.split())

    tested = load(arguments.model, "tested_model")
    release = load(arguments.release, "release_model")
    models = [("tested", tested, Trace(tested)), ("release", release, Trace(release))]
    rule = scale_rule(tested)
    failures = []
    say(f"model under test {arguments.model}, release 1.1 model {arguments.release}")
    say(f"scale step: {'reference shift' if hasattr(tested, 'reference_shift') else 'largest shift'}, "
        f"weight offset constant {offset_constant(tested)}")

    # Check every combination of four shifts against the widths of the scale step
    say("shifts: every combination of lz 0 to 14 in four columns")
    seen = {"lzref": set(), "up": set(), "down": set(), "store": set(), "z": set()}
    broken = set()
    for shifts in itertools.product(range(LZ_LIMIT + 1), repeat=4):
        recips = [(32767 - shift, shift) for shift in shifts]
        lzref, scale = rule(recips)
        seen["lzref"].add(lzref)
        seen["up"].add(max(shifts) - lzref)
        seen["down"].add(lzref - min(shifts))
        if not 0 <= lzref <= LZ_LIMIT:
            broken.add(f"lzref {lzref} outside 0 to 14")
        if max(shifts) - lzref > SCALE_LIMIT or lzref - min(shifts) > SCALE_LIMIT:
            broken.add(f"lzmax - lzref or lzref - lzmin above {SCALE_LIMIT} (lz {shifts}, lzref {lzref})")
        for shift, (factor, z_shift) in zip(shifts, scale):
            store = 2 + max(0, shift - lzref)
            seen["store"].add(store)
            seen["z"].add(z_shift)
            if store > STORE_LIMIT:
                broken.add(f"stored shift {store} does not fit 4 bits")
            if z_shift != 18 - store:
                broken.add(f"z shift {z_shift} differs from the lane's 18 - {store}")
            if factor < 1:
                broken.add(f"scale factor {factor} for lz {shift} at lzref {lzref}")
    say(f"  lzref {min(seen['lzref'])}..{max(seen['lzref'])}, lzmax - lzref {min(seen['up'])}..{max(seen['up'])}, "
        f"lzref - lzmin {min(seen['down'])}..{max(seen['down'])}, stored shift {sorted(seen['store'])}, "
        f"z shift {sorted(seen['z'])} (biased {min(seen['z']) + 15}..{max(seen['z']) + 15})")
    failures += sorted(broken)[:4]

    # Check the offset, exponent and weight shift over every reference shift, Gram exponent and width
    say("normalizer: lzref 0 to 14, e 1 to 32, xacc widths 1 to 32")
    offsets, shifts, exponents = set(), set(), set()
    constant = offset_constant(tested)
    for lzref in range(LZ_LIMIT + 1):
        for e in range(1, 33):
            offset = lzref + e - tested.channel_shift(e) - constant
            for width in range(1, 33):
                value = 0 if width == 1 else 1 << (width - 2)
                _, exponent = tested.normalize_weights([[(value, 0)] * 4] * 4, lzref, e)
                offsets.add(offset)
                exponents.add(exponent)
                shifts.add(exponent - offset)
    gram_peak = 4 * tested.rnd(2 * 32768 ** 2, 3) + 65535 * 256
    say(f"  o {min(offsets)}..{max(offsets)} (8-bit signed), ex {min(exponents)}..{max(exponents)}, "
        f"s {min(shifts)}..{max(shifts)} (6-bit signed, biased {min(shifts) + 15}..{max(shifts) + 15}); "
        f"largest Gram diagonal {gram_peak}, so e >= {tested.leading_zeros(gram_peak, 32)}")
    if not (-128 <= min(offsets) and max(offsets) <= 127):
        failures.append("offset outside 8 bits")
    if min(shifts) < NORMALIZER_SHIFT[0] or max(shifts) > NORMALIZER_SHIFT[1]:
        failures.append(f"weight shift {min(shifts)}..{max(shifts)} outside round_saturate's -15 to 18")
    if min(exponents) < 0 or max(exponents) > 15:
        failures.append("exponent outside 4 bits")

    # Show the reciprocal at its limits
    limits = [(d, tested.reciprocal(d)) for d in (-32768, -35, 0, 1, 2, 16383, 16384, 32767)]
    say("reciprocal: " + ", ".join(f"D {d} -> mant {mant}, lz {lz}" for d, (mant, lz) in limits))

    # Compare round_saturate with the model's rnd and sat, ties at the shifts of z included
    values = shift_values(3)
    expected = [tested.sat(tested.rnd(value, amount - 15), 16) & 0xFFFF for value, amount in values]
    wrong = sum(round_saturate(value, amount) != result for (value, amount), result in zip(values, expected))
    say(f"round_saturate as written: {len(values)} values at amounts 0 to 33, {wrong} differ from rnd and sat")
    if wrong:
        failures.append("round_saturate differs from rnd and sat")
    if arguments.package:
        simulated = simulate_round(arguments.package, values)
        if simulated is None or len(simulated) != len(values):
            failures.append("round_saturate could not be simulated")
        else:
            wrong = sum(a != b for a, b in zip(simulated, expected))
            say(f"round_saturate simulated from {arguments.package}: {wrong} of {len(values)} differ")
            if wrong:
                failures.append("simulated round_saturate differs from rnd and sat")

    # Check the rows in which the lanes read the shifts, then simulate the reciprocal unit
    rows = None
    if arguments.schedule:
        say(f"schedule: {arguments.schedule}")
        if not Path(arguments.schedule).is_file():
            failures.append(f"no schedule generator at {arguments.schedule}")
        else:
            faults, rows = check_schedule(arguments.schedule)
            failures += faults
    if arguments.rtl and rows is None:
        failures.append("--rtl takes the reciprocal rows from the schedule, so it needs --schedule")
    elif arguments.rtl:
        cell = arguments.cell or Path(arguments.rtl).parent / "tb" / "models" / "sg13g2_slgcp_1.v"
        say(f"reciprocal unit: {arguments.rtl}, reciprocal issue rows {rows[:4]}, scale row {rows[4]}, slot {rows[5]}")
        failures += check_reciprocal(tested, arguments.rtl, cell, rows)

    # Run every case through both models
    say(f"{'case':40} {'sigma2':>6} {'model':7} {'e':>2} {'lz':>11} {'ref':>3} {'up':>2} {'dn':>2} {'o':>3} "
        f"{'smin':>4} {'ex':>2} {'s':>3} {'z':>6} {'x':>7} {'xacc':>10} {'error':>8}  saturated")
    largest = {(label, clean): {} for label, _, _ in models for clean in (True, False)}
    for name, channel, sigma2, bound in cases(release.sat):
        results = {}
        for label, model, trace in models:
            result = run(model, trace, channel, sigma2)
            results[label] = result
            values = result["values"]
            saturated = {site: values[site][1] for site in SITES if values.get(site, (0, 0))[1]}
            for site, (value, _) in values.items():
                seen_site = largest[label, bound is not None]
                seen_site[site] = max(seen_site.get(site, 0), value)
            lz = ",".join(str(shift) for shift in result["lz"])
            say(f"{name:40} {sigma2:6} {label:7} {result['e']:2} {lz:>11} {result['lzref']:3} {result['up']:2} "
                f"{result['down']:2} {result['offset']:3} {result['s_min']:4} {result['exponent']:2} "
                f"{result['shift']:3} {values.get('z', (0, 0))[0]:6} {values.get('x', (0, 0))[0]:7} "
                f"{values.get('back acc', (0, 0))[0]:10} {result['error']:8.3g}  {saturated or '-'}"
                f"{'' if result['sound'] else '  pivot ' + format(result['soundness'], '.2g') + ' of float'}")
            if label != "tested":
                continue

            # Hold the tested model to its widths, and a clean case to its error bound
            if min(result["biased"]) < 0 or max(result["biased"]) > BIASED_LIMIT:
                failures.append(f"{name}: biased shift {min(result['biased'])}..{max(result['biased'])} outside 0..33")
            if not 0 <= result["exponent"] <= 15:
                failures.append(f"{name}: exponent {result['exponent']}")
            if result["sound"] and values.get("z", (0, 0))[0] > Z_BOUND:
                failures.append(f"{name}: z reaches {values['z'][0]} with sound pivots, above {Z_BOUND}")
            if bound is not None and saturated:
                failures.append(f"{name}, sigma2 {sigma2}: saturates {saturated}")
            if bound is not None and result["error"] > bound:
                failures.append(f"{name}, sigma2 {sigma2}: error {result['error']:.3g} above {bound}")
        if results["tested"]["error"] > max(1.5 * results["release"]["error"], 0.05):
            say(f"  worse than release 1.1: {results['tested']['error']:.3g} against {results['release']['error']:.3g}")

    # Report the largest magnitude of each intermediate before saturation
    for (label, clean), seen_site in largest.items():
        kind = "clean cases" if clean else "limit cases"
        say(f"largest, {label}, {kind}: " + ", ".join(f"{site} {seen_site.get(site, 0)}" for site in SITES))

    if arguments.accuracy:
        say("accuracy, 1000 bins a row (seeds 1 to 5), the bounds judge the tested model:")
        failures += accuracy(models, release.sat)

    for failure in failures:
        say(f"FAIL {failure}")
    say("WORKED CASES FAIL" if failures else "WORKED CASES PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
