#!/usr/bin/env python3
"""Repair buffers, inverter pairs and delay cells that the layout can do without"""

import argparse
import re
import sys
from bisect import bisect_left

# Limits of a net that takes over a removed cell's loads
# Eight loads is the library's fanout limit. The driver's output slew at the slow corner,
# read from its Liberty tables, stays under 1.0 ns, inside the 1.3 ns that repair aims at.
MAX_LOADS = 8
MAX_SLEW_NS = 1.0

# Wire capacitance of a net, from its span
# The platform's wire value is 0.173 fF/um, and routes run about a fifth longer than the
# half-perimeter of their pins.
WIRE_PF_PER_UM = 0.173e-3 * 1.2

# Setup slack that the driver must keep after it takes over the loads, ns
# The decisions read the flow's extraction, and sign-off read paths of long wires up to 0.4 ns
# lower than that (0.680 against 0.294 ns on one path of a trial with 0.75 ns here).
KEEP_SETUP_NS = 1.0

# Input slew at which the Liberty tables are read, ns (the table's fourth index)
SLEW_INDEX = 3

def number(text):
    return None if text == "none" else float(text)


def read_table(path):
    cells = {}
    nets = {}
    for line_number, line in enumerate(open(path), 1):
        words = line.rstrip("\n").split("\t")
        if words[0] == "cell" and len(words) == 10:
            name, master, input_net, output_net, setup_in, driver_slack, driver_master, hold_out, hold_in = words[1:]
            cells[name] = {
                "master": master, "in": input_net, "out": output_net, "setup_in": number(setup_in),
                "driver_slack": number(driver_slack), "driver_master": driver_master,
                "hold_out": number(hold_out), "hold_in": number(hold_in),
            }
        elif words[0] == "net" and len(words) == 4:
            pins = []
            for role, field in (("driver", words[2]), ("load", words[3])):
                for entry in field.split():
                    pin, place, master = entry.rsplit("@", 2)
                    x, y = place.split(",")
                    pins.append((role, pin, float(x), float(y), master))
            nets[words[1]] = pins
        else:
            sys.exit(f"select buffers: {path}:{line_number}: unparsed line")
    if not cells:
        sys.exit(f"select buffers: {path} lists no repair cells")
    return cells, nets


def blocks(text, keyword):
    """Each 'keyword (name) { ... }' group of a Liberty text, with its body."""
    for match in re.finditer(r'\b%s\s*\(\s*"?([^")]*)"?\s*\)\s*\{' % keyword, text):
        depth = 1
        index = match.end()
        while depth:
            opening = text.find("{", index)
            closing = text.find("}", index)
            if opening != -1 and opening < closing:
                depth += 1
                index = opening + 1
            else:
                depth -= 1
                index = closing + 1
        yield match.group(1), text[match.end():index - 1]


def read_liberty(paths):
    """Input pin capacitances, and the worst delay and slew of each cell against its load."""
    library = {}
    for path in paths:
        text = open(path).read()
        for cell, body in blocks(text, "cell"):
            entry = {"inputs": {}, "loads": None, "delay": None, "slew": None}
            for pin, pin_body in list(blocks(body, "bus")) + list(blocks(body, "pin")):
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    capacitance = re.search(r'\bcapacitance\s*:\s*([\d.eE+-]+)', pin_body)
                    entry["inputs"][pin] = float(capacitance.group(1)) if capacitance else 0.0
                    continue
                if direction.group(1) != "output":
                    continue
                for table, content in re.findall(
                        r'\b(cell_rise|cell_fall|rise_transition|fall_transition)\s*\([^)]*\)\s*\{(.*?)\}', pin_body, re.S):
                    loads = re.search(r'index_2\s*\(\s*"([^"]+)"', content)
                    rows = re.findall(r'"([^"]+)"', content.split("values", 1)[1]) if "values" in content else []
                    if not loads or len(rows) <= SLEW_INDEX:
                        continue
                    loads = [float(value) for value in loads.group(1).split(",")]
                    if entry["loads"] is None:
                        entry["loads"] = loads
                    if loads != entry["loads"]:
                        continue
                    row = [float(value) for value in rows[SLEW_INDEX].split(",")]
                    key = "delay" if table.startswith("cell") else "slew"
                    entry[key] = row if entry[key] is None else [max(a, b) for a, b in zip(entry[key], row)]
            library[cell] = entry
    if not library:
        sys.exit("select buffers: no cell in the Liberty files")
    return library


def table_value(loads, values, load):
    """Linear reading of a one-row table, extended past its ends."""
    index = min(max(bisect_left(loads, load), 1), len(loads) - 1)
    low, high = loads[index - 1], loads[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (load - low) / (high - low)


def kind_of(master):
    if master.startswith("sg13g2_buf_"):
        return "buffer"
    if master.startswith("sg13g2_inv_"):
        return "inverter"
    if master.startswith("sg13g2_dlygate"):
        return "delay"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="table of repair cells and their nets")
    parser.add_argument("--liberty", action="append", required=True, help="slow-corner Liberty of cells and macros")
    parser.add_argument("--fast-liberty", action="append", required=True, help="fast-corner Liberty of the cells")
    parser.add_argument("--out", required=True, help="list of removals to write")
    parser.add_argument("--hold", type=float, default=0.15, help="least hold slack left at the loads, ns")
    arguments = parser.parse_args()

    cells, nets = read_table(arguments.cells)
    library = read_liberty(arguments.liberty)
    fast = read_liberty(arguments.fast_liberty)

    # Load of a net and its driver's delay and slew at that load
    def load_of(pins):
        pin_load = 0.0
        for role, pin, _, _, master in pins:
            if role != "load" or master == "port":
                continue
            name = pin.rsplit("/", 1)[1]
            if master in library and name not in library[master]["inputs"]:
                name = name.split("[", 1)[0]
            if master not in library or name not in library[master]["inputs"]:
                sys.exit(f"select buffers: no capacitance for {pin} of {master}")
            pin_load += library[master]["inputs"][name]
        return pin_load + WIRE_PF_PER_UM * span(pins)

    def span(pins):
        xs = [x for _, _, x, _, _ in pins]
        ys = [y for _, _, _, y, _ in pins]
        return (max(xs) - min(xs)) + (max(ys) - min(ys))

    def driver_master(pins):
        masters = [master for role, _, _, _, master in pins if role == "driver"]
        return masters[0] if len(masters) == 1 else None

    # Form the units: single buffers and delay cells, and inverter pairs
    # Hold buffers stay. An inverter whose driver is a repair inverter hands its loads to that driver's input
    # net. The driver goes too once it has no load left, and stays for its other loads.
    units = []
    driver_of = {}
    for name, cell in cells.items():
        for role, pin, _, _, _ in nets[cell["in"]]:
            if role == "driver":
                driver_of[name] = pin.rsplit("/", 1)[0]
    for name, cell in cells.items():
        kind = kind_of(cell["master"])
        if name.startswith("hold"):
            continue
        if kind in ("buffer", "delay"):
            units.append([name])
        elif kind == "inverter":
            first = driver_of.get(name)
            if first in cells and kind_of(cells[first]["master"]) == "inverter":
                units.append([first, name])

    # Net of each pin, followed through the merges made so far, and the slack each has spent
    merged_into = {}

    def root(net):
        while net in merged_into:
            net = merged_into[net]
        return net

    members = {net: list(pins) for net, pins in nets.items()}
    spent = {}
    hold_spent = {}

    # Delay of a unit at the fast corner, at the loads it drives now
    def fast_delay(unit):
        total = 0.0
        for name in unit:
            entry = fast[cells[name]["master"]]
            total += table_value(entry["loads"], entry["delay"], load_of(members[root(cells[name]["out"])]))
        return total

    # Siblings: repair cells of the same kind on the same input net
    siblings = {}
    for name, cell in cells.items():
        siblings.setdefault((cell["in"], kind_of(cell["master"])), []).append(name)

    # Take the units with the most slack at their driver first
    def slack_of(unit):
        slack = cells[unit[0]]["driver_slack"]
        return slack if slack is not None else -1e9

    units.sort(key=slack_of, reverse=True)
    removed = []
    gone = set()
    reasons = {}

    def keep(reason):
        reasons[reason] = reasons.get(reason, 0) + 1

    for unit in units:
        first = cells[unit[0]]
        last = cells[unit[-1]]
        kind = "inverter pair" if len(unit) == 2 else kind_of(first["master"])
        if unit[-1] in gone:
            continue
        if first["driver_master"] in ("port", "-") or first["driver_master"].startswith("RM_"):
            keep("driven by a port or macro")
            continue
        if first["driver_slack"] is None:
            keep("setup at the driver")
            continue
        # Hold at the loads loses the unit's own delay and what removals next to it took
        delay = fast_delay(unit)
        taken = hold_spent.get(root(last["out"]), 0.0) + hold_spent.get(root(first["in"]), 0.0)
        if last["hold_out"] is None or last["hold_out"] - taken - delay < arguments.hold:
            keep("hold at the loads")
            continue
        if any(master.startswith("RM_") for role, _, _, _, master in members[root(last["out"])] if role == "load"):
            keep("loads on a macro")
            continue

        # Targets that carry the same signal: the unit's input net, or a sibling's output net
        targets = []
        if len(unit) == 1 or unit[0] not in gone:
            targets.append(("input", root(first["in"]), "-", first["driver_slack"]))
        if kind_of(last["master"]) in ("buffer", "inverter"):
            for sibling in siblings[(last["in"], kind_of(last["master"]))]:
                if sibling != unit[-1] and sibling not in gone and not sibling.startswith("hold") \
                        and cells[sibling]["setup_in"] is not None:
                    targets.append(("sibling", root(cells[sibling]["out"]), sibling,
                                    min(first["driver_slack"], cells[sibling]["setup_in"])))
        lower = root(last["out"])
        own = f"{unit[-1]}/A"
        chosen = None
        why = "fanout"
        for target_kind, upper, target_cell, slack in targets:
            if upper == lower:
                continue
            pins = [pin for pin in members[upper] + members[lower] if pin[1] not in (own, f"{unit[-1]}/X", f"{unit[-1]}/Y")]
            first_goes = False
            if target_kind == "input" and len(unit) == 2:
                middle = root(first["out"])
                rest = [pin for pin in members[middle] if pin[1] != own]
                first_goes = not any(role == "load" for role, *_ in rest)
                if first_goes:
                    pins = [pin for pin in pins if pin[1] != f"{unit[0]}/A"]
            if sum(1 for role, *_ in pins if role == "load") > MAX_LOADS:
                continue

            # Read the driver's extra delay and its slew off its Liberty tables
            master = driver_master(members[upper])
            if master is None or master not in library or library[master]["delay"] is None:
                why = "driver without tables"
                continue
            entry = library[master]
            extra = table_value(entry["loads"], entry["delay"], load_of(pins)) - \
                table_value(entry["loads"], entry["delay"], load_of(members[upper]))
            if table_value(entry["loads"], entry["slew"], load_of(pins)) > MAX_SLEW_NS:
                why = "slew at the driver"
                continue
            if slack - spent.get(upper, 0.0) - extra < KEEP_SETUP_NS:
                why = "setup at the driver"
                continue
            chosen = (target_kind, upper, pins, first_goes, target_cell, extra)
            break
        if chosen is None:
            keep(why)
            continue
        target_kind, upper, pins, first_goes, target_cell, extra = chosen

        # Hand the loads over and drop the unit's input pin from its net
        members[upper] = pins
        merged_into[lower] = upper
        spent[upper] = spent.get(upper, 0.0) + max(extra, 0.0)
        hold_spent[upper] = max(hold_spent.get(upper, 0.0), hold_spent.get(lower, 0.0)) + delay
        input_net = root(last["in"])
        if input_net != upper:
            members[input_net] = [pin for pin in members[input_net] if pin[1] != own]
        if target_kind == "sibling":
            gone.add(unit[-1])
            removed.append((kind_of(last["master"]) + "_to_sibling", unit[-1:], target_cell))
        elif len(unit) == 2 and first_goes:
            merged_into[root(first["out"])] = upper
            gone.update(unit)
            removed.append(("inverter_pair", unit, "-"))
        elif len(unit) == 2:
            gone.add(unit[1])
            removed.append(("inverter_of_pair", unit, "-"))
        else:
            gone.update(unit)
            removed.append((kind, unit, "-"))

    # Write the list
    with open(arguments.out, "w") as out:
        for kind, unit, target in removed:
            out.write(f"{kind}\t{' '.join(unit)}\t{target}\n")
    removed_cells = {"inverter_pair": 2, "inverter_of_pair": 1, "buffer_to_sibling": 1, "inverter_to_sibling": 1}
    count = sum(removed_cells.get(kind, len(unit)) for kind, unit, _ in removed)
    by_kind = {}
    for kind, unit, _ in removed:
        by_kind[kind] = by_kind.get(kind, 0) + removed_cells.get(kind, len(unit))
    print(f"select buffers: {len(units)} units of {len(cells)} repair cells, {len(removed)} units "
          f"({count} cells) to remove: {by_kind}")
    print(f"select buffers: kept for {reasons}")


if __name__ == "__main__":
    main()
