#!/usr/bin/env python3
"""Constant pins of the ECO 4 layout, from ECO 3's table and the pins that ECO 4 moved"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="ECO 3's table of constant pins")
    parser.add_argument("--changes", required=True, help="the gate script's list of removed and added pins")
    parser.add_argument("--out", required=True, help="table to write")
    arguments = parser.parse_args()

    lines = open(arguments.start).read().splitlines()
    header, rows = lines[0], lines[1:]
    columns = header.split("\t")
    if columns[5:7] != ["cell", "pin"]:
        sys.exit(f"tie_pins: {arguments.start} has no cell and pin columns")

    # Drop the pins that the change took off a tie, and add those on its own ties
    removed = set()
    added = []
    for line in open(arguments.changes):
        kind, cell, pin = line.split()
        if kind == "removed":
            removed.add((cell, pin))
        elif kind == "added":
            added.append((cell, pin))
        else:
            sys.exit(f"tie_pins: unreadable line in {arguments.changes}: {line.strip()}")
    kept = [row for row in rows if tuple(row.split("\t")[5:7]) not in removed]
    if len(rows) - len(kept) != len(removed):
        sys.exit(f"tie_pins: {len(removed)} pins are listed as removed, but {len(rows) - len(kept)} are in the table")
    with open(arguments.out, "w") as file:
        file.write(header + "\n")
        for row in kept:
            file.write(row + "\n")
        for cell, pin in added:
            file.write("\t".join(["eco4", "-", "-", "-", "-", cell, pin, "-", "-", "-", "-"]) + "\n")
    print(f"tie_pins: {len(rows)} constant pins before ECO 4, {len(removed)} taken off, {len(added)} added, "
          f"{len(kept) + len(added)} after")


if __name__ == "__main__":
    main()
