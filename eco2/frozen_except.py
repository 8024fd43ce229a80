#!/usr/bin/env python3
"""Frozen-placement exceptions of ECO 2 from its gate script and the repair's change list"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gates", required=True, help="gate script with its eco_remove lines")
    parser.add_argument("--changes", required=True, help="cells that the timing repair added, resized or moved")
    parser.add_argument("--start-def", required=True, help="DEF of the start database")
    parser.add_argument("--config", required=True, help="sign-off configuration whose except list is rewritten")
    arguments = parser.parse_args()

    # Cells of the start database
    start = set()
    inside = False
    for line in open(arguments.start_def):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            start.add(line.split()[1])

    # Removed by the gate script, then moved by the repair among the start's cells
    removed = [match.group(1) for match in re.finditer(r"^eco_remove \{(.*)\}$", Path(arguments.gates).read_text(), re.M)]
    escaped = [re.sub(r"([\[\]])", r"\\\1", name) for name in removed]
    moved = [line.split()[1] for line in open(arguments.changes) if line.startswith("moved ")]
    moved = [name for name in moved if name in start]
    missing = [name for name in escaped if name not in start]
    if missing:
        sys.exit(f"frozen_except: removed cells not in the start DEF: {missing[:3]}")
    print(f"frozen_except: {len(escaped)} removed and {len(moved)} moved cells of the start database")

    # Rewrite the except list in place
    text = Path(arguments.config).read_text()
    body = "".join(f'  "{name.replace(chr(92), chr(92) * 2)}",\n' for name in escaped + moved)
    text, count = re.subn(r"^except = \[.*?^\]\n|^except = \[\]\n", lambda _: f"except = [\n{body}]\n", text,
                          flags=re.M | re.S)
    if count != 1:
        sys.exit("frozen_except: no except list in the configuration")
    text = re.sub(r"^reason = .*$", "reason = \"the first %d cells under except are the old logic that the ECO removes "
                  "because nothing reads it any more (the eco_remove lines of eco2/eco2_gates.tcl); the last %d "
                  "were moved by the timing repair on extracted wires, which added or resized cells beside them\""
                  % (len(escaped), len(moved)), text, count=1, flags=re.M)
    Path(arguments.config).write_text(text)


if __name__ == "__main__":
    main()
