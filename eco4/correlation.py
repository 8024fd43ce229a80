#!/usr/bin/env python3
"""Endpoint slack correlation between two timing readings of one layout."""

import argparse
import sys


class DumpError(Exception):
    pass


def read_slacks(spec):
    """Read endpoint slacks as {(side, corner): {pin: slack_ns}}.

    SPEC is a dump of eco4/correlation.tcl, or CORNER=FILE for sign-off's sta.tsv of one corner.
    """
    corner, _, path = spec.rpartition("=")
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise DumpError(f"{path}: {error.strerror}")
    slacks = {}
    worst = {}
    ended = False
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        fields = line.split("\t")
        where = f"{path}:{number}"
        if ended:
            raise DumpError(f"{where}: text after the end line")
        kind = fields[0]
        try:
            if kind == "slack" and not corner and len(fields) == 6:
                side, _, at, value, pin = fields[1:]
            elif kind == "slack" and corner and len(fields) == 7:
                side, _, _, value, pin, _ = fields[1:]
                at = corner
            elif kind == "worst" and not corner and len(fields) == 4:
                worst[(fields[1], fields[2])] = float(fields[3])
                continue
            elif kind == "worst" and corner and len(fields) == 3:
                worst[(fields[1], corner)] = float(fields[2])
                continue
            elif kind == "end" and len(fields) == 1:
                ended = True
                continue
            elif kind == "layout" and not corner:
                continue
            elif corner and kind not in ("slack", "worst", "end"):
                continue
            else:
                raise ValueError
            value = float(value)
        except ValueError:
            raise DumpError(f"{where}: cannot parse '{line[:120]}'")
        if side not in ("max", "min") or not pin:
            raise DumpError(f"{where}: cannot parse '{line[:120]}'")
        ends = slacks.setdefault((side, at), {})
        ends[pin] = min(value, ends.get(pin, value))
    if not ended:
        raise DumpError(f"{path}: no end line, so the dump is cut short")

    # The stated worst slack must be the least of the listed ones
    for key, value in worst.items():
        listed = min(slacks.get(key, {}).values(), default=None)
        if listed is None or abs(listed - value) > 1e-5:
            raise DumpError(f"{path}: worst {key[0]} slack at {key[1]} is {value:.6f} ns, the list gives {listed}")
    return slacks


def merge(specs):
    merged = {}
    for spec in specs:
        for key, ends in read_slacks(spec).items():
            merged.setdefault(key, {}).update(ends)
    return merged


def compare(reference, candidate, side, corner, count, limit):
    ends = reference.get((side, corner))
    if not ends:
        raise DumpError(f"the reference has no {side} slacks at the {corner} corner")
    other = candidate.get((side, corner))
    if not other:
        raise DumpError(f"the candidate has no {side} slacks at the {corner} corner")
    worst = sorted(ends.items(), key=lambda item: (item[1], item[0]))[:count]
    missing = [pin for pin, _ in worst if pin not in other]
    if missing:
        raise DumpError(f"{len(missing)} of the reference's worst {side} endpoints at {corner} are not in the candidate, "
                        f"such as {missing[0]}")
    rows = [(pin, slack, other[pin], other[pin] - slack) for pin, slack in worst]
    differences = [abs(row[3]) for row in rows]
    return {
        "check": "setup" if side == "max" else "hold",
        "corner": corner,
        "endpoints": len(rows),
        "reference_worst": min(row[1] for row in rows),
        "candidate_worst": min(row[2] for row in rows),
        "candidate_worst_all": min(other.values()),
        "max_diff": max(differences),
        "mean_diff": sum(differences) / len(rows),
        "mean_signed": sum(row[3] for row in rows) / len(rows),
        "optimism": max(row[3] for row in rows),
        "over": [row for row in rows if abs(row[3]) > limit],
        "rows": rows,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", action="append", required=True,
                        help="dump of correlation.tcl, or CORNER=sta.tsv of sign-off; may be repeated")
    parser.add_argument("--candidate", action="append", required=True, help="as --reference")
    parser.add_argument("--setup-corner", default="slow")
    parser.add_argument("--hold-corner", default="fast")
    parser.add_argument("--count", type=int, default=100, help="worst endpoints of the reference to compare")
    parser.add_argument("--limit", type=float, default=0.050, help="largest difference allowed, in ns")
    parser.add_argument("--show", type=int, default=5, help="endpoints with the largest difference to print")
    arguments = parser.parse_args()

    # Read both sides
    try:
        print(f"correlation: reference {' '.join(arguments.reference)}")
        reference = merge(arguments.reference)
        print(f"correlation: candidate {' '.join(arguments.candidate)}")
        candidate = merge(arguments.candidate)
        results = [
            compare(reference, candidate, "max", arguments.setup_corner, arguments.count, arguments.limit),
            compare(reference, candidate, "min", arguments.hold_corner, arguments.count, arguments.limit),
        ]
    except DumpError as error:
        print(f"FAIL correlation: {error}")
        return 1

    # Print the table and the largest differences
    header = ("check", "corner", "endpoints", "ref worst", "cand worst", "max |diff|", "mean |diff|",
              "mean diff", "cand - ref max")
    print("  ".join(f"{word:>11}" for word in header))
    for result in results:
        print("  ".join(f"{word:>11}" for word in (
            result["check"], result["corner"], str(result["endpoints"]),
            *(f"{result[key]:+.3f}" for key in ("reference_worst", "candidate_worst", "max_diff", "mean_diff",
                                                "mean_signed", "optimism")))))
    for result in results:
        print(f"correlation: {result['check']} at {result['corner']}, largest differences (ns, ref cand diff):")
        for pin, slack, other, difference in sorted(result["rows"], key=lambda row: -abs(row[3]))[:arguments.show]:
            print(f"  {slack:+.3f} {other:+.3f} {difference:+.3f}  {pin}")

    # Judge
    failed = False
    for result in results:
        if result["over"]:
            failed = True
            print(f"FAIL correlation: {len(result['over'])} of {result['endpoints']} {result['check']} endpoints at "
                  f"{result['corner']} differ by more than {arguments.limit:.3f} ns "
                  f"(max {result['max_diff']:.3f} ns)")
    if failed:
        return 1
    print(f"PASS correlation: every compared endpoint within {arguments.limit:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
