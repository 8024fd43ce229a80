#!/usr/bin/env python3
"""Outline and utilization figures"""

import argparse
import os
import re
import sys

TARGET_ASPECT = 4.0
ASPECT_TOLERANCE = 0.01
TARGET_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
STAGES = ["6_final.def", "5_route.def", "4_cts.def", "3_place.def"]


class InputError(Exception):
    pass


def read_masters(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"{path} is missing")
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+(\w+)(\s+\w+)?", match.group(2))
            if not size or not kind:
                raise InputError(f"{path}: macro {match.group(1)} has no size or class")
            masters[match.group(1)] = (float(size.group(1)) * float(size.group(2)), kind.group(1), (kind.group(2) or "").strip())
    if not masters:
        raise InputError("no macro in the LEF files")
    return masters


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    units = None
    die = None
    rows = []
    components = []
    in_components = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                rows.append(words)
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                in_components = False
            elif in_components and words[0] == "-":
                components.append(words[2])
            elif words[0] == "NETS":
                break
    if units is None or die is None or not rows or not components:
        raise InputError(f"{path} has no units, die area, rows or components")
    return units, die, rows, components


def core_box(rows, sites, units):
    # Take the core as the bounding box of the rows, as OpenROAD does
    boxes = []
    for words in rows:
        site = words[2]
        x, y = float(words[3]), float(words[4])
        count_x, count_y = int(words[7]), int(words[9])
        step_x, step_y = float(words[11]), float(words[12])
        if site not in sites:
            raise InputError(f"site {site} is not in the LEF files")
        width, height = sites[site]
        boxes.append((x, y, x + max(count_x - 1, 0) * step_x + width * units,
                      y + max(count_y - 1, 0) * step_y + height * units))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def read_sites(paths):
    sites = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sites


def utilization(def_path, masters, sites):
    units, die, rows, components = read_def(def_path)
    core = core_box(rows, sites, units)
    cells = 0.0
    blocks = 0.0
    ties = 0.0
    for master in components:
        if master not in masters:
            raise InputError(f"{def_path}: master {master} is not in the LEF files")
        area, kind, subclass = masters[master]
        if kind == "CORE" and subclass == "SPACER":
            continue
        if kind == "BLOCK":
            blocks += area
        else:
            cells += area
        if master.startswith("sg13g2_tie"):
            ties += area
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    return {
        "die": [value / units for value in die],
        "core": [value / units for value in core],
        "cells": cells,
        "blocks": blocks,
        "count": len(components),
        "utilization": (cells + blocks) / core_area,
        "without_ties": (cells - ties + blocks) / core_area,
        "ties": ties,
    }


def main():
    parser = argparse.ArgumentParser(description="Outline and utilization figures")
    parser.add_argument("--build", default=os.environ.get("BUILD", "build/chest"))
    parser.add_argument("--floorplan", help="floorplan DEF (default BUILD/2_floorplan.def)")
    parser.add_argument("--layout", help="placed or final DEF (default the latest stage in BUILD)")
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    try:
        # Read the views
        print(f"outline: reading {len(arguments.lef)} LEF files", flush=True)
        masters = read_masters(arguments.lef)
        sites = read_sites(arguments.lef)

        # Pick the layout
        layout = arguments.layout
        if layout is None:
            found = [os.path.join(arguments.build, name) for name in STAGES
                     if os.path.isfile(os.path.join(arguments.build, name))]
            if not found:
                raise InputError(f"no placed or final DEF in {arguments.build}")
            layout = found[0]
        floorplan = arguments.floorplan or os.path.join(arguments.build, "2_floorplan.def")

        # Measure the floorplan
        print(f"outline: reading {floorplan}", flush=True)
        start = utilization(floorplan, masters, sites)

        # Measure the layout
        print(f"outline: reading {layout}", flush=True)
        final = utilization(layout, masters, sites)
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"outline: cannot measure: {error}")
        print("FAIL outline: no figures")
        return 1

    die = final["die"]
    core = final["core"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect = die_width / die_height
    print(f"outline: die {die_width:.2f} x {die_height:.2f} um, {die_width * die_height:,.0f} um2 ({os.path.basename(layout)} DIEAREA)")
    print(f"outline: core {core_width:.2f} x {core_height:.2f} um, {core_width * core_height:,.0f} um2 (bounding box of the rows)")
    print(f"outline: aspect {aspect:.4f} (die width over height)")
    for name, figures in (("floorplan", start), ("layout", final)):
        print(f"outline: {name} {figures['count']} instances, standard cells {figures['cells']:,.0f} um2, "
              f"macros {figures['blocks']:,.0f} um2, utilization {100 * figures['utilization']:.1f}%")

    # Judge the aspect and the starting utilization
    # The starting figure is the synthesized netlist over the core, as the floorplan sizes it. The floorplan
    # then gives every constant pin a tie cell of its own, which like later repair cells is not part of it.
    print(f"outline: floorplan tie cells {start['ties']:,.0f} um2, starting utilization without them "
          f"{100 * start['without_ties']:.1f}%")
    faults = []
    if abs(aspect / TARGET_ASPECT - 1) > ASPECT_TOLERANCE:
        faults.append(f"aspect {aspect:.3f} is not within 1% of {TARGET_ASPECT:.0f}:1")
    if abs(start["without_ties"] - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"starting utilization {100 * start['without_ties']:.1f}% is not within one point of 52%")
    for fault in faults:
        print(f"outline: {fault}")

    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict} outline: aspect {aspect:.3f}, starting utilization {100 * start['without_ties']:.1f}%, "
          f"layout utilization {100 * final['utilization']:.1f}%, die {die_width * die_height:,.0f} um2")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
