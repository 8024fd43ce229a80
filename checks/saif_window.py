#!/usr/bin/env python3
"""Window of a SAIF file"""

import argparse
import re
import sys

UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


def main():
    parser = argparse.ArgumentParser(description="Window of a SAIF file")
    parser.add_argument("saif", help="activity dumped from the window start to its end")
    parser.add_argument("from_ns", type=float, help="window start")
    parser.add_argument("output")
    arguments = parser.parse_args()

    try:
        text = open(arguments.saif).read()
    except OSError as error:
        print(f"saif window: {error}")
        return 1

    # Read the time unit and the length of the whole run
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not scale or not duration:
        print(f"saif window: {arguments.saif} has no TIMESCALE or DURATION")
        return 1
    ticks_per_ns = 1.0 / (int(scale.group(1)) * UNITS[scale.group(2)])
    before = round(arguments.from_ns * ticks_per_ns)
    total = int(duration.group(1))
    if not 0 <= before < total:
        print(f"saif window: start {arguments.from_ns} ns is outside the run of {total / ticks_per_ns:.0f} ns")
        return 1

    # Take the time before the window off each net's low time and off the run
    # The dump counts the time before $dumpvars as low time with no toggles, so only T0 and
    # DURATION carry it.
    short = []

    def shorten(match):
        low = int(match.group(1)) - before
        if low < 0:
            short.append(match.group(0))
            low = 0
        return f"(T0 {low})"

    text = re.sub(r"\(T0\s+(\d+)\)", shorten, text)
    text = text.replace(duration.group(0), f"(DURATION {total - before})", 1)
    if short:
        print(f"saif window: {len(short)} nets have less low time than the time before the window")
        return 1
    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"saif window: {arguments.output}, {(total - before) / ticks_per_ns:.0f} ns from {arguments.from_ns:.0f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
