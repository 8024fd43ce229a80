#!/usr/bin/env python3
"""Accuracy tables of release 1.4 for the specification"""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
REPORTS = ROOT / "build" / "chest_eco4" / "accuracy"
RELEASES = ("1.2", "1.4")
DRAWS = ("1-5", "6-10")

NAMES = {
    "faded bin 24 dB down, sigma2 64": "Faded 24 dB, sigma2 = 64",
    "faded bin 38 dB down, sigma2 0": "Faded 38 dB, sigma2 = 0",
    "strong antenna near full scale": "One transmit antenna near full scale",
}


def read_report(path):
    """Rows of one accuracy report as {case: (median, p95, largest, above 0.5, above 2, exponents)}."""
    if not path.is_file():
        raise SystemExit(f"accuracy_table: error: no report {path}, run make eco4-accuracy")
    rows = {}
    for line in path.read_text().splitlines()[2:]:
        match = re.fullmatch(r"(.+?)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)%\s+(\S+)%\s+(\d+)\.\.(\d+)", line)
        if not match:
            raise SystemExit(f"accuracy_table: error: unreadable line in {path}: {line}")
        name, median, p95, largest, half, two, low, high = match.groups()
        rows[name] = (float(median), float(p95), float(largest), float(half), float(two), f"{low} to {high}")
    if not rows:
        raise SystemExit(f"accuracy_table: error: {path} holds no case")
    return rows


def case_name(name):
    """Case as the specification names it."""
    if name in NAMES:
        return NAMES[name]
    silent = re.fullmatch(r"silent transmit antenna (\d)", name)
    if silent:
        return f"Transmit antenna {silent.group(1)} silent"
    name = re.sub(r", sigma2 (\d+)$", r", sigma2 = \1", name.replace("|", "\\|"))
    return name[0].upper() + name[1:]


def number(value):
    """Three significant digits, in the notation of the specification's tables."""
    mantissa, exponent = f"{value:.2e}".split("e")
    exponent = int(exponent)
    if exponent < 0 or exponent > 2:
        return f"{mantissa}e{exponent}"
    text = f"{float(mantissa) * 10 ** exponent:.{max(0, 2 - exponent)}f}"
    return text.rstrip("0").rstrip(".") if "." in text else text


def percent(value):
    text = f"{value:.2f}".rstrip("0").rstrip(".")
    return f"{text}%"


def grouped(names):
    """Cases in report order, with the cases that differ only in the antenna together by antenna."""
    kinds = []
    for name in names:
        kind = re.sub(r"antenna \d", "antenna N", name)
        if kind not in kinds:
            kinds.append(kind)
    position = lambda name: (kinds.index(re.sub(r"antenna \d", "antenna N", name)), name)
    return sorted(names, key=position)


def full_table(reports):
    """Every case of release 1.4's report on seeds 1 to 5, with releases 1.2 and 1.4."""
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 30 9 10 10 10 9 9 13",
        "",
        "   * - Case",
        "     - Release",
        "     - Median",
        "     - 95th percentile",
        "     - Largest",
        "     - Above 0.5",
        "     - Above 2",
        "     - Exponents",
    ]
    for name in grouped(reports["1.4", "1-5"]):
        for index, release in enumerate(RELEASES):
            if name not in reports[release, "1-5"]:
                raise SystemExit(f"accuracy_table: error: release {release}'s report has no case {name}")
            median, p95, largest, half, two, exponents = reports[release, "1-5"][name]
            lines.append(f"   * - {case_name(name)}" if index == 0 else "   * -")
            lines += [f"     - {release}", f"     - {number(median)}", f"     - {number(p95)}",
                      f"     - {number(largest)}", f"     - {percent(half)}", f"     - {percent(two)}",
                      f"     - {exponents}"]
    return "\n".join(lines) + "\n"


def weak_table(reports):
    """Weak-antenna cases at every position on seeds 6 to 10."""
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 40 30 30",
        "",
        "   * - 95th percentile, above 0.5 (seeds 6 to 10)",
        "     - Release 1.2",
        "     - Release 1.4",
    ]
    weak = [name for name in reports["1.4", "6-10"] if re.fullmatch(r"antenna \d [24]0 dB down.*", name)]
    for name in grouped(weak):
        lines.append(f"   * - {case_name(name)}")
        for release in RELEASES:
            if name not in reports[release, "6-10"]:
                raise SystemExit(f"accuracy_table: error: release {release}'s report has no case {name}")
            _, p95, _, half, two, _ = reports[release, "6-10"][name]
            above = f" ({percent(two)} above 2)" if two else ""
            figure = f"{p95:.3f}" if p95 < 1 else number(p95)
            lines.append(f"     - {figure}, {percent(half)}{above}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", type=Path, default=REPORTS, help="folder of make eco4-accuracy's reports")
    parser.add_argument("--check", type=Path, help="fail unless this document holds both tables")
    arguments = parser.parse_args()

    # Read the reports of both releases on both draws
    reports = {}
    for release in RELEASES:
        for draw in DRAWS:
            reports[release, draw] = read_report(arguments.reports / f"release_{release}_seeds_{draw}.txt")

    tables = {"seeds 1 to 5": full_table(reports), "seeds 6 to 10": weak_table(reports)}
    if not arguments.check:
        print("\n".join(tables.values()), end="")
        return 0

    # Compare each table with the document
    if not arguments.check.is_file():
        print(f"FAIL accuracy table: {arguments.check} is missing")
        return 1
    text = arguments.check.read_text()
    failed = 0
    for draw, table in tables.items():
        if table in text:
            print(f"PASS accuracy table, {draw}: {arguments.check} holds the generated table")
        else:
            print(f"FAIL accuracy table, {draw}: {arguments.check} differs from the generated table")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
