#!/usr/bin/env python3
"""Scan chains of a routed netlist, traced from scan_in to scan_out through buffers and inverters"""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"X", "Y", "Q", "L_HI", "L_LO", "GCLK"}
PASSING = re.compile(r"^sg13g2_(buf|dlygate|inv)")


def read_netlist(path):
    cells = {}
    sinks = defaultdict(list)
    for master, name, body in INSTANCE.findall(open(path).read()):
        name = name.lstrip("\\").strip()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                sinks[net].append((name, pin))
    if not cells:
        sys.exit(f"scan_chains: {path} holds no cell")
    return cells, sinks


def next_stage(net, chain, cells, sinks):
    """The scan flop that a net shifts into, through buffers and delay cells, or None at scan_out."""
    frontier = [net]
    flops = []
    at_port = False
    # A flop's output can reach the next scan input through a functional buffer tree ten
    # levels deep (chest2, run chest2-t), so the search goes twice that far.
    for _ in range(20):
        reached = []
        for current in frontier:
            if current == f"scan_out[{chain}]":
                at_port = True
            for name, pin in sinks[current]:
                master, pins = cells[name]
                if pin == "SCD":
                    flops.append(name)
                elif pin == "A" and PASSING.match(master):
                    reached.append(pins.get("X", pins.get("Y")))
        frontier = reached
    if len(flops) > 1:
        sys.exit(f"scan_chains: chain {chain} forks at net {net} into {flops[:3]}")
    if flops:
        return flops[0]
    if at_port:
        return None
    sys.exit(f"scan_chains: chain {chain} ends at net {net}, which reaches no scan input and not scan_out[{chain}]")


def trace(chain, cells, sinks):
    """Flops of one chain in shift order."""
    flops = []
    seen = set()
    flop = next_stage(f"scan_in[{chain}]", chain, cells, sinks)
    while flop is not None:
        if flop in seen:
            sys.exit(f"scan_chains: chain {chain} loops at {flop}")
        seen.add(flop)
        flops.append(flop)
        flop = next_stage(cells[flop][1]["Q"], chain, cells, sinks)
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed netlist")
    parser.add_argument("--clocks", required=True, help="release chain list, whose clock column names each chain")
    parser.add_argument("--out", required=True, help="chain list to write")
    parser.add_argument("--chains", type=int, default=9)
    arguments = parser.parse_args()

    cells, sinks = read_netlist(arguments.netlist)
    release = {}
    for line in open(arguments.clocks).read().splitlines()[1:]:
        chain, clock, count, first, last = line.split()
        release[int(chain)] = (clock, int(count))
    if sorted(release) != list(range(arguments.chains)):
        sys.exit(f"scan_chains: {arguments.clocks} does not list chains 0 to {arguments.chains - 1}")

    # Trace each chain and keep the release's clock column and row order
    rows = {}
    for chain in range(arguments.chains):
        flops = trace(chain, cells, sinks)
        if not flops:
            sys.exit(f"scan_chains: chain {chain} holds no flop")
        clock, count = release[chain]
        escape = lambda name: name.replace("[", "\\[").replace("]", "\\]")
        rows[chain] = f"{chain} {clock} {len(flops)} {escape(flops[0])} {escape(flops[-1])}"
        print(f"scan_chains: chain {chain} ({clock}) {len(flops)} flops, {len(flops) - count:+d} against the list")

    with open(arguments.out, "w") as file:
        file.write("chain clock flops first last\n")
        for chain in release:
            file.write(rows[chain] + "\n")
    print(f"scan_chains: wrote {arguments.out}")


if __name__ == "__main__":
    main()
