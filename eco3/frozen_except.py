#!/usr/bin/env python3
"""Frozen-placement exceptions of ECO 3 from its start and final DEF and its own lists"""

import argparse
import re
import sys
from pathlib import Path

FILL = re.compile(r"^sg13g2_(fill|decap)_\d+$")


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
    parser.add_argument("--removed", required=True, help="cells that the ECO script removed or moved")
    parser.add_argument("--changes", required=True, help="cells that the timing repair added, resized or moved")
    parser.add_argument("--config", required=True, help="sign-off configuration whose except list is rewritten")
    parser.add_argument("--check", action="store_true", help="only compare the configuration with the layouts")
    arguments = parser.parse_args()

    start = components(arguments.start_def)
    final = components(arguments.final_def)

    # Compare the two layouts cell by cell
    gone = sorted(name for name in start if name not in final)
    moved = sorted(name for name in start if name in final and start[name][1] != final[name][1])
    print(f"frozen_except: {len(start)} cells at the start, {len(gone)} removed, {len(moved)} moved")

    # Every change must be one that the ECO or its repair wrote down
    listed = {}
    for line in open(arguments.removed):
        kind, name = line.split()
        listed.setdefault(kind, set()).add(name)
    for line in open(arguments.changes):
        words = line.split()
        if words[0] == "moved":
            listed.setdefault("moved", set()).add(words[1])
    unexplained = [name for name in gone if name not in listed.get("removed", set())]
    unexplained += [name for name in moved if name not in listed.get("moved", set())]
    if unexplained:
        sys.exit(f"frozen_except: {len(unexplained)} changed cells that no list names, such as {unexplained[:3]}")
    missing = [name for name in listed.get("removed", set()) if name in final]
    if missing:
        sys.exit(f"frozen_except: {len(missing)} cells listed as removed are still placed, such as {missing[:3]}")

    # Count the removals by class for the reason
    ties = sum(1 for name in gone if start[name][0] in ("sg13g2_tiehi", "sg13g2_tielo"))
    repair = len(gone) - ties
    moved_ties = sum(1 for name in moved if start[name][0] in ("sg13g2_tiehi", "sg13g2_tielo"))

    # Rewrite the except list and its reason in place
    text = Path(arguments.config).read_text()
    body = "".join(f'  "{name.replace(chr(92), chr(92) * 2)}",\n' for name in gone + moved)
    text, count = re.subn(r"^except = \[.*?^\]\n", lambda _: f"except = [\n{body}]\n", text, flags=re.M | re.S)
    if count != 1:
        sys.exit("frozen_except: no except list in the configuration")
    reason = (f"the except list is written by eco3/frozen_except.py, which compares the start and final DEF: "
              f"{ties} ties that the shared ties replace and {repair} repair buffers, inverters and delay cells "
              f"that the ECO removes, then {moved_ties} ties moved beside their one pin and {len(moved) - moved_ties} "
              f"cells that the repair on extracted wires moved beside cells it added or resized")
    text, count = re.subn(r"^reason = .*$", lambda _: f'reason = "{reason}"', text, count=1, flags=re.M)
    if count != 1:
        sys.exit("frozen_except: no reason in the configuration")
    if arguments.check:
        if text != Path(arguments.config).read_text():
            sys.exit(f"frozen_except: the except list of {arguments.config} is not that of this layout; "
                     f"make eco3-frozen writes it")
        print(f"frozen_except: {arguments.config} lists the {len(gone) + len(moved)} changed cells of this layout")
        return
    Path(arguments.config).write_text(text)
    print(f"frozen_except: {len(gone) + len(moved)} names written to {arguments.config}")


if __name__ == "__main__":
    main()
