#!/usr/bin/env python3
"""Frozen-placement exceptions of ECO 4 from its start and final DEF and its own lists"""

import argparse
import re
import sys
from pathlib import Path

FILL = re.compile(r"^sg13g2_(fill|decap)_\d+$")
FLOP = re.compile(r"^sg13g2_sdf")


def components(path):
    cells = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return cells
        elif inside and line.lstrip().startswith("- "):
            words = line.split()
            if FILL.match(words[2]):
                continue
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            cells[words[1]] = (words[2], place.groups() if place else None)
    sys.exit(f"frozen_except: {path} has no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start-def", required=True, help="DEF of the start database")
    parser.add_argument("--final-def", required=True, help="DEF of the ECO's final database")
    parser.add_argument("--added", required=True, help="cells that the gate script added")
    parser.add_argument("--changes", required=True, help="cells that the timing repair added, resized or moved")
    parser.add_argument("--clock", required=True, help="clock-tree cells that the ECO added or rewired")
    parser.add_argument("--config", required=True, help="sign-off configuration whose except list is rewritten")
    parser.add_argument("--check", action="store_true", help="only compare the configuration with the layouts")
    arguments = parser.parse_args()

    start = components(arguments.start_def)
    final = components(arguments.final_def)

    # Compare the two layouts cell by cell
    gone = sorted(name for name in start if name not in final)
    moved = sorted(name for name in start if name in final and start[name][1] != final[name][1])
    new_flops = sorted(name for name in final if name not in start and FLOP.match(final[name][0]))
    print(f"frozen_except: {len(start)} cells at the start, {len(gone)} removed, {len(moved)} moved, "
          f"{len(new_flops)} flops added")

    # Every change must be one that the ECO or its repair wrote down
    added = {line.split()[0] for line in open(arguments.added) if line.strip()}
    repaired = {line.split()[1] for line in open(arguments.changes) if line.startswith("moved ")}
    clock = [line.split() for line in open(arguments.clock) if line.strip()]
    clock_added = sorted(words[1] for words in clock if words[0] == "added")
    clock_rewired = sorted(words[1] for words in clock if words[0] == "rewired")
    if len(clock_added) + len(clock_rewired) != len(clock) or not clock_added:
        sys.exit(f"frozen_except: {arguments.clock} lists no added clock cell or a line it cannot read")
    for name in clock_added:
        if name in start or name not in final:
            sys.exit(f"frozen_except: the clock cell {name} is not a new cell of the final layout")
    for name in clock_rewired:
        if name not in start or name not in final or start[name] != final[name]:
            sys.exit(f"frozen_except: the rewired clock cell {name} is not where the start layout has it")
    if gone:
        sys.exit(f"frozen_except: the ECO removes no cell, yet {len(gone)} are gone, such as {gone[:3]}")
    unexplained = [name for name in moved if name not in repaired]
    unexplained += [name for name in new_flops if name not in added]
    if unexplained:
        sys.exit(f"frozen_except: {len(unexplained)} changed cells that no list names, such as {unexplained[:3]}")
    if not new_flops:
        sys.exit("frozen_except: the final layout holds none of the ECO's new flops")

    # Rewrite the except list and its reason in place
    text = Path(arguments.config).read_text()
    listed = new_flops + clock_added + clock_rewired + moved
    body = "".join(f'  "{name.replace(chr(92), chr(92) * 2)}",\n' for name in listed)
    text, count = re.subn(r"^except = \[.*?^\]\n", lambda _: f"except = [\n{body}]\n", text, flags=re.M | re.S)
    if count != 1:
        sys.exit("frozen_except: no except list in the configuration")
    reason = (f"the except list is written by eco4/frozen_except.py, which compares the start and final DEF: "
              f"the first {len(new_flops)} are the flops that the ECO adds to the pass clock's leaves (the held "
              f"weak flags and the reciprocal's factor column), the next {len(clock_added)} the repeater that the "
              f"ECO adds on the core_clk port's net, then {len(clock_rewired)} the tree's root buffer, unmoved, "
              f"whose input the repeater now drives, and the other {len(moved)} cells were moved by the timing "
              f"repair on extracted wires beside cells that it added or resized")
    text, count = re.subn(r"^reason = .*$", lambda _: f'reason = "{reason}"', text, count=1, flags=re.M)
    if count != 1:
        sys.exit("frozen_except: no reason in the configuration")
    if arguments.check:
        if text != Path(arguments.config).read_text():
            sys.exit(f"frozen_except: the except list of {arguments.config} is not that of this layout; "
                     f"make eco4-frozen writes it")
        print(f"frozen_except: {arguments.config} lists the {len(listed)} changed cells of this layout")
        return
    Path(arguments.config).write_text(text)
    print(f"frozen_except: {len(listed)} names written to {arguments.config}")


if __name__ == "__main__":
    main()
