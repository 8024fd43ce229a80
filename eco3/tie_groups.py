#!/usr/bin/env python3
"""Groups of constant pins that share one tie cell"""

import argparse
import csv
import sys

import numpy as np

GROUP_SIZE = 8


def read_pins(path):
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        sys.exit(f"tie groups: {path} lists no pins")
    for row in rows:
        for key in ("tie_x", "tie_y", "x", "y"):
            row[key] = float(row[key])
    return rows


def reach_of_rows(rows, tile):
    """Largest pin-to-tie distance from the density of constant pins in the register rows.

    The density is the median count of constant pins in the tiles that hold any. Eight
    pins at that density cover a square of side sqrt(8 / density), and a tie at its
    centre reaches each corner within one side, measured along x and y.
    """
    pins = [row for row in rows if row["macro"] == "-"]
    counts = {}
    for row in pins:
        key = (int(row["x"] // tile), int(row["y"] // tile))
        counts[key] = counts.get(key, 0) + 1
    density = float(np.median(list(counts.values()))) / (tile * tile)
    side = (GROUP_SIZE / density) ** 0.5
    return density, side


def group_cells(rows, reach):
    """Group pins of standard cells: nearest neighbours of the leftmost free pin."""
    x = np.array([row["x"] for row in rows])
    y = np.array([row["y"] for row in rows])
    tie_x = np.array([row["tie_x"] for row in rows])
    tie_y = np.array([row["tie_y"] for row in rows])
    free = np.ones(len(rows), dtype=bool)
    groups = []
    order = np.lexsort((y, x))
    for seed in order:
        if not free[seed]:
            continue
        candidates = np.flatnonzero(free)
        distance = np.abs(x[candidates] - x[seed]) + np.abs(y[candidates] - y[seed])
        near = candidates[np.argsort(distance, kind="stable")[:GROUP_SIZE]]
        near = near[np.abs(x[near] - x[seed]) + np.abs(y[near] - y[seed]) <= 2 * reach]

        # Keep the tie that lies closest to the farthest pin of the group
        best = None
        for keep in near:
            spread = np.abs(x[near] - tie_x[keep]) + np.abs(y[near] - tie_y[keep])
            members = near[spread <= reach]
            if seed not in members:
                continue
            score = (len(members), -spread[spread <= reach].max())
            if best is None or score > best[0]:
                best = (score, keep, members)
        if best is None:
            # A pin with no tie in reach joins a group that has room and a tie in reach,
            # or keeps its own tie, which is then moved beside it
            joined = False
            for index, (other_keep, other_members) in enumerate(groups):
                if len(other_members) < GROUP_SIZE and abs(x[seed] - tie_x[other_keep]) + abs(y[seed] - tie_y[other_keep]) <= reach:
                    other_members.append(seed)
                    free[seed] = False
                    joined = True
                    break
            if joined:
                continue
            members = np.array([seed])
            keep = seed
        else:
            _, keep, members = best
        free[members] = False
        groups.append((keep, list(members)))

    def in_reach(group):
        keep, pins = group
        return all(abs(x[pin] - tie_x[keep]) + abs(y[pin] - tie_y[keep]) <= reach for pin in pins)

    # Hand the pins of small groups to groups with room and a tie in reach
    # The smallest groups go first; a group is dissolved only if every pin finds a place.
    for small in sorted(range(len(groups)), key=lambda index: len(groups[index][1])):
        keep, pins = groups[small]
        if not pins or len(pins) == GROUP_SIZE:
            continue
        places = {}
        room = {index: GROUP_SIZE - len(groups[index][1]) for index in range(len(groups))
                if index != small and groups[index][1] and in_reach(groups[index])}
        for pin in pins:
            for index in sorted(room, key=lambda index: abs(x[pin] - tie_x[groups[index][0]]) + abs(y[pin] - tie_y[groups[index][0]])):
                if room[index] > 0 and abs(x[pin] - tie_x[groups[index][0]]) + abs(y[pin] - tie_y[groups[index][0]]) <= reach:
                    places[pin] = index
                    room[index] -= 1
                    break
            else:
                break
        if len(places) == len(pins):
            for pin, index in places.items():
                groups[index][1].append(pin)
            groups[small] = (keep, [])
    return [(keep, pins) for keep, pins in groups if pins]


def group_macro_row(rows, reach):
    """Group an SRAM's pins along its pin row: runs of neighbours in x.

    A clock pin keeps its own tie, so that the macro's clock pins stay on the nets they had.
    """
    order = sorted(range(len(rows)), key=lambda index: rows[index]["x"])
    groups = []
    start = 0
    while start < len(order):
        end = start + 1
        while end < len(order) and end - start < GROUP_SIZE and rows[order[end]]["x"] - rows[order[start]]["x"] <= reach:
            end += 1
        members = order[start:end]
        clocks = [index for index in members if rows[index]["pin"].endswith("CLK")]
        keep = clocks[0] if clocks else min(members, key=lambda index: max(
            abs(rows[other]["x"] - rows[index]["tie_x"]) + abs(rows[other]["y"] - rows[index]["tie_y"]) for other in members))
        groups.append((keep, members))
        start = end
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pins", required=True, help="table of constant pins and their ties")
    parser.add_argument("--groups", required=True, help="table of groups to write")
    parser.add_argument("--tile", type=float, default=50.0, help="tile side for the pin density, um")
    arguments = parser.parse_args()

    rows = read_pins(arguments.pins)
    density, reach = reach_of_rows(rows, arguments.tile)
    print(f"tie groups: {len(rows)} constant pins, median density {density * 1e6:.0f} per mm2 "
          f"in {arguments.tile:.0f} um tiles, reach {reach:.1f} um")

    # Group by kind, fence and macro
    # A tie stands in the fence of the pins it serves; an SRAM's ties stand in its channel.
    sets = {}
    for index, row in enumerate(rows):
        sets.setdefault((row["kind"], row["tie_fence"], row["macro"]), []).append(index)
    groups = []
    for (kind, fence, macro), indices in sorted(sets.items()):
        members = [rows[index] for index in indices]
        if macro == "-":
            found = group_cells(members, reach)
        else:
            found = group_macro_row(members, reach)
        for keep, local in found:
            groups.append((indices[keep], [indices[index] for index in local]))

    # Give each group a tie of its own
    # A release tie can serve two pins that end in different groups; only the first group
    # keeps it. A group that keeps no tie in reach gets a new tie beside its one pin.
    used = set()
    placed = []
    for keep, members in groups:
        def farthest_from(index):
            return max(abs(rows[member]["x"] - rows[index]["tie_x"]) + abs(rows[member]["y"] - rows[index]["tie_y"])
                       for member in members)
        choices = [index for index in [keep] + members if rows[index]["tie"] not in used and farthest_from(index) <= reach]
        if choices:
            used.add(rows[choices[0]]["tie"])
            placed.append((choices[0], members, False))
        elif len(members) == 1:
            placed.append((keep, members, True))
        else:
            sys.exit(f"tie groups: no free tie in reach of the group of {rows[keep]['tie']}")

    # Check each group before writing it
    worst = 0.0
    new_ties = 0
    with open(arguments.groups, "w") as out:
        out.write(f"# reach_um {reach:.2f}\n")
        out.write("tie\tkind\tfence\tpins\tfarthest_um\tnew\tmembers\n")
        for keep, members, new in placed:
            tie = rows[keep]
            if len(members) > GROUP_SIZE:
                sys.exit(f"tie groups: {tie['tie']} would drive {len(members)} pins")
            kinds = {rows[index]["kind"] for index in members}
            fences = {rows[index]["tie_fence"] for index in members}
            if kinds != {tie["kind"]} or fences != {tie["tie_fence"]}:
                sys.exit(f"tie groups: {tie['tie']} mixes kinds {kinds} or fences {fences}")
            farthest = 0.0 if new else max(abs(rows[index]["x"] - tie["tie_x"]) + abs(rows[index]["y"] - tie["tie_y"])
                                            for index in members)
            worst = max(worst, farthest)
            new_ties += new
            pins = " ".join(f"{rows[index]['cell']}/{rows[index]['pin']}" for index in members)
            out.write(f"{tie['tie']}\t{tie['kind']}\t{tie['tie_fence']}\t{len(members)}\t{farthest:.2f}\t{int(new)}\t{pins}\n")
    sizes = np.bincount([len(members) for _, members, _ in placed], minlength=GROUP_SIZE + 1)
    print(f"tie groups: {len(placed)} ties for {len(rows)} pins, farthest pin {worst:.1f} um, "
          f"{new_ties} new ties beside a pin that no tie reaches, "
          f"groups by size {dict((size, int(count)) for size, count in enumerate(sizes) if count)}")


if __name__ == "__main__":
    main()
