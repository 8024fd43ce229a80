#!/usr/bin/env python3
"""Gate changes of ECO 2 on the routed netlist of ECO 1

The new logic of the scale step is built here from library cells, gate by gate, and tied to the
routed netlist by register pins. The mantissa shifter of each column stays in place: its inputs
from the column's stored shift are moved to a substitute value Z with lz_largest - Z equal to the
new shift, so the old shifter computes the new function. The patched netlist is simulated against
the synthesis of the patched RTL before the script is written; the equivalence proofs on the
final netlist decide.
"""

import argparse
import json
import re
import subprocess
import tempfile
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "eco"))
import logic_diff  # noqa: E402

RECIP = "u_sequencer.u_array.u_reciprocal."
LANE_SHIFT_BITS = [(54, 55, 56), (66, 67, 68)]
ADDRESS_RP_BITS = (107, 108)
RECIP_SCALE_BIT = 103
TABLE_ENDPOINTS = r"^u_sequencer\.control\[103\]|u_reciprocal\.gate_enable"


def register(name):
    return f"{name}$_DFFE_PP_"


class Patch:
    """New cells, their input references and the rewired pins, with the group of each cell."""

    def __init__(self, old):
        self.old = old
        self.cells = []
        self.rewires = []
        self.group = "none"
        self.count = 0
        self.removed = []

    def q(self, instance):
        return ("pin", instance, "Q")

    def d_net(self, instance):
        return ("net", self.old.instances[instance][1]["D"][0])

    def cell(self, master, output, inputs, tag):
        name = f"{RECIP if self.group not in ('shift codes', 'scale row') else 'u_sequencer.'}eco2_{tag}"
        self.cells.append({"name": name, "master": master, "output": output, "inputs": inputs, "group": self.group})
        self.count += 1
        return ("cell", name)

    # Gates
    def inv(self, a, tag):
        return self.cell("sg13g2_inv_1", "Y", {"A": a}, tag)

    def and2(self, a, b, tag):
        return self.cell("sg13g2_and2_1", "X", {"A": a, "B": b}, tag)

    def or2(self, a, b, tag):
        return self.cell("sg13g2_or2_1", "X", {"A": a, "B": b}, tag)

    def xor2(self, a, b, tag):
        return self.cell("sg13g2_xor2_1", "X", {"A": a, "B": b}, tag)

    def xnor2(self, a, b, tag):
        return self.cell("sg13g2_xnor2_1", "Y", {"A": a, "B": b}, tag)

    def and_not(self, a, b, tag):
        """a & !b"""
        return self.cell("sg13g2_nor2b_1", "Y", {"A": b, "B_N": a}, tag)

    def mux(self, select, low, high, tag):
        return self.cell("sg13g2_mux2_1", "X", {"S": select, "A0": low, "A1": high}, tag)

    def majority(self, a, b, c, tag):
        """(a & b) | (c & (a ^ b))"""
        both = self.and2(a, b, f"{tag}_and")
        either = self.xor2(a, b, f"{tag}_xor")
        return self.cell("sg13g2_a21o_1", "X", {"A1": c, "A2": either, "B1": both}, tag), either

    # Arithmetic on 4-bit vectors, bit 0 first
    def less_than(self, a, b, tag):
        """a < b: no carry out of a + !b + 1"""
        carry = None
        for bit in range(4):
            nb = self.inv(b[bit], f"{tag}_nb{bit}")
            if carry is None:
                # a + !b + 1 at bit 0: carry = a | !b
                carry = self.or2(a[bit], nb, f"{tag}_c{bit}")
            else:
                carry, _ = self.majority(a[bit], nb, carry, f"{tag}_c{bit}")
        return self.inv(carry, f"{tag}_lt")

    def minimum(self, a, b, tag):
        smaller = self.less_than(a, b, tag)
        return [self.mux(smaller, b[bit], a[bit], f"{tag}_m{bit}") for bit in range(4)]

    def add(self, a, b, tag, carry_in=None):
        """a + b (+1), as bits 0 to 4"""
        result = []
        carry = carry_in
        for bit in range(4):
            if carry is None:
                result.append(self.xor2(a[bit], b[bit], f"{tag}_s{bit}"))
                carry = self.and2(a[bit], b[bit], f"{tag}_c{bit}")
            elif carry == "one":
                # a + b + 1 at bit 0: sum = !(a ^ b), carry = a | b
                result.append(self.xnor2(a[bit], b[bit], f"{tag}_s{bit}"))
                carry = self.or2(a[bit], b[bit], f"{tag}_c{bit}")
            else:
                carry_next, either = self.majority(a[bit], b[bit], carry, f"{tag}_c{bit}")
                result.append(self.xor2(either, carry, f"{tag}_s{bit}"))
                carry = carry_next
        return result + [carry]

    def subtract(self, a, b, tag):
        """a - b as bits 0 to 3 and the borrow (a < b)"""
        result = []
        carry = None
        for bit in range(4):
            nb = self.inv(b[bit], f"{tag}_nb{bit}")
            if carry is None:
                result.append(self.xnor2(a[bit], nb, f"{tag}_s{bit}"))
                carry = self.or2(a[bit], nb, f"{tag}_c{bit}")
            else:
                carry_next, either = self.majority(a[bit], nb, carry, f"{tag}_c{bit}")
                result.append(self.xor2(either, carry, f"{tag}_s{bit}"))
                carry = carry_next
        return result, self.inv(carry, f"{tag}_borrow")


def combinational(design, instance):
    info = design.cells.get(design.instances[instance][0])
    return info is not None and not info["sequential"]


def input_nets(design, instance):
    cell, pins = design.instances[instance]
    return [(pin, nets[0]) for pin, nets in pins.items() if pin in design.cells[cell]["inputs"]]


def output_nets(design, instance):
    cell, pins = design.instances[instance]
    return [nets[0] for pin, nets in pins.items() if pin in design.cells[cell]["outputs"]]


def substitute_in_cone(patch, design, endpoint_pins, sources, replacement, tag):
    """Move the cone's inputs from the source nets to the replacement, in place.

    A cell of the cone that depends on a source net and drives anything outside the cone is
    copied first, so that logic outside keeps its old function."""
    endpoints = {design.instances[instance][1][pin][0]: (instance, pin) for instance, pin in endpoint_pins}
    cone = set()
    stack = list(endpoints)
    while stack:
        net = stack.pop()
        driver = design.driver.get(net)
        if driver is None or not combinational(design, driver[0]) or driver[0] in cone:
            continue
        cone.add(driver[0])
        stack.extend(net for _, net in input_nets(design, driver[0]))
    memo = {}

    def depends(instance):
        if instance not in memo:
            memo[instance] = False
            memo[instance] = any(net in sources or (design.driver.get(net) and design.driver[net][0] in cone
                                                    and depends(design.driver[net][0]))
                                 for _, net in input_nets(design, instance))
        return memo[instance]

    affected = {instance for instance in cone if depends(instance)}

    def reference(net):
        if net in sources:
            return replacement[sources[net]]
        driver = design.driver.get(net, ("",))
        if driver[0] in copies:
            return ("cell", copies[driver[0]])
        return ("net", net)

    # Copy the shared cells, in their order in the cone
    shared = []
    for instance in sorted(affected):
        outside = False
        for net in output_nets(design, instance):
            for load, pin, _ in design.loads[net]:
                if load not in affected and (load, pin) not in endpoint_pins:
                    outside = True
        if outside:
            shared.append(instance)
    copies = {}
    pending = list(shared)
    while pending:
        instance = pending.pop(0)
        inputs = input_nets(design, instance)
        waiting = [net for _, net in inputs if net not in sources and design.driver.get(net, ("",))[0] in shared
                   and design.driver[net][0] not in copies]
        if waiting:
            pending.append(instance)
            continue
        cell, pins = design.instances[instance]
        output = next(pin for pin in pins if pin in design.cells[cell]["outputs"])
        copies[instance] = patch.cell(cell, output, {pin: reference(net) for pin, net in inputs},
                                      f"{tag}_copy{len(copies)}")[1]

    # Rewire the cone's own cells and the endpoints
    for instance in sorted(affected - set(shared)):
        for pin, net in input_nets(design, instance):
            if net in sources or (design.driver.get(net, ("",))[0] in copies):
                patch.rewires.append({"instance": instance, "pin": pin, "net": reference(net), "group": patch.group})
    for net, (instance, pin) in endpoints.items():
        driver = design.driver.get(net)
        if driver and driver[0] in copies:
            patch.rewires.append({"instance": instance, "pin": pin, "net": reference(net), "group": patch.group})
    return len(cone), len(affected), len(shared)


def build_patch(old, table_patch):
    patch = Patch(old)
    stored = [[patch.q(register(f"{RECIP}lz_store[{column}][{bit}]")) for bit in range(4)] for column in range(4)]
    largest = [patch.q(register(f"{RECIP}lz_largest[{bit}]")) for bit in range(4)]
    valid = ("pin", f"{RECIP}valid[3]$_DFF_PP0_", "Q")
    scale = ("pin", f"u_sequencer.control[{RECIP_SCALE_BIT}]$_DFF_PP0_", "Q")

    # Reference shift: lzref = (lz_largest + min(lz_store) + 1) >> 1
    patch.group = "reference shift"
    low = patch.minimum(stored[0], stored[1], "min01")
    high = patch.minimum(stored[2], stored[3], "min23")
    smallest = patch.minimum(low, high, "min")
    reference = patch.add(largest, smallest, "ref", carry_in="one")[1:5]

    # Column shifts: up = max(0, lz - lzref), substitute Z = lz_largest + min(0, lz - lzref)
    substitutes = []
    for column in range(4):
        patch.group = f"column {column} shifts"
        difference, below = patch.subtract(stored[column], reference, f"col{column}_diff")
        up = [patch.and_not(difference[bit], below, f"col{column}_up{bit}") for bit in range(4)]
        # up + 2
        up2 = [up[0], patch.inv(up[1], f"col{column}_up2_s1")]
        carry = up[1]
        up2.append(patch.xor2(up[2], carry, f"col{column}_up2_s2"))
        carry = patch.and2(up[2], carry, f"col{column}_up2_c2")
        up2.append(patch.xor2(up[3], carry, f"col{column}_up2_s3"))
        shifted = patch.add(largest, difference, f"col{column}_sub")[:4]
        substitutes.append([patch.mux(below, largest[bit], shifted[bit], f"col{column}_z{bit}") for bit in range(4)])

        # Stored shift: the scale step writes up + 2 when no reciprocal result is stored
        patch.group = f"column {column} stored shift"
        write = patch.and_not(scale, valid, f"col{column}_write")
        for bit in range(4):
            flop = register(f"{RECIP}lz_store[{column}][{bit}]")
            new = patch.mux(write, patch.d_net(flop), up2[bit], f"col{column}_store{bit}")
            patch.rewires.append({"instance": flop, "pin": "D", "net": new, "group": patch.group})

    # Shifters of the scaled mantissas, moved from lz_store to the substitutes
    shifter = {}
    for column in range(4):
        patch.group = f"column {column} mantissa shifter"
        sources = {old.instances[register(f"{RECIP}lz_store[{column}][{bit}]")][1]["Q"][0]: bit for bit in range(4)}
        pins = [(register(f"{RECIP}scaled[{column}][{bit}]"), "D") for bit in range(15)]
        shifter[column] = substitute_in_cone(patch, old, pins, sources, substitutes[column], f"col{column}_shift")

    # Reference shift into lz_max
    patch.group = "offset shift"
    sources = {old.instances[register(f"{RECIP}lz_largest[{bit}]")][1]["Q"][0]: bit for bit in range(4)}
    pins = [(register(f"{RECIP}lz_max[{bit}]"), "D") for bit in range(4)]
    shifter["lz_max"] = substitute_in_cone(patch, old, pins, sources, reference, "lzmax")

    # Shift codes of the z terms: code 1 (fixed 16) becomes 4 + the reciprocal read address
    patch.group = "shift codes"
    address = [patch.d_net(f"u_sequencer.control[{bit}]$_DFF_PP0_") for bit in ADDRESS_RP_BITS]
    for lane, bits in enumerate(LANE_SHIFT_BITS):
        code = [patch.d_net(f"u_sequencer.control[{bit}]$_DFF_PP0_") for bit in bits]
        upper = patch.cell("sg13g2_nor2_1", "Y", {"A": code[1], "B": code[2]}, f"lane{lane}_upper_zero")
        fixed = patch.and2(upper, code[0], f"lane{lane}_fixed16")
        new = [patch.mux(fixed, code[0], address[0], f"lane{lane}_code0"),
               patch.mux(fixed, code[1], address[1], f"lane{lane}_code1"),
               patch.or2(code[2], fixed, f"lane{lane}_code2")]
        for bit, net in zip(bits, new):
            patch.rewires.append({"instance": f"u_sequencer.control[{bit}]$_DFF_PP0_", "pin": "D", "net": net,
                                  "group": patch.group})
    # Row of the scale step in the schedule table and the reciprocal unit's clock gate
    table = add_table_cones(patch, table_patch, TABLE_ENDPOINTS)
    print(f"patch_gates: schedule table bits taken from the general gate patch: {', '.join(table)}")
    buffer_wide_nets(patch)
    return patch, shifter


def add_table_cones(patch, table_patch, pattern):
    """Copy the cones that the general gate patch builds for the schedule table's changed bits."""
    cells = {cell["name"]: cell for cell in table_patch["new_cells"]}
    names = {}
    patch.group = "scale row"

    def convert(ref):
        kind, name = ref
        if kind == "old":
            return ("net", name)
        if name not in names:
            cell = cells[name]
            inputs = {pin: convert(value) for pin, value in cell["inputs"].items()}
            names[name] = patch.cell(cell["master"], cell["output"], inputs, f"row{len(names)}")
        return names[name]

    chosen = [item for item in table_patch["rewires"] if re.search(pattern, item["instance"])]
    for item in chosen:
        patch.rewires.append({"instance": item["instance"], "pin": item["pin"], "net": convert(item["net"]),
                              "group": patch.group})
    return [item["instance"] for item in chosen]


def buffer_wide_nets(patch, most=6):
    """Feed the new loads of an existing net through buffers, at most `most` loads each."""
    users = defaultdict(list)
    for cell in patch.cells:
        for pin, ref in cell["inputs"].items():
            if ref[0] != "cell":
                users[ref].append((cell, pin))
    patch.group = "buffers"
    for ref, loads in users.items():
        if len(loads) <= most:
            continue
        for start in range(0, len(loads), most):
            base = re.sub(r"\$.*", "", ref[1].rsplit(".", 1)[-1]).replace("[", "").replace("]", "")
            tag = f"buffer_{base}_{start // most}"
            buffer = patch.cell("sg13g2_buf_2", "X", {"A": ref}, tag)
            for cell, pin in loads[start:start + most]:
                cell["inputs"][pin] = buffer


def apply(old, patch):
    """The patched netlist as a new Design, for simulation."""
    design = object.__new__(logic_diff.Design)
    design.cells = old.cells
    design.functions = old.functions
    design.ports = old.ports
    design.instances = {name: (cell, {pin: list(nets) for pin, nets in pins.items()})
                        for name, (cell, pins) in old.instances.items()}

    def net_of(ref):
        if ref[0] == "cell":
            return ref[1] + "_net"
        if ref[0] == "net":
            return ref[1]
        return design.instances[ref[1]][1][ref[2]][0]

    for cell in patch.cells:
        design.instances[cell["name"]] = (cell["master"], {cell["output"]: [cell["name"] + "_net"]})
    for cell in patch.cells:
        pins = design.instances[cell["name"]][1]
        for pin, ref in cell["inputs"].items():
            pins[pin] = [net_of(ref) if ref[0] != "pin" else old.instances[ref[1]][1][ref[2]][0]]
    for item in patch.rewires:
        design.instances[item["instance"]][1][item["pin"]] = [net_of(item["net"])]
    design.driver = {}
    design.loads = defaultdict(list)
    for name, (cell, pins) in design.instances.items():
        info = design.cells.get(cell)
        for pin, nets in pins.items():
            output = info is not None and pin in info["outputs"] or info is None and pin in ("Q", "A_DOUT")
            for bit, net in enumerate(nets):
                if output:
                    design.driver[net] = (name, pin, len(nets) - 1 - bit)
                else:
                    design.loads[net].append((name, pin, len(nets) - 1 - bit))
    design.port_nets = {net for direction, bits in design.ports.values() if direction == "output" for net in bits}
    design.simulate()
    return design


def unloaded_cells(old, patched):
    """Old logic cells that drive nothing once the patch is in, found until none is left."""
    removed = set()
    loads = {net: list(users) for net, users in patched.loads.items()}
    changed = True
    while changed:
        changed = False
        for name, (cell, pins) in patched.instances.items():
            info = patched.cells.get(cell)
            if name in removed or name not in old.instances or info is None or info["sequential"]:
                continue
            outputs = [nets[0] for pin, nets in pins.items() if pin in info["outputs"]]
            if not outputs or any(not old.loads.get(net) for net in outputs):
                continue
            if any(net in patched.port_nets for net in outputs):
                continue
            if all(not [user for user in loads.get(net, []) if user[0] not in removed] for net in outputs):
                removed.add(name)
                changed = True
    return sorted(removed)


def write_tcl(patch, old, path, counts):
    def reference(ref):
        if ref[0] == "cell":
            return "{cell {" + ref[1] + "}}"
        if ref[0] == "pin":
            return "{pin {" + ref[1] + "} " + ref[2] + "}"
        driver = old.driver.get(ref[1])
        if driver is None:
            return "{port {" + ref[1] + "}}"
        return "{pin {" + driver[0] + "} " + driver[1] + "}"

    lines = [
        "# Gate changes of ECO 2",
        "# Generated by eco2/patch_gates.py from the routed netlist of ECO 1; 'make eco2-gates' writes it",
        "# again. Each existing net is found by the pin that drives it, and each new cell drives a new net",
        "# of its own name.",
    ]
    # The buffers come first, since the other groups' cells read them
    groups = list(dict.fromkeys(["buffers"] + [cell["group"] for cell in patch.cells]
                                + [item["group"] for item in patch.rewires]))
    for group in groups:
        cells = [cell for cell in patch.cells if cell["group"] == group]
        rewires = [item for item in patch.rewires if item["group"] == group]
        lines += ["", f"# Group: {group} ({len(cells)} cells, {len(rewires)} pins moved)"]
        for cell in cells:
            lines.append(f"eco_cell {{{cell['name']}}} {cell['master']} {cell['output']}")
        for cell in cells:
            for pin, ref in sorted(cell["inputs"].items()):
                lines.append(f"eco_input {{{cell['name']}}} {pin} {reference(ref)}")
        for item in rewires:
            lines.append(f"eco_rewire {{{item['instance']}}} {item['pin']} {reference(item['net'])}")
    if patch.removed:
        lines += ["", f"# Remove the old logic that nothing reads any more ({len(patch.removed)} cells)"]
        lines += [f"eco_remove {{{name}}}" for name in patch.removed]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, action="append")
    parser.add_argument("--old", required=True, help="routed netlist of ECO 1")
    parser.add_argument("--new", required=True, help="synthesis of the RTL with ECO 2")
    parser.add_argument("--out", required=True, help="patch as JSON")
    parser.add_argument("--tcl", required=True, help="gate changes as a script of eco_* commands")
    parser.add_argument("--checks", type=int, default=3, help="further sets of random values")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.lib:
        cells.update(logic_diff.liberty_cells(path))
    functions = {}
    for cell, info in cells.items():
        if not info["sequential"]:
            for pin, function in info["outputs"].items():
                if function is not None:
                    functions[cell, pin] = logic_diff.compile_function(function)
    print("patch_gates: simulating the routed netlist of ECO 1", flush=True)
    old = logic_diff.Design(arguments.old, cells, functions)
    print("patch_gates: simulating the synthesis of ECO 2", flush=True)
    new = logic_diff.Design(arguments.new, cells, functions)

    # The general gate patch of eco/logic_diff.py, for the cones of the schedule table's bits
    with tempfile.TemporaryDirectory() as folder:
        command = [sys.executable, str(Path(__file__).resolve().parent.parent / "eco" / "logic_diff.py"),
                   "--old", arguments.old, "--new", arguments.new, "--out", f"{folder}/table.json",
                   "--tcl", f"{folder}/table.tcl"]
        for path in arguments.lib:
            command += ["--lib", path]
        print("patch_gates: running eco/logic_diff.py for the schedule table's bits", flush=True)
        subprocess.run(command, check=True)
        table_patch = json.loads(Path(f"{folder}/table.json").read_text())

    patch, shifter = build_patch(old, table_patch)
    for name, (cone, affected, shared) in shifter.items():
        print(f"patch_gates: cone of {name}: {cone} cells, {affected} depend on the moved inputs, {shared} copied")

    # Compare every endpoint of the patched netlist with the synthesis of ECO 2, on several sets of
    # random values
    print("patch_gates: simulating the patched netlist", flush=True)
    patched = apply(old, patch)
    patched_ends = logic_diff.endpoints(patched)
    new_ends = logic_diff.endpoints(new)
    old_ends = logic_diff.endpoints(old)
    wrong = set()
    for check in range(1 + arguments.checks):
        if check:
            logic_diff.SALT = f"check{check}/"
            for design in (old, new, patched):
                design.simulate()
        compared = 0
        changed = 0
        for key, net in new_ends.items():
            if key not in patched_ends:
                continue
            compared += 1
            if not np.array_equal(new.values[net], patched.values[patched_ends[key]]):
                wrong.add(key)
            if not np.array_equal(new.values[net], old.values[old_ends[key]]):
                changed += 1
        print(f"patch_gates: set {check}: {compared} endpoints compared, {changed} changed by ECO 2, "
              f"{len(wrong)} differ after the patch")
    for key in sorted(wrong, key=str)[:10]:
        print(f"patch_gates: differs: {key}")

    patch.removed = unloaded_cells(old, patched)
    counts = defaultdict(int)
    for cell in patch.cells:
        counts[cell["group"]] += 1
    for group, count in counts.items():
        print(f"patch_gates: group {group}: {count} cells")
    print(f"patch_gates: {len(patch.cells)} cells added, {len(patch.rewires)} pins moved, "
          f"{len(patch.removed)} cells removed")
    Path(arguments.out).write_text(json.dumps({"cells": patch.cells, "rewires": patch.rewires}, indent=1))
    write_tcl(patch, old, arguments.tcl, counts)
    print(f"patch_gates: wrote {arguments.tcl}")
    if wrong:
        sys.exit(1)


if __name__ == "__main__":
    main()
