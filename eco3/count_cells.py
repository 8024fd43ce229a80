#!/usr/bin/env python3
"""Standard cells and area of a final DEF by class"""

import argparse
import re
import sys

# Classes by master, then by name prefix
# The first rule that matches a cell gives its class.
CLASSES = [
    ("tie cells", lambda name, master: master in ("sg13g2_tiehi", "sg13g2_tielo")),
    ("timing repair", lambda name, master: name.startswith("rebuffer")),
    ("design repair", lambda name, master: name.startswith(("fanout", "load_slew"))),
    ("hold buffers", lambda name, master: name.startswith("hold")),
    ("scan-enable tree", lambda name, master: name.startswith("scan_enable_")),
    ("clock tree", lambda name, master: name.startswith(("clkbuf", "gate_root", "sram_clock"))),
    ("clock gates", lambda name, master: "lgcp" in master),
    ("flops", lambda name, master: re.match(r"sg13g2_s?dfr", master) is not None),
    ("port buffers", lambda name, master: name.startswith(("input", "output"))),
    ("reset trees", lambda name, master: name.startswith("reset_tree")),
    ("antenna diodes", lambda name, master: master.startswith("sg13g2_antenna")),
    ("logic", lambda name, master: True),
]

FILL = re.compile(r"^sg13g2_(fill|decap)_\d+$")


def read_areas(lef_files):
    areas = {}
    classes = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                classes[macro] = words[1]
            elif macro and words[0] == "SIZE":
                areas[macro] = float(words[1]) * float(words[3])
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return areas, classes


def read_components(def_file):
    cells = []
    expected = None
    inside = False
    for number, line in enumerate(open(def_file), 1):
        if line.startswith("COMPONENTS"):
            expected = int(line.split()[1])
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
            break
        elif inside and line.lstrip().startswith("- "):
            words = line.split()
            if len(words) < 3:
                sys.exit(f"count: {def_file}:{number}: unparsed component line")
            cells.append((words[1], words[2]))
        elif inside and line.strip() and not line.lstrip().startswith(("+", ";")):
            sys.exit(f"count: {def_file}:{number}: unparsed line in COMPONENTS")
    if expected is None or inside:
        sys.exit(f"count: {def_file} has no complete COMPONENTS section")
    if len(cells) != expected:
        sys.exit(f"count: {def_file} declares {expected} components and lists {len(cells)}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--csv", help="write the table as CSV too")
    arguments = parser.parse_args()

    areas, lef_classes = read_areas(arguments.lef)
    cells = read_components(arguments.def_file)

    # Sort every standard cell without fill into its class
    counts = {name: [0, 0.0] for name, _ in CLASSES}
    fill = 0
    macros = 0
    for name, master in cells:
        if master not in areas:
            sys.exit(f"count: {name} is a {master}, which no LEF defines")
        if FILL.match(master):
            fill += 1
            continue
        if lef_classes.get(master) == "BLOCK":
            macros += 1
            continue
        for label, rule in CLASSES:
            if rule(name, master):
                counts[label][0] += 1
                counts[label][1] += areas[master]
                break

    # Print the table
    total_cells = sum(count for count, _ in counts.values())
    total_area = sum(area for _, area in counts.values())
    print(f"count: {arguments.def_file}: {len(cells)} components, {fill} fill, {macros} macros")
    print(f"{'class':<18} {'cells':>8} {'area um2':>12}")
    for label, _ in CLASSES:
        count, area = counts[label]
        print(f"{label:<18} {count:>8} {area:>12.1f}")
    print(f"{'standard cells':<18} {total_cells:>8} {total_area:>12.1f}")
    if arguments.csv:
        with open(arguments.csv, "w") as out:
            out.write("class,cells,area_um2\n")
            for label, _ in CLASSES:
                out.write(f"{label},{counts[label][0]},{counts[label][1]:.1f}\n")
            out.write(f"standard cells,{total_cells},{total_area:.1f}\n")


if __name__ == "__main__":
    main()
