#!/usr/bin/env python3
"""Pass schedule tables for the specification"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import gen_schedule  # noqa: E402

LANE_COUNTS = (2, 3)
RECIP_TO_WRITE = gen_schedule.RECIP_TO_WRITE


def groups(scheduler):
    """Operation groups of one slot as (name, start, end, lanes), end being the last write row."""
    ops = scheduler.ops

    def pick(name, test):
        chosen = [op for op in ops if test(op.name)]
        start = min(op.start for op in chosen)
        end = max(op.write_row for op in chosen)
        lanes = sorted({op.lane for op in chosen})
        return (name, start, end, ", ".join(str(lane) for lane in lanes))

    rows = [
        pick("Gram diagonal, next bin", lambda name: name.startswith("gram_diag")),
        pick("Gram off-diagonal, next bin", lambda name: name.startswith("gram") and name[4:5].isdigit()),
        pick("Gram normalization, next bin", lambda name: name.startswith("gram_norm")),
    ]

    # Factor columns and their reciprocals
    for column in range(4):
        issue = scheduler.recip_row[column]
        rows.append((f"Reciprocal of D[{column}]", issue, issue + RECIP_TO_WRITE, "reciprocal"))
        members = [f"v{row}{column}" for row in range(column, 4) if column > 0]
        members += [f"l{row}{column}" for row in range(column + 1, 4)]
        if members:
            rows.append(pick(f"Factor column {column} (V, L)", lambda name, members=members: name in members))
    rows.append((
        "Common reciprocal scale", scheduler.rcomp_row, scheduler.rcomp_row, "reciprocal"))

    # Solve steps over the four receive antennas
    for step in range(4):
        rows.append(pick(f"Forward y[{step}]", lambda name, step=step: name[0] == "y" and name[2] == str(step)))
    rows.append(pick("Scale z", lambda name: name[0] == "z"))
    for step in reversed(range(4)):
        rows.append(pick(f"Back x[{step}]", lambda name, step=step: name[0] == "x" and name[2] == str(step)))
    return rows


def compact_table(schedules):
    """RST list table with one row per operation group and one column group per lane count."""
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 34 11 11 11 11 11 11",
        "",
        "   * - Operation group",
    ]
    for lanes in LANE_COUNTS:
        lines.append(f"     - Start ({lanes})")
        lines.append(f"     - End ({lanes})")
        lines.append(f"     - Lane ({lanes})")
    table = {lanes: groups(schedules[lanes]) for lanes in LANE_COUNTS}
    for index, (name, *_) in enumerate(table[LANE_COUNTS[0]]):
        lines.append(f"   * - {name}")
        for lanes in LANE_COUNTS:
            _, start, end, lane = table[lanes][index]
            lines.append(f"     - {start}")
            lines.append(f"     - {end}")
            lines.append(f"     - {lane}")
    return "\n".join(lines) + "\n"


def full_table(scheduler, lanes):
    """Plain table of every row: the term in each lane and the reciprocal unit's step."""
    length = max(op.write_row for op in scheduler.ops) + 1
    cells = {}
    for op in scheduler.ops:
        for index in range(len(op.terms)):
            cells[(op.start + index, op.lane)] = f"{op.name} {index + 1}/{len(op.terms)}"
    recip = {}
    for column, issue in enumerate(scheduler.recip_row):
        recip[issue] = f"issue D[{column}]"
        recip[issue + RECIP_TO_WRITE] = f"mant {column} out"
    recip[scheduler.rcomp_row] = "scale"
    header = ["row"] + [f"lane {lane}" for lane in range(lanes)] + ["reciprocal"]
    lines = ["  ".join(f"{title:<14}" for title in header).rstrip()]
    for row in range(length):
        entries = [str(row)] + [cells.get((row, lane), "") for lane in range(lanes)] + [recip.get(row, "")]
        if any(entries[1:]):
            lines.append("  ".join(f"{entry:<14}" for entry in entries).rstrip())
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--full", type=int, metavar="LANES", help="print every row of the schedule for LANES")
    parser.add_argument("--check", type=Path, help="fail unless this document holds the compact table")
    arguments = parser.parse_args()

    # Build the schedules that the RTL table holds
    schedules = {}
    for lanes in LANE_COUNTS + ((arguments.full,) if arguments.full else ()):
        _, (scheduler, _, _, _), _ = gen_schedule.best_schedule(lanes)
        schedules[lanes] = scheduler

    if arguments.full:
        print(full_table(schedules[arguments.full], arguments.full), end="")
        return 0

    table = compact_table(schedules)
    if arguments.check:
        if not arguments.check.exists():
            print(f"FAIL schedule table: {arguments.check} is missing")
            return 1
        if table not in arguments.check.read_text():
            print(f"FAIL schedule table: {arguments.check} differs from the generated table")
            return 1
        print(f"PASS schedule table: {arguments.check} holds the generated table")
        return 0
    print(table, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
