#!/usr/bin/env python3
# Abstract against layout and interface

import argparse
import re
import sys

SUPPLY_LAYER = "TopMetal1"
TOP_LEVEL_LAYER = "TopMetal2"
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


class CheckError(Exception):
    pass


def read_lef(path, macro):
    # Read the macro's size, pins and obstructions
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    scale = int(units.group(1)) if units else 1000
    body = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        raise CheckError(f"{path} has no macro {macro}")
    body = body.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise CheckError(f"{path}: macro {macro} has no SIZE")
    macro_class = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)

    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_text = match.group(1), match.group(2)
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_text, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", pin_text, re.M)
        shapes = []
        for port in re.finditer(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_text, re.M | re.S):
            layer = None
            for line in port.group(1).splitlines():
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    if layer is None:
                        raise CheckError(f"{path}: pin {name} has a RECT before any LAYER")
                    box = tuple(round(float(value) * scale) for value in words[1:5])
                    shapes.append((layer, box))
                else:
                    raise CheckError(f"{path}: pin {name} has an unread port line '{line.strip()}'")
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }

    obstruction_layers = set()
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obstruction:
        obstruction_layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", obstruction.group(1), re.M))
    return {
        "size": (round(float(size.group(1)) * scale), round(float(size.group(2)) * scale)),
        "class": macro_class.group(1) if macro_class else None,
        "pins": pins,
        "obstruction_layers": obstruction_layers,
        "all_layers": set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)),
        "scale": scale,
    }


def read_def(path):
    # Read the die and the pins, and stop at the end of the pin section
    die = None
    scale = None
    pins = {}
    current = None
    shapes = []
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    with handle:
        in_pins = False
        for line in handle:
            words = line.replace("(", " ").replace(")", " ").split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "UNITS":
                    scale = int(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(value) for value in words[1:5]]
                    die = tuple(values)
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[0] == "END" and words[1:2] == ["PINS"]:
                break
            if words[0] == "-":
                current = words[1]
                fields = {key: words[index + 1] for index, key in enumerate(words[:-1]) if key in ("DIRECTION", "USE")}
                pins[current] = {
                    "direction": fields.get("DIRECTION"),
                    "use": fields.get("USE", "SIGNAL"),
                    "shapes": [],
                }
                shapes = []
                words = words[2:]
            if current is None:
                raise CheckError(f"{path}: pin section line before any pin: '{line.strip()}'")
            index = 0
            while index < len(words):
                word = words[index]
                if word == "LAYER":
                    layer = words[index + 1]
                    box = tuple(int(value) for value in words[index + 2:index + 6])
                    shapes.append((layer, box))
                    index += 6
                elif word in ("PLACED", "FIXED", "COVER"):
                    x, y, orientation = int(words[index + 1]), int(words[index + 2]), words[index + 3]
                    if orientation not in ORIENTATIONS:
                        raise CheckError(f"{path}: pin {current} has orientation {orientation}")
                    turn = ORIENTATIONS[orientation]
                    for layer, (x1, y1, x2, y2) in shapes:
                        ax, ay = turn(x1, y1)
                        bx, by = turn(x2, y2)
                        pins[current]["shapes"].append(
                            (layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
                    shapes = []
                    index += 4
                else:
                    index += 1
        else:
            raise CheckError(f"{path}: no END PINS")
    if die is None or scale is None:
        raise CheckError(f"{path}: no DIEAREA or UNITS")
    return {"die": die, "pins": pins, "scale": scale}


def read_interface(path):
    # Expand the port table of the interface document into bits
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    section = re.search(r"^Ports\n=+\n(.*?)^\S[^\n]*\n=+\n", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path} has no section Ports")
    rows = re.findall(r"^[ \t]*\* - (.*)\n((?:[ \t]+-(?: .*)?\n?)+)", section.group(1), re.M)
    ports = {}
    for first, rest in rows:
        cells = [first.strip()] + [cell.strip() for cell in re.findall(r"^[ \t]+-(.*)$", rest, re.M)]
        if cells[0] == "Port":
            header = cells
            continue
        row = dict(zip(header, cells))
        name = row["Port"].strip("`")
        width = int(row["Width"])
        direction = {"in": "INPUT", "out": "OUTPUT", "inout": "INOUT"}[row["Dir"]]
        edge = row["Edge"]
        bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
        for bit in bits:
            ports[bit] = {"direction": direction, "edge": edge}
    if not ports:
        raise CheckError(f"{path}: the port table has no rows")
    return ports


def edge_of(box, width, height):
    x1, y1, x2, y2 = box
    edges = []
    if x1 <= 0:
        edges.append("west")
    if x2 >= width:
        edges.append("east")
    if y1 <= 0:
        edges.append("south")
    if y2 >= height:
        edges.append("north")
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--macro", default="chest")
    arguments = parser.parse_args()

    faults = []

    def fault(text):
        faults.append(text)
        if len(faults) <= 20:
            print(f"abstract: {text}")

    try:
        abstract = read_lef(arguments.lef, arguments.macro)
        layout = read_def(arguments.def_file)
        interface = read_interface(arguments.interface)
    except CheckError as error:
        print(f"FAIL abstract: {error}")
        return 1
    print(f"abstract: {arguments.lef} against {arguments.def_file} and {arguments.interface}")

    # Compare the size with the die
    if abstract["scale"] != layout["scale"]:
        fault(f"LEF units {abstract['scale']} and DEF units {layout['scale']} differ")
    x1, y1, x2, y2 = layout["die"]
    width, height = abstract["size"]
    print(f"abstract: size {width / abstract['scale']:.2f} x {height / abstract['scale']:.2f} um, "
          f"die {(x2 - x1) / layout['scale']:.2f} x {(y2 - y1) / layout['scale']:.2f} um")
    if (width, height) != (x2 - x1, y2 - y1):
        fault("size differs from the DEF die")
    if (x1, y1) != (0, 0):
        fault(f"die does not start at the origin ({x1}, {y1})")
    if abstract["class"] != "BLOCK":
        fault(f"macro class is {abstract['class']}, not BLOCK")

    # Compare the pin names and directions
    lef_pins = abstract["pins"]
    def_pins = layout["pins"]
    for name in sorted(set(def_pins) - set(lef_pins)):
        fault(f"pin {name} of the DEF is missing from the abstract")
    for name in sorted(set(lef_pins) - set(def_pins)):
        fault(f"pin {name} of the abstract is not in the DEF")
    signal_pins = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(interface) - signal_pins):
        fault(f"port {name} of the interface has no signal pin in the abstract")
    for name in sorted(signal_pins - set(interface)):
        fault(f"signal pin {name} of the abstract is not a port of the interface")
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        if lef_pin["direction"] != def_pin["direction"] or lef_pin["use"] != def_pin["use"]:
            fault(f"pin {name} is {lef_pin['direction']} {lef_pin['use']} in the abstract and "
                  f"{def_pin['direction']} {def_pin['use']} in the DEF")
        if name in interface and lef_pin["direction"] != interface[name]["direction"]:
            fault(f"pin {name} is {lef_pin['direction']} in the abstract and {interface[name]['direction']} in the interface")

        # Compare the shapes with the DEF
        only_lef = sorted(set(lef_pin["shapes"]) - set(def_pin["shapes"]))
        only_def = sorted(set(def_pin["shapes"]) - set(lef_pin["shapes"]))
        if only_lef or only_def or len(lef_pin["shapes"]) != len(def_pin["shapes"]):
            fault(f"pin {name} has shapes {only_lef[:2]} only in the abstract and {only_def[:2]} only in the DEF")
        if not lef_pin["shapes"]:
            fault(f"pin {name} has no shape in the abstract")

    # Check edges and layers of the signal pins
    edge_layers = {}
    for name in sorted(signal_pins):
        for layer, box in lef_pins[name]["shapes"]:
            edges = edge_of(box, width, height)
            if len(edges) != 1:
                fault(f"pin {name} on {layer} touches edges {edges or 'none'}")
                continue
            edge_layers.setdefault((edges[0], layer), []).append(name)
            if name in interface and edges[0] != interface[name]["edge"]:
                fault(f"pin {name} stands on the {edges[0]} edge, the interface puts it on the {interface[name]['edge']} edge")
    for (edge, layer), names in sorted(edge_layers.items()):
        print(f"abstract: {edge} edge, {layer}: {len(names)} pins")
    for edge in {edge for edge, _ in edge_layers}:
        layers = sorted(layer for other, layer in edge_layers if other == edge)
        if len(layers) > 1:
            fault(f"the {edge} edge mixes layers {layers}")

    # Check the supply pins
    supplies = sorted(set(lef_pins) - signal_pins)
    if [lef_pins[name]["use"] for name in supplies if name in ("VDD", "VSS")] != ["POWER", "GROUND"]:
        fault(f"supply pins are {supplies}, not VDD (POWER) and VSS (GROUND)")
    for name in supplies:
        layers = sorted({layer for layer, _ in lef_pins[name]["shapes"]})
        print(f"abstract: supply {name}: {len(lef_pins[name]['shapes'])} shapes on {', '.join(layers)}")
        if layers != [SUPPLY_LAYER]:
            fault(f"supply pin {name} has shapes on {layers}, only {SUPPLY_LAYER} is allowed")

    # Check that the top level keeps its own layer
    if TOP_LEVEL_LAYER in abstract["all_layers"]:
        places = [name for name, pin in lef_pins.items() if any(layer == TOP_LEVEL_LAYER for layer, _ in pin["shapes"])]
        if TOP_LEVEL_LAYER in abstract["obstruction_layers"]:
            places.append("OBS")
        fault(f"the abstract has shapes on {TOP_LEVEL_LAYER} ({', '.join(places)})")
    print(f"abstract: obstructions on {', '.join(sorted(abstract['obstruction_layers'])) or 'no layer'}")

    if faults:
        print(f"FAIL abstract: {len(faults)} differences, {len(signal_pins)} signal pins and {len(supplies)} supply pins")
        return 1
    print(f"PASS abstract: {len(signal_pins)} signal pins and {len(supplies)} supply pins match the DEF and the interface, "
          f"size {width / abstract['scale']:.2f} x {height / abstract['scale']:.2f} um, supplies on {SUPPLY_LAYER} only, "
          f"nothing on {TOP_LEVEL_LAYER}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
