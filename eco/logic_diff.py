#!/usr/bin/env python3
"""Gate patch between a routed netlist and the synthesis of changed RTL

Both netlists are simulated on the same random values of their common cut points (ports, register
outputs by instance name, clock gate and macro outputs). A net of the new netlist whose values equal
those of a net of the old one is taken from the old netlist; every other net that a changed endpoint
needs is built from copies of the new netlist's cells. Endpoints are register data and reset pins,
clock gate enables, macro inputs and output ports, matched by instance name and pin. Old cells that
no endpoint needs any more are listed for removal. The equivalence proofs of the patched netlist
decide whether the patch is right; a signature match here is only a candidate.
"""

import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 64
SCAN_INPUTS = {"scan_en"}


# Liberty functions

def liberty_cells(path):
    """{cell: {"inputs": [...], "outputs": {pin: function or None}, "sequential": bool}}"""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        depth, position = 1, match.end()
        while depth:
            brace = text.find("}", position)
            opening = text.find("{", position)
            if opening != -1 and opening < brace:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = brace + 1
        body = text[match.end():position]
        cell = {"inputs": [], "outputs": {}, "sequential": bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            end = body.find("pin (", pin.end())
            block = body[pin.end(): end if end != -1 else len(body)]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
            if direction and direction.group(1) == "output":
                cell["outputs"][pin.group(1)] = function.group(1) if function else None
            elif direction and direction.group(1) == "input":
                cell["inputs"].append(pin.group(1))
        cells[name] = cell
    return cells


def compile_function(expression):
    """Liberty boolean expression to a Python function of a pin dictionary."""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!'&*|+^]|\d", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        token = take()
        if token == "(":
            node = parse_or()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()

    def evaluate(node, pins):
        kind = node[0]
        if kind == "pin":
            return pins[node[1]]
        if kind == "const":
            return np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF) if node[1] else np.uint64(0), dtype=np.uint64)
        if kind == "not":
            return ~evaluate(node[1], pins)
        left, right = evaluate(node[1], pins), evaluate(node[2], pins)
        return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]

    return lambda pins: evaluate(tree, pins)


# Netlist

def parse_netlist(path):
    """Instances {name: (cell, {pin: [bit nets]})} and ports {name: (direction, [bit nets])}."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{}:;,.]", text)
    position = 0
    widths = {}
    ports = {}
    instances = {}

    def identifier(token):
        return token[1:] if token.startswith("\\") else token

    def net_bits(items):
        """Flatten an expression of nets, bit selects and concatenations, most significant first."""
        bits = []
        index = 0
        while index < len(items):
            token = items[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            if re.match(r"\d+'[bhd]", token):
                base = {"b": 2, "h": 16, "d": 10}[token.split("'")[1][0]]
                width = int(token.split("'")[0])
                value = int(token.split("'")[1][1:].replace("_", ""), base)
                bits.extend(f"1'b{(value >> bit) & 1}" for bit in reversed(range(width)))
                index += 1
                continue
            name = identifier(token)
            if index + 1 < len(items) and items[index + 1] == "[":
                high = int(items[index + 2])
                if items[index + 3] == ":":
                    low = int(items[index + 4])
                    step = -1 if high >= low else 1
                    bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                    index += 6
                else:
                    bits.append(f"{name}[{high}]")
                    index += 4
                continue
            if name in widths:
                high, low = widths[name]
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            else:
                bits.append(name)
            index += 1
        return bits

    while position < len(tokens):
        token = tokens[position]
        if token in ("input", "output", "wire", "inout"):
            position += 1
            span = None
            if tokens[position] == "[":
                span = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            names = []
            while tokens[position] != ";":
                if tokens[position] != ",":
                    names.append(identifier(tokens[position]))
                position += 1
            for name in names:
                if span:
                    widths[name] = span
                if token != "wire":
                    ports[name] = token
            position += 1
        elif token in ("module", "endmodule", "assign"):
            if token == "assign":
                raise SystemExit("logic_diff: assign statements are not supported")
            while token != "endmodule" and tokens[position] != ";":
                position += 1
            position += 1
        elif re.match(r"[A-Za-z_\\]", token) and position + 2 < len(tokens) and tokens[position + 2] == "(":
            cell = token
            name = identifier(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    depth = 1
                    items = []
                    while True:
                        if tokens[position] == "(":
                            depth += 1
                        elif tokens[position] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        items.append(tokens[position])
                        position += 1
                    pins[pin] = net_bits(items)
                    position += 1
                else:
                    position += 1
            position += 2
            instances[name] = (cell, pins)
        else:
            position += 1

    port_bits = {}
    for name, direction in ports.items():
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            port_bits[name] = (direction, [f"{name}[{bit}]" for bit in range(high, low + step, step)])
        else:
            port_bits[name] = (direction, [name])
    return instances, port_bits


# Simulation

SALT = ""


def random_bits(key):
    seed = int.from_bytes(hashlib.blake2b((SALT + key).encode(), digest_size=8).digest(), "little")
    return np.random.default_rng(seed).integers(0, 2**64, WORDS, dtype=np.uint64)


def random_word(key):
    """Values of one cut point bit

    A third of the patterns are plain random bits. In another third each register vector holds a
    sign-extended value of random width, so that logic which looks at magnitudes (leading bits,
    clamps, saturation) sees small and large values as well."""
    found = re.match(r"(.*)\[(\d+)\](.*)/(\w+)/(\d+)$", key)
    plain = random_bits(key)
    if not found:
        return plain
    vector = found.group(1) + found.group(3)
    bit = int(found.group(2))
    widths = (random_bits(vector + "/width") % np.uint64(40)).astype(np.int64)
    lanes = np.arange(64, dtype=np.uint64)
    lane_widths = (widths[None, :] + 7 * lanes.astype(np.int64)[:, None]) % 40
    inside = ((bit < lane_widths).astype(np.uint64) << lanes[:, None]).sum(axis=0, dtype=np.uint64)
    data = random_bits(f"{vector}/data/{bit}")
    sign = random_bits(f"{vector}/sign")
    width_bits = (data & inside) | (sign & ~inside)
    # A third of the patterns hold extreme values: every vector of a pattern takes the same sign
    # and width, so that sums of several registers overflow as only full-scale values make them
    global_sign = random_bits("extreme/sign")
    global_widths = (random_bits("extreme/width") % np.uint64(40)).astype(np.int64)
    extreme_widths = (global_widths[None, :] + 7 * lanes.astype(np.int64)[:, None]) % 40
    below = ((bit < extreme_widths).astype(np.uint64) << lanes[:, None]).sum(axis=0, dtype=np.uint64)
    extreme_bits = (~global_sign & below) | (global_sign & ~below)
    first = np.uint64(0x9249249249249249)
    second = np.uint64(0x2492492492492492)
    third = ~(first | second)
    return (plain & first) | (width_bits & second) | (extreme_bits & third)


def constant(value):
    return np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF) if value else np.uint64(0), dtype=np.uint64)


class Design:
    """A flat netlist with net values from random cut points."""

    def __init__(self, path, cells, functions):
        self.instances, self.ports = parse_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            info = cells.get(cell)
            for pin, nets in pins.items():
                output = info is not None and pin in info["outputs"] or info is None and pin in ("Q", "A_DOUT")
                for bit, net in enumerate(nets):
                    key = (name, pin, len(nets) - 1 - bit)
                    if output:
                        self.driver[net] = key
                    else:
                        self.loads[net].append(key)
        self.values = {}
        self.functions = functions
        self.simulate()

    def cut_value(self, name, cell, pin, bit):
        """Random value of a cut point: ports, register outputs, clock gates and macro outputs."""
        info = self.cells.get(cell)
        if info is None or info["sequential"]:
            if pin == "Q_N":
                return ~random_word(f"{name}/Q/0")
            return random_word(f"{name}/{pin}/{bit}")
        return None

    def simulate(self):
        self.values = {}
        values = self.values
        values["1'b0"] = constant(0)
        values["1'b1"] = constant(1)
        for port, (direction, bits) in self.ports.items():
            if direction == "input":
                for net in bits:
                    values[net] = constant(0) if port in SCAN_INPUTS else random_word(f"port/{net}")
        pending = []
        for name, (cell, pins) in self.instances.items():
            info = self.cells.get(cell)
            if info is None or info["sequential"]:
                for pin, nets in pins.items():
                    if info is None and pin.startswith("A_DOUT") or info is not None and pin in info["outputs"]:
                        for bit, net in enumerate(nets):
                            values[net] = self.cut_value(name, cell, pin, len(nets) - 1 - bit)
                continue
            for pin, function in info["outputs"].items():
                if pin in pins:
                    if function is None:
                        raise SystemExit(f"logic_diff: {cell}/{pin} has no function")
                    pending.append(name)
                    break
        order = self.topological(pending)
        for name in order:
            cell, pins = self.instances[name]
            inputs = {pin: values[nets[0]] for pin, nets in pins.items() if pin in self.cells[cell]["inputs"]}
            for pin, function in self.cells[cell]["outputs"].items():
                if pin in pins:
                    values[pins[pin][0]] = self.functions[cell, pin](inputs)

    def topological(self, names):
        waiting = {}
        ready = []
        users = defaultdict(list)
        for name in names:
            cell, pins = self.instances[name]
            unknown = 0
            for pin, nets in pins.items():
                if pin in self.cells[cell]["inputs"]:
                    net = nets[0]
                    if net not in self.values:
                        unknown += 1
                        users[net].append(name)
            waiting[name] = unknown
            if unknown == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            cell, pins = self.instances[name]
            for pin in self.cells[cell]["outputs"]:
                for net in pins.get(pin, []):
                    for user in users.pop(net, []):
                        waiting[user] -= 1
                        if waiting[user] == 0:
                            ready.append(user)
        if len(order) != len(names):
            raise SystemExit(f"logic_diff: {len(names) - len(order)} cells are in a loop or undriven")
        return order


def endpoints(design):
    """{(instance or port, pin, bit): net} of every compared endpoint."""
    result = {}
    for name, (cell, pins) in design.instances.items():
        info = design.cells.get(cell)
        if info is not None and not info["sequential"]:
            continue
        for pin, nets in pins.items():
            if info is not None and (pin in info["outputs"] or pin in ("CLK", "SCD", "SCE")):
                continue
            if info is None and (pin.startswith("A_DOUT") or pin in ("A_CLK",)):
                continue
            for bit, net in enumerate(nets):
                result[name, pin, len(nets) - 1 - bit] = net
    for port, (direction, bits) in design.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            for net in bits:
                result["port", port, net] = net
    return result


def write_tcl(patch, old, arguments):
    """Gate changes as commands that find every existing net by its driver pin on the database."""

    def reference(ref):
        if ref[0] == "new":
            return "{cell {" + ref[1] + "}}"
        driver = old.driver.get(ref[1])
        if driver is None:
            return "{port {" + ref[1] + "}}"
        return "{pin {" + driver[0] + "} " + driver[1] + "}"

    lines = [
        "# Gate changes of ECO 1",
        "# Generated by eco/logic_diff.py from the routed release netlist and the synthesis of the",
        "# patched RTL; 'make eco-gates' writes it again. Each existing net is found by the pin that",
        "# drives it, and each new cell drives a new net of its own name.",
        "",
        "# Add the cells",
    ]
    for cell in patch["new_cells"]:
        lines.append(f"eco_cell {{{cell['name']}}} {cell['master']} {cell['output']}")
    lines += ["", "# Connect their inputs"]
    for cell in patch["new_cells"]:
        for pin, ref in sorted(cell["inputs"].items()):
            lines.append(f"eco_input {{{cell['name']}}} {pin} {reference(ref)}")
    lines += ["", "# Move the changed register and gate inputs to the new logic"]
    for item in patch["rewires"]:
        lines.append(f"eco_rewire {{{item['instance']}}} {item['pin']} {reference(item['net'])}")
    lines += ["", "# Remove the cells that nothing reads any more"]
    for name in patch["removed"]:
        lines.append(f"eco_remove {{{name}}}")
    with open(arguments.tcl, "w") as script:
        script.write("\n".join(lines) + "\n")
    print(f"logic_diff: wrote {arguments.tcl}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, action="append")
    parser.add_argument("--old", required=True, help="routed netlist of the release")
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--out", required=True, help="patch as JSON")
    parser.add_argument("--shift-mux", help="register vectors (regular expression) whose bits may take the next bit")
    parser.add_argument("--mux-cell", default="sg13g2_mux2_1")
    parser.add_argument("--buffer-cell", default="sg13g2_buf_2")
    parser.add_argument("--checks", type=int, default=3, help="further sets of random values that test the matches")
    parser.add_argument("--exact", help="endpoints (regular expression) whose cones are copied whole back to registers")
    parser.add_argument("--max-new-loads", type=int, default=6)
    parser.add_argument("--tcl", help="gate changes as a script of eco_* commands")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.lib:
        cells.update(liberty_cells(path))
    functions = {}
    for cell, info in cells.items():
        if not info["sequential"]:
            for pin, function in info["outputs"].items():
                if function is not None:
                    functions[cell, pin] = compile_function(function)

    print("logic_diff: simulating the routed netlist", flush=True)
    old = Design(arguments.old, cells, functions)
    print("logic_diff: simulating the new netlist", flush=True)
    new = Design(arguments.new, cells, functions)

    # Old nets by their values and by their complements
    by_value = defaultdict(list)
    for net, value in old.values.items():
        by_value[value.tobytes()].append(net)

    old_ends = endpoints(old)
    new_ends = endpoints(new)
    missing = [key for key in new_ends if key not in old_ends and key[1] not in ("RESET_B",)]
    if missing:
        print(f"logic_diff: {len(missing)} endpoints of the new netlist are not in the old one, such as {missing[:3]}")
    changed = [key for key, net in new_ends.items()
               if key in old_ends and not np.array_equal(new.values[net], old.values[old_ends[key]])]
    print(f"logic_diff: {len(new_ends)} endpoints compared, {len(changed)} changed")

    # Build the patch, then test every match that it rests on with fresh random values; a match
    # that fails is barred and the patch is built again
    banned = set()
    endpoint_bits = {}
    for key in old_ends:
        found = re.match(r"(.*)\[(\d+)\](\$.*)$", str(key[0]))
        if found:
            endpoint_bits[found.group(1), int(found.group(2)), found.group(3), key[1]] = key

    def make_patch():
        matches = []
        # Build each changed endpoint's net from old nets where they match, else from new cells
        built = {}
        new_cells = []

        def pick(candidates, near):
            prefix = near.rsplit(".", 1)[0]
            return max(candidates, key=lambda net: (old.driver.get(net, ("",))[0].startswith(prefix),
                                                     not net.startswith("1'b")))

        def build(net, exact=False):
            if (net, exact) in built:
                return built[net, exact]
            value = new.values[net]
            if net in ("1'b0", "1'b1"):
                built[net, exact] = ("old", net)
                return built[net, exact]
            driver = new.driver.get(net)
            candidates = [old_net for old_net in by_value.get(value.tobytes(), [])
                          if ("net", net, old_net) not in banned]
            # An exact cone takes only ports and register and macro outputs from the old netlist
            if exact and driver is not None and cells.get(new.instances[driver[0]][0]) is not None \
                    and not cells[new.instances[driver[0]][0]]["sequential"]:
                candidates = []
            constant_value = not value.any() or not (~value).any()
            if candidates and not (constant_value and driver and not new.instances[driver[0]][0].startswith("sg13g2_tie")):
                chosen = pick(candidates, driver[0] if driver else net)
                matches.append(("net", net, chosen, None))
                built[net, exact] = ("old", chosen)
                return built[net, exact]
            if driver is None:
                raise SystemExit(f"logic_diff: net {net} has no driver and no match")
            name, pin, _ = driver
            cell, pins = new.instances[name]
            if cells[cell]["sequential"]:
                raise SystemExit(f"logic_diff: register output {name}/{pin} has no match in the old netlist")
            connections = {}
            for input_pin in cells[cell]["inputs"]:
                if input_pin in pins:
                    connections[input_pin] = build(pins[input_pin][0], exact)
            index = len(new_cells)
            module = name.rsplit(".", 1)[0] if "." in name else ""
            cell_name = f"{module}.eco1_{index}" if module else f"eco1_{index}"
            new_cells.append({"name": cell_name, "master": cell, "inputs": connections, "output": pin,
                              "source": name})
            built[net, exact] = ("new", cell_name)
            return built[net, exact]

        # Endpoints of a register vector that now take the next bit in some cases are a mux of two old
        # endpoint nets, with a select that an old net already gives
        shifted = {}
        if arguments.shift_mux:
            # Find the selects that fit each endpoint, then give every endpoint of a module the
            # select that fits the most of them. A select that fits one bit alone can agree with
            # the shift only on reachable states, as the load decode's neighbour opcode2[0] did
            # for bit 32, which the equivalence check refuted.
            fitting = {}
            for key in changed:
                found = re.match(r"(.*)\[(\d+)\](\$.*)$", str(key[0]))
                if not found or not re.fullmatch(arguments.shift_mux, found.group(1)):
                    continue
                upper = endpoint_bits.get((found.group(1), int(found.group(2)) + 1, found.group(3), key[1]))
                if upper is None:
                    continue
                low, high, target = old.values[old_ends[key]], old.values[old_ends[upper]], new.values[new_ends[key]]
                differ = low ^ high
                if ((target ^ low) & ~differ).any():
                    continue
                wanted = (target ^ low) & differ
                rows = np.flatnonzero(((matrix & differ) == wanted).all(axis=1))
                nets = {matrix_nets[row] for row in rows if not matrix_nets[row].startswith("1'b")
                        and ("mux", key, matrix_nets[row]) not in banned}
                if nets:
                    fitting[key] = (found, upper, nets)
            votes = defaultdict(lambda: defaultdict(int))
            for key, (found, upper, nets) in fitting.items():
                for net in nets:
                    votes[found.group(1).rsplit(".", 1)[0]][net] += 1
            for key, (found, upper, nets) in sorted(fitting.items()):
                module = found.group(1).rsplit(".", 1)[0]
                select = max(nets, key=lambda net: (votes[module][net], net))
                matches.append(("mux", key, select, upper))
                index = len(new_cells)
                cell_name = f"{module}.eco1_{index}"
                new_cells.append({"name": cell_name, "master": arguments.mux_cell,
                                  "inputs": {"A0": ("old", old_ends[key]), "A1": ("old", old_ends[upper]),
                                             "S": ("old", select)},
                                  "output": "X", "source": "shift mux"})
                shifted[key] = ("new", cell_name)
            print(f"logic_diff: {len(shifted)} endpoints take a mux of their own and the next bit")

        rewires = []
        for key in sorted(changed):
            exact = bool(arguments.exact and re.fullmatch(arguments.exact, str(key[0])))
            source = shifted[key] if key in shifted else build(new_ends[key], exact)
            rewires.append({"instance": key[0], "pin": key[1], "bit": key[2], "net": source,
                            "old_net": old_ends[key]})

        return new_cells, rewires, matches

    matrix = np.array([old.values[net] for net in old.values])
    matrix_nets = list(old.values)
    first_values = (dict(old.values), dict(new.values))
    for attempt in range(20):
        old.values, new.values = dict(first_values[0]), dict(first_values[1])
        new_cells, rewires, matches = make_patch()
        failed = set()
        for check in range(1, arguments.checks + 1):
            global SALT
            SALT = f"check {check}/"
            old.simulate()
            new.simulate()
            for kind, first, second, third in matches:
                if kind == "net" and not np.array_equal(new.values[first], old.values[second]):
                    failed.add((kind, first, second))
                if kind == "mux":
                    low, high = old.values[old_ends[first]], old.values[old_ends[third]]
                    if not np.array_equal(((old.values[second] & high) | (~old.values[second] & low)), new.values[new_ends[first]]):
                        failed.add((kind, first, second))
            for key, net in new_ends.items():
                if key in old_ends and key not in changed and not np.array_equal(new.values[net], old.values[old_ends[key]]):
                    changed.append(key)
                    failed.add(("endpoint", key, None))
            SALT = ""
        if not failed:
            print(f"logic_diff: every match held on {arguments.checks} further sets of random values (attempt {attempt + 1})")
            break
        print(f"logic_diff: {len(failed)} matches or endpoints failed on further random values, building again")
        banned |= failed
    else:
        raise SystemExit("logic_diff: the matches did not settle")
    old.values, new.values = dict(first_values[0]), dict(first_values[1])

    # Give an old net that gains many loads buffers of its own, a few loads each
    # Without them a select net of the shifted muxes drove 48 new loads through one gate.
    gained = defaultdict(list)
    for cell in new_cells:
        for pin, ref in sorted(cell["inputs"].items()):
            if ref[0] == "old":
                gained[ref[1]].append((cell, pin))
    buffers = 0
    for net, loads in sorted(gained.items()):
        if len(loads) <= arguments.max_new_loads:
            continue
        for start in range(0, len(loads), arguments.max_new_loads):
            group = loads[start:start + arguments.max_new_loads]
            module = group[0][0]["name"].rsplit(".", 1)[0]
            cell_name = f"{module}.eco1_buffer_{buffers}"
            buffers += 1
            new_cells.append({"name": cell_name, "master": arguments.buffer_cell, "inputs": {"A": ("old", net)},
                              "output": "X", "source": "fanout buffer"})
            for cell, pin in group:
                cell["inputs"][pin] = ("new", cell_name)
    print(f"logic_diff: {buffers} buffers added on old nets with more than {arguments.max_new_loads} new loads")

    # Old cells that no endpoint reaches any more
    cut = {(item["instance"], item["pin"], item["bit"]) for item in rewires}
    live_nets = set()
    stack = []
    for name, (cell, pins) in old.instances.items():
        info = cells.get(cell)
        if info is not None and not info["sequential"]:
            continue
        for pin, nets in pins.items():
            if info is not None and pin in info["outputs"] or info is None and pin.startswith("A_DOUT"):
                continue
            stack.extend(net for bit, net in enumerate(nets) if (name, pin, len(nets) - 1 - bit) not in cut)
    for port, (direction, bits) in old.ports.items():
        if direction == "output":
            stack.extend(net for net in bits if ("port", port, net) not in cut)
    for cell in new_cells:
        stack.extend(ref[1] for ref in cell["inputs"].values() if ref[0] == "old")
    removed = set()
    while stack:
        net = stack.pop()
        if net in live_nets:
            continue
        live_nets.add(net)
        driver = old.driver.get(net)
        if driver is None:
            continue
        cell, pins = old.instances[driver[0]]
        if cells.get(cell) is None or cells[cell]["sequential"]:
            continue
        for pin, nets in pins.items():
            if pin in cells[cell]["inputs"]:
                stack.extend(nets)
    for name, (cell, pins) in old.instances.items():
        info = cells.get(cell)
        if info is None or info["sequential"] or not info["outputs"]:
            continue
        outputs = [net for pin, nets in pins.items() if pin in info["outputs"] for net in nets]
        if outputs and not any(net in live_nets for net in outputs) and not cell.startswith("sg13g2_tie"):
            removed.add(name)

    patch = {"new_cells": new_cells, "rewires": rewires, "removed": sorted(removed)}
    json.dump(patch, open(arguments.out, "w"), indent=1)
    if arguments.tcl:
        write_tcl(patch, old, arguments)
    print(f"logic_diff: {len(rewires)} endpoints rewired, {len(new_cells)} cells added, {len(removed)} cells removed")


if __name__ == "__main__":
    main()
