#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import fnmatch
import os
import re
import sys
import tkinter
from collections import defaultdict, deque

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


def read_settings(path):
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{path}}}")

    def value(name):
        return tcl.getvar(name)

    def words(name):
        return list(tcl.splitlist(tcl.getvar(name)))

    return value, words


def read_lef(paths):
    """Sizes and pin directions of every macro, and the sites."""
    macros = {}
    sites = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1\b", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (
                    direction.group(1) if direction else "INPUT",
                    use.group(1) if use else "SIGNAL",
                )
            macros[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "pins": pins,
                "block": re.search(r"CLASS\s+BLOCK", body) is not None,
            }
    return macros, sites


def statements(tokens, start):
    """Statements of a DEF section from its first token up to END."""
    current = []
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and not current:
            return index
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
        index += 1


def read_def(path):
    tokens = open(path).read().split()
    design = {
        "components": {},
        "pins": {},
        "nets": {},
        "wire_layers": defaultdict(set),
        "special_layers": set(),
        "regions": {},
        "groups": {},
        "blockages": [],
        "units": 1000.0,
    }
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "UNITS" and tokens[index + 1] == "DISTANCE":
            design["units"] = float(tokens[index + 3])
        elif token == "DIEAREA":
            numbers = []
            position = index + 1
            while tokens[position] != ";":
                if tokens[position] not in "()":
                    numbers.append(float(tokens[position]))
                position += 1
            xs, ys = numbers[0::2], numbers[1::2]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif token in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS", "BLOCKAGES") \
                and tokens[index + 2] == ";" and (index == 0 or tokens[index - 1] != "END"):
            section = token
            body = []
            position = index + 3
            current = []
            while not (tokens[position] == "END" and tokens[position + 1] == section):
                if tokens[position] == ";":
                    body.append(current)
                    current = []
                else:
                    current.append(tokens[position])
                position += 1
            for statement in body:
                parse_statement(design, section, statement)
            index = position + 2
            continue
        index += 1
    return design


def parse_statement(design, section, words):
    if not words or words[0] != "-":
        return
    name = words[1]
    if section == "COMPONENTS":
        component = {"master": words[2], "placed": False}
        for position, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["location"] = (float(words[position + 2]), float(words[position + 3]))
                component["orient"] = words[position + 5]
                component["placed"] = True
        design["components"][name] = component
    elif section == "PINS":
        pin = {"net": None, "layers": [], "direction": None, "use": "SIGNAL"}
        for position, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[position + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[position + 1]
            elif word == "USE":
                pin["use"] = words[position + 1]
            elif word == "LAYER":
                pin["layers"].append(words[position + 1])
                if words[position + 2] == "(" and words[position + 6] == "(":
                    pin["shape"] = tuple(float(words[position + offset]) for offset in (3, 4, 7, 8))
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["location"] = (float(words[position + 2]), float(words[position + 3]))
        design["pins"][name] = pin
    elif section in ("NETS", "SPECIALNETS"):
        connections = []
        position = 2
        while position < len(words) and words[position] == "(":
            connections.append((words[position + 1], words[position + 2]))
            position += 4
        for position, word in enumerate(words):
            if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD") and position + 1 < len(words):
                layer = words[position + 1]
                if section == "NETS":
                    design["wire_layers"][name].add(layer)
                else:
                    design["special_layers"].add(layer)
        if section == "NETS":
            design["nets"][name] = connections
    elif section == "REGIONS":
        numbers = [float(word) for word in words[2:] if re.fullmatch(r"-?\d+(\.\d+)?", word)]
        kind = words[words.index("TYPE") + 1] if "TYPE" in words else None
        design["regions"][name] = (numbers[:4], kind)
    elif section == "GROUPS":
        members = []
        for word in words[2:]:
            if word == "+":
                break
            members.append(word)
        design["groups"][name] = members
    elif section == "BLOCKAGES":
        numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
        design["blockages"].append((words[1], "SOFT" in words, numbers[-4:]))


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, what, detail=""):
        status = "PASS" if ok else "FAIL"
        print(f"{status} {what}" + (f": {detail}" if detail else ""), flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def box_of(component, macros, units):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    x, y = (value / units for value in component["location"])
    return (x, y, x + width, y + height)


def overlaps(first, second, tolerance=0.001):
    return (first[0] < second[2] - tolerance and second[0] < first[2] - tolerance
            and first[1] < second[3] - tolerance and second[1] < first[3] - tolerance)


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    parser.add_argument("placed", nargs="?", help="DEF of the placed design (default BUILD/3_place.def)")
    parser.add_argument("--floorplan", help="DEF of the floorplan stage (default 2_floorplan.def beside the placed DEF)")
    parser.add_argument("--settings", default=os.path.join(FLOW_DIR, "settings.tcl"))
    arguments = parser.parse_args()
    placed_def = arguments.placed or os.path.join(os.environ.get("BUILD", "build/chest"), "3_place.def")
    floorplan_def = arguments.floorplan or os.path.join(os.path.dirname(placed_def), "2_floorplan.def")

    report = Report()
    for path in (floorplan_def, placed_def, arguments.settings):
        if not os.path.isfile(path):
            print(f"FAIL input: {path} is missing")
            print("0 passed, 1 failed")
            return 1

    value, words = read_settings(arguments.settings)
    print(f"check: reading {value('tech_lef')}, {value('cell_lef')} and {value('sram_lef')}", flush=True)
    macros, sites = read_lef([value("tech_lef"), value("cell_lef"), value("sram_lef")])
    print(f"check: reading {floorplan_def}", flush=True)
    floorplan = read_def(floorplan_def)
    print(f"check: reading {placed_def}", flush=True)
    placed = read_def(placed_def)
    units = placed["units"]

    site_width, row_height = sites[value("site_name")]
    core_width = int(value("core_sites")) * site_width
    core_height = int(value("core_rows")) * row_height
    margin_x = float(value("core_margin_x"))
    margin_y = float(value("core_margin_y"))
    core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)

    # Outline
    die = tuple(number / units for number in placed["die"])
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    aspect = die_width / die_height
    target_aspect = float(value("die_aspect"))
    report.check(abs(aspect / target_aspect - 1) < 0.01, "die aspect",
                 f"{die_width:.2f} x {die_height:.2f} um, {aspect:.3f} against {target_aspect:.1f}")
    report.check(abs(die_width - core_width - 2 * margin_x) < 0.01 and abs(die_height - core_height - 2 * margin_y) < 0.01,
                 "core in die", f"core {core_width:.2f} x {core_height:.2f} um")

    # Starting utilization
    # Ties that the floorplan gives each tie input are not synthesized area, so they are left out.
    tie_masters = [entry.split("/")[0] for entry in words("tie_cells")]
    area = 0.0
    ties = 0
    for component in floorplan["components"].values():
        if component["master"] in tie_masters:
            ties += 1
            continue
        width, height = macros[component["master"]]["size"]
        area += width * height
    utilization = area / (core_width * core_height)
    target = float(value("target_utilization"))
    report.check(abs(utilization - target) <= 0.01, "starting utilization",
                 f"{100 * utilization:.1f}% against {100 * target:.0f}% ({ties} ties left out)")
    placed_area = sum(macros[component["master"]]["size"][0] * macros[component["master"]]["size"][1]
                      for component in placed["components"].values())
    print(f"check: placed utilization {100 * placed_area / (core_width * core_height):.1f}%", flush=True)

    # SRAM columns
    sram_master = value("sram_master")
    srams = {name: component for name, component in placed["components"].items() if component["master"] == sram_master}
    report.check(len(srams) == 8, "SRAM count", f"{len(srams)}")
    sram_width, sram_height = macros[sram_master]["size"]
    columns = {}
    for column, pattern in (("corr", value("corr_bank_pattern")), ("weight", value("weight_bank_pattern"))):
        members = sorted((box_of(component, macros, units), component["orient"], name)
                         for name, component in srams.items() if fnmatch.fnmatchcase(name, pattern))
        columns[column] = members
        report.check(len(members) == 4, f"{column} column count", f"{len(members)}")
        if len(members) != 4:
            continue
        lefts = {round(member[0][0], 3) for member in members}
        report.check(len(lefts) == 1, f"{column} column aligned", f"west edges {sorted(lefts)}")
        orients = [DEF_ORIENTATIONS.get(member[1], member[1]) for member in members]
        report.check(orients == ["MX", "R0", "MX", "R0"], f"{column} orientations, south to north", " ".join(orients))
        channels = [members[1][0][1] - members[0][0][3], members[3][0][1] - members[2][0][3]]
        feedthrough = members[2][0][1] - members[1][0][3]
        report.check(all(abs(channel - float(value("channel_height"))) <= row_height for channel in channels),
                     f"{column} channels", " and ".join(f"{channel:.2f} um" for channel in channels))
        report.check(abs(feedthrough - float(value("feedthrough_height"))) <= row_height,
                     f"{column} feedthrough row", f"{feedthrough:.2f} um")
        middle = (members[0][0][1] + members[3][0][3]) / 2
        report.check(abs(middle - (die[1] + die[3]) / 2) <= row_height, f"{column} column centred",
                     f"{members[3][0][3] - members[0][0][1]:.2f} um high, middle at {middle:.2f} um")
    if len(columns.get("corr", [])) == 4 and len(columns.get("weight", [])) == 4:
        corr_left = columns["corr"][0][0][0]
        weight_right = columns["weight"][0][0][2]
        report.check(abs(corr_left - core[0] - float(value("west_strip"))) <= site_width,
                     "west strip", f"{corr_left - core[0]:.2f} um")
        report.check(0 <= core[2] - weight_right < site_width, "weight column flush east",
                     f"{core[2] - weight_right:.2f} um from the core edge")

    # Keep-outs
    halo_x = float(value("macro_halo_x"))
    halo_y = float(value("macro_halo_y"))
    keepouts = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
                for box in (box_of(component, macros, units) for component in srams.values())]
    cells = {name: component for name, component in placed["components"].items()
             if not macros[component["master"]]["block"]}
    unplaced = [name for name, component in cells.items() if not component["placed"]]
    report.check(not unplaced, "every cell placed", f"{len(unplaced)} unplaced")
    intruders = [name for name, component in cells.items() if component["placed"]
                 and any(overlaps(box_of(component, macros, units), keepout) for keepout in keepouts)]
    report.check(not intruders, "SRAM keep-outs", f"{len(intruders)} cells inside" + (f", such as {intruders[0]}" if intruders else ""))

    # Connectivity
    pin_nets = defaultdict(list)
    for net, connections in placed["nets"].items():
        for instance, pin in connections:
            pin_nets[(instance, pin)].append(net)
    net_of = {key: nets[0] for key, nets in pin_nets.items()}

    def direction(instance, pin):
        if instance == "PIN":
            return "OUTPUT" if placed["pins"][pin]["direction"] == "INPUT" else "INPUT"
        return macros[placed["components"][instance]["master"]]["pins"].get(pin, ("INPUT", "SIGNAL"))[0]

    driver = {}
    for net, connections in placed["nets"].items():
        for instance, pin in connections:
            if direction(instance, pin) == "OUTPUT":
                driver[net] = (instance, pin)

    twins = dict(zip(words("scan_twins")[0::2], words("scan_twins")[1::2]))
    scan_masters = set(twins.values())
    flops = {name for name, component in cells.items() if component["master"] in scan_masters}
    plain = [name for name, component in cells.items() if component["master"] in twins]
    report.check(not plain, "every flop a scan flop", f"{len(flops)} scan flops, {len(plain)} plain")

    def single_input(instance):
        master = placed["components"][instance]["master"]
        inputs = [pin for pin, (kind, use) in macros[master]["pins"].items() if kind == "INPUT" and use == "SIGNAL"]
        return inputs[0] if len(inputs) == 1 else None

    def trace_back(net, through_gates):
        """Port that drives a net through buffers, inverters and, if asked, clock gates."""
        seen = set()
        while net and net not in seen:
            seen.add(net)
            source = driver.get(net)
            if source is None:
                return None
            instance, pin = source
            if instance == "PIN":
                return pin
            pins = macros[placed["components"][instance]["master"]]["pins"]
            if through_gates and "GCLK" in pins and pin == "GCLK":
                net = net_of.get((instance, "CLK"))
            elif single_input(instance):
                net = net_of.get((instance, single_input(instance)))
            else:
                return None
        return None

    # Channels
    # Pin registers may sit behind buffers and hold cells, so the SRAM side of each net
    # is followed through single-input cells.
    clock_nets = {net for (instance, pin), net in net_of.items() if pin in ("CLK", "A_CLK")}
    sram_nets = {net for (instance, pin), net in net_of.items() if instance in srams} - clock_nets
    for _ in range(4):
        grown = set(sram_nets)
        for net in sram_nets:
            for instance, pin in placed["nets"].get(net, []):
                if instance != "PIN" and instance not in srams and single_input(instance):
                    grown.update(net_of[(instance, other)] for other in macros[placed["components"][instance]["master"]]["pins"]
                                 if (instance, other) in net_of)
        sram_nets = grown - clock_nets
    pin_registers = {instance for (instance, pin), net in net_of.items()
                     if instance in flops and pin in ("D", "Q", "Q_N") and net in sram_nets}
    channel_boxes = []
    for members in columns.values():
        if len(members) == 4:
            for lower, upper in ((0, 1), (2, 3)):
                channel_boxes.append((members[lower][0][0], members[lower][0][3], members[lower][0][2], members[upper][0][1]))
    allowed_nets = sram_nets | {net for (instance, pin), net in net_of.items() if instance in pin_registers}

    def gate_sinks_in_channel(gate):
        """Whether every clock sink behind a gate, through nested gates, serves an SRAM."""
        queue = deque([net_of.get((gate, "GCLK"))])
        seen = set()
        while queue:
            net = queue.popleft()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in placed["nets"].get(net, []):
                if instance == "PIN" or direction(instance, pin) != "INPUT":
                    continue
                pins = macros[placed["components"][instance]["master"]]["pins"]
                if "GCLK" in pins and pin == "CLK":
                    queue.append(net_of.get((instance, "GCLK")))
                elif single_input(instance) == pin and instance not in flops:
                    queue.extend(net_of.get((instance, output)) for output, (kind, use) in pins.items() if kind == "OUTPUT")
                elif instance not in pin_registers and instance not in srams:
                    return False
        return bool(seen)
    # Map each pin register to its SRAM, through the same buffers and hold cells
    sram_of_register = {}
    for sram in srams:
        nets = {net for (instance, pin), net in net_of.items() if instance == sram} - clock_nets
        for _ in range(4):
            grown = set(nets)
            for net in nets:
                for instance, pin in placed["nets"].get(net, []):
                    if instance != "PIN" and instance not in srams and single_input(instance):
                        grown.update(net_of[(instance, other)] for other in macros[placed["components"][instance]["master"]]["pins"]
                                     if (instance, other) in net_of)
            nets = grown - clock_nets
        for register in pin_registers:
            if any(net_of.get((register, pin)) in nets for pin in ("D", "Q", "Q_N")):
                sram_of_register.setdefault(register, sram)

    def merges_banks(instance):
        """Whether a cell takes the registers of two SRAMs, as the beat multiplexer's first level does."""
        pins = macros[placed["components"][instance]["master"]]["pins"]
        banks = set()
        for pin, (kind, use) in pins.items():
            if kind != "INPUT" or use != "SIGNAL":
                continue
            source = driver.get(net_of.get((instance, pin)))
            for _ in range(12):
                if not source or source[0] == "PIN" or not single_input(source[0]):
                    break
                source = driver.get(net_of.get((source[0], single_input(source[0]))))
            if source and source[0] in sram_of_register:
                banks.add(sram_of_register[source[0]])
        return len(banks) >= 2

    accepted = set(pin_registers) | set(srams)
    merge_cells = set()
    strangers = []
    in_channels = 0
    for name, component in cells.items():
        if not component["placed"]:
            continue
        box = box_of(component, macros, units)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if not any(channel[0] <= centre[0] <= channel[2] and channel[1] <= centre[1] <= channel[3] for channel in channel_boxes):
            continue
        in_channels += 1
        master = component["master"]
        if name in pin_registers or master.startswith("sg13g2_tie") or master.startswith("sg13g2_fill") \
                or master.startswith("sg13g2_decap") or master.startswith("sg13g2_antenna"):
            accepted.add(name)
            continue
        pins = macros[master]["pins"]
        touched = {net_of.get((name, pin)) for pin in pins}
        if single_input(name) and (touched & allowed_nets or touched & clock_nets):
            accepted.add(name)
            continue
        if "GCLK" in pins and gate_sinks_in_channel(name):
            accepted.add(name)
            continue
        if not single_input(name) and name not in flops and merges_banks(name):
            accepted.add(name)
            merge_cells.add(name)
            continue
        strangers.append(name)

    # Accept buffers whose loads are all accepted, as along a hold chain into a pin register
    def loads_accepted(instance):
        outputs = [net_of.get((instance, pin)) for pin, (kind, use) in macros[placed["components"][instance]["master"]]["pins"].items()
                   if kind == "OUTPUT"]
        loads = [load for net in outputs if net for load, pin in placed["nets"].get(net, [])
                 if load == "PIN" or direction(load, pin) == "INPUT"]
        return bool(loads) and all(load in accepted for load in loads)

    # Accept the buffers along a merge cell's wire and on its select inputs
    def driven_by(instance, sources):
        source = driver.get(net_of.get((instance, single_input(instance))))
        return bool(source) and source[0] in sources

    def drives_any(instance, sinks):
        outputs = [net_of.get((instance, pin)) for pin, (kind, use) in macros[placed["components"][instance]["master"]]["pins"].items()
                   if kind == "OUTPUT"]
        return any(load in sinks for net in outputs if net for load, pin in placed["nets"].get(net, []))

    changed = True
    while changed:
        changed = False
        for name in list(strangers):
            if single_input(name) and (loads_accepted(name) or driven_by(name, merge_cells) or drives_any(name, merge_cells)):
                accepted.add(name)
                if driven_by(name, merge_cells):
                    merge_cells.add(name)
                strangers.remove(name)
                changed = True
    report.check(not strangers, "channels hold pin registers, their clock gates, cells merging two banks, hold cells and ties",
                 f"{in_channels} cells, {len(strangers)} others" + (f", such as {strangers[0]}" if strangers else ""))
    fences = [name for name, (numbers, kind) in placed["regions"].items() if kind == "FENCE" and "channel" in name]
    report.check(len(fences) == len(channel_boxes), "channel fences", f"{len(fences)} fences for {len(channel_boxes)} channels")
    soft = [blockage for blockage in floorplan["blockages"] if blockage[0] == "PLACEMENT" and blockage[1]]
    report.check(len(soft) == 2, "feedthrough rows held for buffers", f"{len(soft)} soft blockages")

    # Pins
    south, north = words("south_pins"), words("north_pins")
    clock_pin = value("clock_pin")
    bounds = {}
    if len(columns.get("corr", [])) == 4 and len(columns.get("weight", [])) == 4:
        corr_box = columns["corr"][0][0]
        weight_box = columns["weight"][0][0]
        bounds["bottom"] = ((corr_box[0] + corr_box[2]) / 2, corr_box[2])
        bounds["top"] = (weight_box[0], (weight_box[0] + weight_box[2]) / 2)
    layer_of = {"bottom": value("vertical_pin_layer"), "top": value("vertical_pin_layer"),
                "left": value("horizontal_pin_layer"), "right": value("horizontal_pin_layer")}
    misplaced = []
    wrong_layer = []
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if "location" not in pin:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = (number / units for number in pin["location"])
        edge = min((("left", x - die[0]), ("right", die[2] - x), ("bottom", y - die[1]), ("top", die[3] - y)),
                   key=lambda entry: entry[1])[0]
        wanted = "bottom" if any(fnmatch.fnmatchcase(name, pattern) for pattern in south) else \
            "top" if any(fnmatch.fnmatchcase(name, pattern) for pattern in north) else "left"
        along = x if wanted in ("bottom", "top") else y
        if edge != wanted or (wanted in bounds and not bounds[wanted][0] <= along <= bounds[wanted][1]):
            misplaced.append(f"{name} on the {edge} edge at ({x:.1f}, {y:.1f})")
        if pin["layers"] != [layer_of[edge]]:
            wrong_layer.append(f"{name} on {' '.join(pin['layers'])}")
    report.check(not misplaced, "pin sides", f"{len(misplaced)} misplaced" + (f", such as {misplaced[0]}" if misplaced else ""))
    report.check(not wrong_layer, "pin layers", f"{len(wrong_layer)} wrong" + (f", such as {wrong_layer[0]}" if wrong_layer else ""))
    pin_table = value("pin_table")
    if pin_table:
        moved = []
        listed = set()
        with open(pin_table) as table:
            for line in table:
                fields = line.rstrip("\n").split("\t")
                if line.startswith("#") or fields[0] == "pin":
                    continue
                name, layer, box = fields[0], fields[1], tuple(float(field) for field in fields[2:6])
                listed.add(name)
                pin = placed["pins"].get(name, {})
                if "location" not in pin or "shape" not in pin:
                    moved.append(f"{name} unplaced")
                    continue
                x, y = pin["location"]
                shape = pin["shape"]
                placed_box = tuple(number / units for number in (x + shape[0], y + shape[1], x + shape[2], y + shape[3]))
                if pin["layers"] != [layer] or any(abs(first - second) > 0.001 for first, second in zip(placed_box, box)):
                    moved.append(f"{name} on {' '.join(pin['layers'])} at ({placed_box[0]:.2f}, {placed_box[1]:.2f}) "
                                 f"against {layer} at ({box[0]:.2f}, {box[1]:.2f})")
        signal_pins = {name for name, pin in placed["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        unlisted = sorted(signal_pins - listed)
        report.check(not moved and not unlisted, f"pins as {pin_table} places them",
                     f"{len(listed)} listed, {len(moved)} elsewhere, {len(unlisted)} not listed"
                     + (f", such as {(moved + unlisted)[0]}" if moved or unlisted else ""))

    clock = placed["pins"].get(clock_pin, {})
    if "location" in clock:
        clock_y = clock["location"][1] / units
        report.check(abs(clock_y - (die[1] + die[3]) / 2) <= row_height, "clock pin at the middle of the west edge",
                     f"{clock_pin} at y = {clock_y:.2f} um")
    else:
        report.check(False, "clock pin at the middle of the west edge", f"{clock_pin} is not placed")

    # Routing layers
    allowed_signal = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
    high = sorted({layer for layers in placed["wire_layers"].values() for layer in layers} - allowed_signal)
    report.check(not high, "signal wires on Metal1 to Metal5", ", ".join(high) if high else "")
    supply_pin_layers = {layer for pin in placed["pins"].values() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    report.check(supply_pin_layers == {"TopMetal1"}, "supply pins on TopMetal1", " ".join(sorted(supply_pin_layers)))
    every_layer = placed["special_layers"] | supply_pin_layers | {layer for pin in placed["pins"].values() for layer in pin["layers"]}
    report.check("TopMetal2" not in every_layer, "no TopMetal2", " ".join(sorted(placed["special_layers"])))

    # Scan chains
    def loads_through_buffers(net):
        """Scan inputs and ports that a net reaches, through buffers and inverters."""
        found = []
        queue = deque([net])
        seen = set()
        while queue:
            current = queue.popleft()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in placed["nets"].get(current, []):
                if instance == "PIN":
                    if placed["pins"][pin]["direction"] == "OUTPUT":
                        found.append(("PIN", pin))
                elif instance in flops and pin == "SCD":
                    found.append((instance, pin))
                elif direction(instance, pin) == "INPUT" and single_input(instance) == pin and instance not in flops:
                    for output, (kind, use) in macros[placed["components"][instance]["master"]]["pins"].items():
                        if kind == "OUTPUT" and (instance, output) in net_of:
                            queue.append(net_of[(instance, output)])
        return found

    sync_pattern = value("sync_first_stages")
    core_clock, ring_clock = value("core_chain_clock"), value("ring_chain_clock")
    chain_count = int(value("core_chain_count"))
    ring_index = int(value("ring_chain_index"))
    on_chain = set()
    lengths = {}
    for index in list(range(chain_count)) + [ring_index]:
        wanted_clock = ring_clock if index == ring_index else core_clock
        scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
        net = placed["pins"].get(scan_in, {}).get("net")
        chain = []
        problem = None
        while net:
            found = loads_through_buffers(net)
            next_flops = [instance for instance, pin in found if instance != "PIN"]
            ports = [pin for instance, pin in found if instance == "PIN" and pin.startswith("scan_out")]
            if len(next_flops) == 1 and not ports:
                flop = next_flops[0]
                if flop in on_chain or flop in chain:
                    problem = f"{flop} is met twice"
                    break
                chain.append(flop)
                net = net_of.get((flop, "Q"))
            elif not next_flops and ports == [scan_out]:
                break
            else:
                problem = f"after {len(chain)} flops the chain reaches {len(next_flops)} flops and ports {ports}"
                break
        else:
            problem = f"{scan_in} or the Q of flop {len(chain)} has no net"
        on_chain.update(chain)
        lengths[index] = len(chain)
        clocks = {trace_back(net_of.get((flop, "CLK")), True) for flop in chain}
        if problem is None and clocks != {wanted_clock}:
            problem = f"clocked by {sorted(str(clock) for clock in clocks)}"
        if problem is None and chain and fnmatch.fnmatchcase(chain[-1], sync_pattern):
            problem = f"ends on the synchronizer stage {chain[-1]}"
        if problem is None and not chain:
            problem = "holds no flop"
        report.check(problem is None, f"chain {index}", f"{len(chain)} flops on {wanted_clock}" + (f", {problem}" if problem else ""))
    core_lengths = [lengths[index] for index in range(chain_count) if lengths.get(index)]
    spread = max(core_lengths) / min(core_lengths) - 1 if len(core_lengths) == chain_count else float("inf")
    report.check(spread <= 0.10, "core chain lengths within 10%",
                 f"{min(core_lengths, default=0)} to {max(core_lengths, default=0)} flops")
    missing = sorted(flops - on_chain)
    report.check(not missing, "every scan flop on a chain", f"{len(missing)} left out" + (f", such as {missing[0]}" if missing else ""))
    scan_enable = value("scan_enable_port")
    stray = [flop for flop in flops if trace_back(net_of.get((flop, "SCE")), False) != scan_enable]
    report.check(not stray, "scan enable on every scan flop", f"{len(stray)} not on {scan_enable}" + (f", such as {stray[0]}" if stray else ""))

    print(f"{report.passed} passed, {report.failed} failed", flush=True)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
