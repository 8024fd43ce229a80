#!/usr/bin/env python3
"""Inversion array schedule generator"""

import argparse
import re
import sys
from pathlib import Path

ANTENNAS = 4
MAX_LANES = 4
BINS = 128

# Pipeline latencies, in rows of the table
TERM_TO_WRITE = 4
LANE_CAPTURES = 4
RECIP_TO_WRITE = 4

# Rows from the last reciprocal result to the scale step. The step's logic then has SCALE_LEAD + 1
# cycles from its inputs, which the constraints of the scale step allow it.
SCALE_LEAD = 3
H_READ_ROWS = (0, 1)
H_LOAD_ROWS = (3, 4)
NORMALIZER_READ_ROWS = 19

# First row that may read, write or issue for the factor and the solve. The antenna order of a bin is
# registered at the slot boundary, so row 0, which is fetched in the boundary cycle, must not need it.
ORDER_ROW = 1
ORDERED_PORTS = ("F0", "F1", "S0", "S1", "S2", "RP")
ORDERED_WRITES = ("F", "S", "BUF")

FORMATS = Path(__file__).resolve().parent.parent / "rtl" / "chest_arith_pkg.sv"


def read_codes(prefix):
    """Codes of the control formats, read from the hand-written package so both sides agree."""
    codes = {}
    for match in re.finditer(rf"localparam logic \[\d+:0\] {prefix}(\w+) = \d+'d(\d+);", FORMATS.read_text()):
        codes[match.group(1).lower()] = int(match.group(2))
    if not codes:
        raise SystemExit(f"no {prefix} codes in {FORMATS}")
    return codes


OPCODES = read_codes("OP_")
SHIFTS = read_codes("SHIFT_")
SHIFTS.update({f"recip{j}": SHIFTS["recip0"] + j for j in range(ANTENNAS)})
A_SOURCES = tuple(name.upper() for name, _ in sorted(read_codes("SOURCE_A_").items(), key=lambda item: item[1]))
B_SOURCES = tuple(name.upper() for name, _ in sorted(read_codes("SOURCE_B_").items(), key=lambda item: item[1]))

# Read ports of each storage group, by operand side
GROUP_PORTS = {
    "HG": {"A": ["GA"], "B": ["GB"]},
    "GD": {"A": ["GA"], "B": []},
    "F": {"A": ["F0"], "B": ["F1"]},
    "S": {"A": ["S0", "S1"], "B": ["S2"]},
    "RC": {"A": [], "B": ["RP"]},
}

# Write ports of each storage group
WRITE_PORTS = {"G": 1, "F": 2, "S": 2, "BUF": 1}

SWAPPED_MODE = {"sub_ab": "sub_ab", "sub_a_conj_b": "sub_conj_a_b", "sub_conj_a_b": "sub_a_conj_b",
                "load_ab": "load_ab"}


def location(value):
    """Storage group and entry of a value name such as ('L', 2, 1)."""
    kind = value[0]
    if kind in ("Gn", "V"):
        return "F", 4 * value[1] + value[2]
    if kind == "L":
        return "F", 4 * value[2] + value[1]
    if kind in ("h", "y", "z", "x"):
        return "S", 4 * value[1] + value[2]
    if kind == "HG":
        return "HG", 4 * value[1] + value[2]
    if kind == "Graw":
        return "GD", value[1]
    if kind == "mant":
        return "RC", value[1]
    if kind == "R":
        return "RC", 4 + value[1]
    raise ValueError(value)


def port_address(port, group, entry):
    if port == "GA" and group == "GD":
        return 16 + entry
    return entry


class Op:
    def __init__(self, name, cls, terms, shift, writes, produces, priority_bias=0):
        self.name = name
        self.cls = cls
        self.terms = terms
        self.shift = shift
        self.writes = writes
        self.produces = produces
        self.bias = priority_bias
        self.start = None
        self.lane = None
        self.ports = None
        self.write_ports = None
        self.min_last = 0
        self.min_write = 0

    @property
    def last(self):
        return self.start + len(self.terms) - 1

    @property
    def write_row(self):
        return self.last + TERM_TO_WRITE

    def reads(self):
        return [value for term in self.terms for value in term[1:]]


def build_ops():
    """Every lane operation of one slot, for the Gram of the next bin and the factor and solve of this one."""
    ops = []

    # Gram diagonal, then off-diagonal, then diagonal normalization
    for i in range(ANTENNAS):
        terms = [("gram_first_diag" if r == 0 else "gram_next", ("HG", r, i), ("HG", r, i)) for r in range(ANTENNAS)]
        ops.append(Op(f"gram_diag{i}", "gram", terms, "gram", [("G", 5 * i)], [("Graw", i)]))
    for i in range(ANTENNAS):
        for j in range(i):
            terms = [("gram_first" if r == 0 else "gram_next", ("HG", r, i), ("HG", r, j)) for r in range(ANTENNAS)]
            ops.append(Op(f"gram{i}{j}", "gram", terms, "gram", [("G", 4 * i + j)], [("G", i, j)]))
    for i in range(ANTENNAS):
        ops.append(Op(f"gram_norm{i}", "gram", [("init_raw", ("Graw", i))], "gram", [("G", 5 * i)], [("Gn_next", i)]))

    # Factor
    for j in range(ANTENNAS):
        for i in range(j, ANTENNAS):
            if j > 0:
                terms = [("init_shift11", ("Gn", i, j))]
                terms += [("sub_a_conj_b", ("V", i, k), ("L", j, k)) for k in range(j)]
                ops.append(Op(f"v{i}{j}", "fs", terms, "k11", [("F", 4 * i + j)], [("V", i, j)]))
        for i in range(j + 1, ANTENNAS):
            ops.append(Op(f"l{i}{j}", "fs", [("load_ab", ("V", i, j), ("mant", j))], f"recip{j}",
                          [("F", 4 * j + i)], [("L", i, j)]))

    # Solve, one column per receive antenna
    for r in range(ANTENNAS):
        for i in range(ANTENNAS):
            terms = [("init_channel", ("h", r, i))]
            terms += [("sub_ab", ("L", i, k), ("y", r, k)) for k in range(i)]
            ops.append(Op(f"y{r}{i}", "fs", terms, "k11", [("S", 4 * r + i)], [("y", r, i)]))
        for i in range(ANTENNAS):
            ops.append(Op(f"z{r}{i}", "fs", [("load_ab", ("y", r, i), ("R", i))], f"recip{i}",
                          [("S", 4 * r + i)], [("z", r, i)]))
        for i in reversed(range(ANTENNAS)):
            terms = [("init_shift11", ("z", r, i))]
            terms += [("sub_conj_a_b", ("L", k, i), ("z", r, 3) if k == 3 else ("x", r, k)) for k in range(i + 1, 4)]
            writes = [("BUF", 4 * i + r)]
            if i in (1, 2):
                writes.append(("S", 4 * r + i))
            ops.append(Op(f"x{r}{i}", "fs", terms, "k11", writes, [("x", r, i)]))
    return ops


class Scheduler:
    def __init__(self, lanes, gram_first):
        self.lanes = lanes
        self.gram_first = gram_first
        self.ops = build_ops()
        self.by_name = {op.name: op for op in self.ops}
        self.lane_use = [dict() for _ in range(lanes)]
        self.port_use = {}
        self.write_use = {}
        self.recip_use = {}
        self.ready = {}
        self.read_rows = {}
        self.recip_row = [None] * ANTENNAS
        self.rcomp_row = None
        self.ecap_row = None
        for i in range(ANTENNAS):
            for j in range(i + 1):
                self.ready[("Gn" if j > 0 else "V", i, j)] = 0
        for r in range(ANTENNAS):
            for i in range(ANTENNAS):
                self.ready[("h", r, i)] = 0
                self.ready[("HG", r, i)] = H_LOAD_ROWS[i >> 1] + 1

    def producer_of(self, value):
        for op in self.ops:
            if value in op.produces:
                return op
        return None

    def value_ready(self, value):
        if value in self.ready:
            return self.ready[value]
        return None

    def term_options(self, term):
        """Lane source and port choices (opcode, [(side, port, address)]) for one term."""
        opcode = term[0]
        operands = term[1:]
        choices = []
        orders = [(operands, opcode)]
        if len(operands) == 2 and opcode in SWAPPED_MODE:
            orders.append(((operands[1], operands[0]), SWAPPED_MODE[opcode]))
        for (values, code) in orders:
            sides = ("A", "B")[:len(values)]
            port_lists = []
            for side, value in zip(sides, values):
                group, entry = location(value)
                port_lists.append([(side, port, port_address(port, group, entry)) for port in GROUP_PORTS[group][side]])
            if len(port_lists) == 1:
                for first in port_lists[0]:
                    choices.append((code, [first]))
            else:
                for first in port_lists[0]:
                    for second in port_lists[1]:
                        if first[1] == second[1] and first[2] != second[2]:
                            continue
                        choices.append((code, [first, second]))
        return choices

    def ports_free(self, row, uses):
        for _, port, address in uses:
            held = self.port_use.get((port, row))
            if held is not None and held != address:
                return False
        return True

    def place_terms(self, op, start):
        """Port choice for every term when the op starts at this row, or None."""
        chosen = []
        pending = {}
        for index, term in enumerate(op.terms):
            row = start + index
            for code, uses in self.term_options(term):
                ok = True
                for _, port, address in uses:
                    held = self.port_use.get((port, row), pending.get((port, row)))
                    if held is not None and held != address:
                        ok = False
                if ok:
                    chosen.append((code, uses))
                    for _, port, address in uses:
                        pending[(port, row)] = address
                    break
            else:
                return None
        return chosen

    def earliest_start(self, op):
        start = 0
        for index, term in enumerate(op.terms):
            for value in term[1:]:
                ready = self.value_ready(value)
                if ready is None:
                    raise RuntimeError(f"{op.name} reads {value} before it is scheduled")
                start = max(start, ready - index)
        if op.cls == "gram" and op.shift == "gram" and not op.name.startswith("gram_diag"):
            start = max(start, self.ecap_row - 2 - (len(op.terms) - 1))
        start = max(start, op.min_last - (len(op.terms) - 1))
        start = max(start, op.min_write - TERM_TO_WRITE - (len(op.terms) - 1))
        if op.cls == "fs":
            start = max(start, ORDER_ROW)
        return start

    def try_place(self, op, start):
        length = len(op.terms)
        for lane in range(self.lanes):
            if any(row in self.lane_use[lane] for row in range(start, start + length)):
                continue
            placement = self.place_terms(op, start)
            if placement is None:
                return None
            write_row = start + length - 1 + TERM_TO_WRITE
            assignment = []
            for group, entry in op.writes:
                for port in range(WRITE_PORTS[group]):
                    if (group, port, write_row) not in self.write_use:
                        assignment.append((group, port, entry))
                        break
                else:
                    return None
            if len({(g, p) for g, p, _ in assignment}) != len(assignment):
                return None
            return lane, placement, assignment
        return None

    def commit(self, op, start, lane, placement, assignment):
        op.start = start
        op.lane = lane
        op.ports = placement
        op.write_ports = assignment
        for index in range(len(op.terms)):
            self.lane_use[lane][start + index] = op.name
        for index, (_, uses) in enumerate(placement):
            for _, port, address in uses:
                self.port_use[(port, start + index)] = address
        for group, port, entry in assignment:
            self.write_use[(group, port, op.write_row)] = op.name
        for index, term in enumerate(op.terms):
            for value in term[1:]:
                self.read_rows.setdefault(value, []).append(start + index)
        for value in op.produces:
            self.ready[value] = op.write_row + 1

    def schedule_op(self, op):
        start = self.earliest_start(op)
        while True:
            result = self.try_place(op, start)
            if result is not None:
                self.commit(op, start, *result)
                return
            start += 1
            if start > 1000:
                raise RuntimeError(f"cannot place {op.name}")

    def schedule_recip(self, j):
        value = ("V", j, j)
        row = max(self.value_ready(value), ORDER_ROW)
        while row in self.recip_use:
            row += 1
        self.recip_use[row] = j
        self.recip_row[j] = row
        self.ready[("mant", j)] = row + RECIP_TO_WRITE + 1

    def critical_lengths(self):
        """Longest path in rows from the start of each op to the end of the solve, used as priority."""
        consumers = {}
        for op in self.ops:
            for index, term in enumerate(op.terms):
                for value in term[1:]:
                    consumers.setdefault(value, []).append((op, index))
        memo = {}

        def tail(value):
            best = 0
            for consumer, index in consumers.get(value, []):
                best = max(best, length(consumer) - index)
            if value[0] == "V" and value[1] == value[2]:
                best = max(best, RECIP_TO_WRITE + 1 + tail(("mant", value[1])))
            if value[0] == "mant":
                best = max(best, 1 + tail(("R", 0)), 1 + tail(("R", 3)))
            return best

        def length(op):
            if op.name not in memo:
                own = len(op.terms) - 1 + TERM_TO_WRITE + 1
                memo[op.name] = own + max([tail(value) for value in op.produces] + [0])
            return memo[op.name]

        return {op.name: length(op) + op.bias for op in self.ops}

    def run(self):
        priority = self.critical_lengths()
        gram = [op for op in self.ops if op.cls == "gram"]
        pending = [op for op in self.ops if op.cls != "gram"]
        if self.gram_first:
            self.schedule_gram(gram)
        scheduled_recips = set()
        while pending:
            progress = False
            for j in range(ANTENNAS):
                if j not in scheduled_recips and ("V", j, j) in self.ready:
                    self.schedule_recip(j)
                    scheduled_recips.add(j)
                    progress = True
            if len(scheduled_recips) == ANTENNAS and self.rcomp_row is None:
                self.rcomp_row = max(self.ready[("mant", j)] for j in range(ANTENNAS)) + SCALE_LEAD
                for i in range(ANTENNAS):
                    self.ready[("R", i)] = self.rcomp_row + 1
                progress = True
            candidates = [op for op in pending if all(self.value_ready(v) is not None for v in op.reads())]
            candidates = [op for op in candidates if self.war_clear(op, pending)]
            if candidates:
                candidates.sort(key=lambda op: (-priority[op.name], op.name))
                op = candidates[0]
                self.prepare(op)
                self.schedule_op(op)
                pending.remove(op)
                progress = True
            if not progress:
                raise RuntimeError("schedule is stuck: " + ", ".join(op.name for op in pending))
        if not self.gram_first:
            self.schedule_gram(gram)

    def schedule_gram(self, gram):
        for op in [op for op in gram if op.name.startswith("gram_diag")]:
            self.schedule_op(op)
        self.ecap_row = max(self.ready[("Graw", i)] for i in range(ANTENNAS))
        for op in [op for op in gram if not op.name.startswith("gram_diag")]:
            self.schedule_op(op)

    def war_clear(self, op, pending):
        """An op that overwrites y waits until every reader of that y is scheduled."""
        if op.name[0] != "z":
            return True
        r, i = int(op.name[1]), int(op.name[2])
        for other in pending:
            if other is not op and ("y", r, i) in other.reads():
                return False
        return True

    def prepare(self, op):
        if op.name[0] == "z":
            r, i = int(op.name[1]), int(op.name[2])
            rows = self.read_rows.get(("y", r, i), [])
            if rows:
                op.min_write = max(rows)

    # Table rows

    def rows(self):
        rows = {}

        def row(index):
            return rows.setdefault(index, {"lanes": {}, "ports": {}, "writes": {}, "misc": {}, "gates": set()})

        for index in H_READ_ROWS:
            row(index)["misc"]["bank_read"] = (index - H_READ_ROWS[0])
        for word, index in enumerate(H_LOAD_ROWS):
            row(index)["misc"]["h_load"] = word
        for op in self.ops:
            for index, (code, uses) in enumerate(op.ports):
                entry = row(op.start + index)
                sources = {"A": 0, "B": 0}
                for side, port, address in uses:
                    entry["ports"][port] = address
                    sources[side] = (A_SOURCES if side == "A" else B_SOURCES).index(port)
                entry["lanes"][op.lane] = (op.cls, OPCODES[code], sources["A"], sources["B"], SHIFTS[op.shift])
            for index in range(op.start, op.last + LANE_CAPTURES):
                row(index)["gates"].add(f"{op.cls}:lane{op.lane}")
            for group, port, entry_index in op.write_ports:
                raw = op.name.startswith("gram_diag")
                row(op.write_row)["writes"][(group, port)] = (op.cls, op.lane, entry_index, raw)
        for j, issue in enumerate(self.recip_row):
            row(issue)["misc"]["recip"] = j
            for index in range(issue, issue + RECIP_TO_WRITE + 1):
                row(index)["gates"].add("fs:recip")
        row(self.rcomp_row)["misc"]["rcomp"] = 1
        row(self.rcomp_row)["gates"].add("fs:recip")
        row(self.ecap_row)["misc"]["ecap"] = 1
        return rows

    def activity_end(self, cls):
        """Last row with any capture of this class."""
        last = 0
        for op in self.ops:
            if op.cls == cls:
                last = max(last, op.write_row)
        if cls == "gram":
            last = max(last, self.ecap_row, H_LOAD_ROWS[-1])
        else:
            last = max(last, self.rcomp_row, max(self.recip_row) + RECIP_TO_WRITE)
        return last

    def check(self):
        """Recheck every rule on the finished schedule; returns a list of faults."""
        faults = []
        for op in self.ops:
            for index, term in enumerate(op.terms):
                for value in term[1:]:
                    if self.ready[value] > op.start + index:
                        faults.append(f"{op.name} reads {value} in row {op.start + index} before it is ready")
            if op.shift == "gram" and not op.name.startswith("gram_diag") and op.last + 3 < self.ecap_row + 1:
                faults.append(f"{op.name} rounds before the Gram exponent is captured")
        for r in range(ANTENNAS):
            for i in range(ANTENNAS):
                z_write = self.by_name[f"z{r}{i}"].write_row
                for row in self.read_rows.get(("y", r, i), []):
                    if row > z_write:
                        faults.append(f"z{r}{i} overwrites y{r}{i} before its read in row {row}")
        # The scale step reads the stored mantissas and shifts over SCALE_LEAD + 1 cycles
        last_write = max(self.recip_row[j] + RECIP_TO_WRITE for j in range(ANTENNAS))
        if self.rcomp_row - last_write < SCALE_LEAD + 1:
            faults.append(f"scale step in row {self.rcomp_row} is fewer than {SCALE_LEAD + 1} rows after "
                          f"the last reciprocal result in row {last_write}")
        for i in range(ANTENNAS):
            if self.by_name[f"gram_diag{i}"].write_row > self.ecap_row - 1:
                faults.append("Gram exponent captured before the diagonal is complete")
        lanes, ports, writes = {}, {}, {}
        for op in self.ops:
            for index, (_, uses) in enumerate(op.ports):
                row = op.start + index
                if (op.lane, row) in lanes:
                    faults.append(f"{op.name} and {lanes[op.lane, row]} share lane {op.lane} in row {row}")
                lanes[op.lane, row] = op.name
                for _, port, address in uses:
                    if ports.setdefault((port, row), address) != address:
                        faults.append(f"{op.name} reads port {port} at two addresses in row {row}")
            for group, port, _ in op.write_ports:
                key = (group, port, op.write_row)
                if key in writes:
                    faults.append(f"{op.name} and {writes[key]} write {group} port {port} in row {op.write_row}")
                writes[key] = op.name
        # Rows fetched before the order is registered hold no factor or solve work
        for index, entry in sorted(self.rows().items()):
            if index >= ORDER_ROW:
                continue
            for port in sorted(entry["ports"]):
                if port in ORDERED_PORTS:
                    faults.append(f"port {port} is read in row {index}, before the order row {ORDER_ROW}")
            for group, port in sorted(entry["writes"]):
                if group in ORDERED_WRITES:
                    faults.append(f"{group} port {port} is written in row {index}, before the order row {ORDER_ROW}")
            for lane, (cls, *_) in sorted(entry["lanes"].items()):
                if cls == "fs":
                    faults.append(f"lane {lane} runs a factor or solve term in row {index}, before the order row {ORDER_ROW}")
            if "recip" in entry["misc"]:
                faults.append(f"reciprocal issued in row {index}, before the order row {ORDER_ROW}")
        first_buffer_write = min(op.write_row for op in self.ops if any(w[0] == "BUF" for w in op.writes))
        if first_buffer_write < NORMALIZER_READ_ROWS:
            faults.append(f"buffer written in row {first_buffer_write} while the normalizer still reads it")
        return faults


def occupancy(scheduler, length):
    busy = sum(len(use) for use in scheduler.lane_use)
    return busy, busy / (scheduler.lanes * length)


def emit_schedule(lines, lanes, scheduler, length):
    rows = scheduler.rows()
    lines.append(f"      {lanes}: begin")
    lines.append("        case (index)")
    for index in sorted(rows):
        entry = rows[index]
        body = []
        misc = entry["misc"]
        if "bank_read" in misc:
            body.append("row.bank_read = 1'b1;")
            body.append(f"row.bank_word = 1'b{misc['bank_read']};")
        if "h_load" in misc:
            body.append("row.h_load = 1'b1;")
            body.append(f"row.h_word = 1'b{misc['h_load']};")
        names = {"GA": "address_ga", "GB": "address_gb", "F0": "address_f0", "F1": "address_f1",
                 "S0": "address_s0", "S1": "address_s1", "S2": "address_s2", "RP": "address_rp"}
        widths = {"GA": 5, "GB": 4, "F0": 4, "F1": 4, "S0": 4, "S1": 4, "S2": 4, "RP": 3}
        for port in sorted(entry["ports"]):
            body.append(f"row.{names[port]} = {widths[port]}'d{entry['ports'][port]};")
        if "recip" in misc:
            body.append("row.recip_issue = 1'b1;")
            body.append(f"row.recip_index = 2'd{misc['recip']};")
        if "rcomp" in misc:
            body.append("row.recip_scale = 1'b1;")
        if "ecap" in misc:
            body.append("row.gram_exponent = 1'b1;")
        for lane in sorted(entry["lanes"]):
            cls, code, source_a, source_b, shift = entry["lanes"][lane]
            body.append(f"row.lane[{lane}].gram = 1'b{int(cls == 'gram')};")
            body.append(f"row.lane[{lane}].opcode = 4'd{code};")
            body.append(f"row.lane[{lane}].source_a = 2'd{source_a};")
            body.append(f"row.lane[{lane}].source_b = 2'd{source_b};")
            body.append(f"row.lane[{lane}].shift = 3'd{shift};")
        fields = {("G", 0): "write_g", ("F", 0): "write_f[0]", ("F", 1): "write_f[1]", ("S", 0): "write_s[0]",
                  ("S", 1): "write_s[1]", ("BUF", 0): "write_buffer"}
        for key in sorted(entry["writes"]):
            cls, lane, entry_index, raw = entry["writes"][key]
            field = fields[key]
            body.append(f"row.{field}.valid = 1'b1;")
            body.append(f"row.{field}.gram = 1'b{int(cls == 'gram')};")
            body.append(f"row.{field}.lane = 2'd{lane};")
            body.append(f"row.{field}.entry = 4'd{entry_index};")
            if raw:
                body.append(f"row.{field}.raw = 1'b1;")
        lines.append(f"          8'd{index}: begin")
        for statement in body:
            lines.append(f"            {statement}")
        lines.append("          end")
    lines.append("          default: row = '0;")
    lines.append("        endcase")
    lines.append("      end")


def emit_gates(lines, lanes, scheduler, klass):
    rows = scheduler.rows()
    names = {"recip": "recip"}
    lines.append(f"      {lanes}: begin")
    lines.append("        case (index)")
    for index in sorted(rows):
        gates = rows[index]["gates"]
        body = []
        for gate in sorted(gates):
            cls, unit = gate.split(":")
            if cls != klass:
                continue
            if unit.startswith("lane"):
                body.append(f"gate.lane[{unit[4:]}] = 1'b1;")
            elif unit in names:
                body.append(f"gate.{names[unit]} = 1'b1;")
        if body:
            lines.append(f"          8'd{index}: begin")
            for statement in body:
                lines.append(f"            {statement}")
            lines.append("          end")
    lines.append("          default: gate = '0;")
    lines.append("        endcase")
    lines.append("      end")


def best_schedule(lanes):
    """Gram first keeps the first slot of a pass short; fall back to solve first if that misses the slot."""
    slot = 288 // lanes - 1
    results = []
    for gram_first in (True, False):
        scheduler = Scheduler(lanes, gram_first)
        scheduler.run()
        gram_end = scheduler.activity_end("gram") + 2
        solve_end = scheduler.activity_end("fs") + 2
        length = max(gram_end, solve_end)
        results.append((length > slot, gram_end + solve_end, gram_first, scheduler, gram_end, solve_end, length))
    results.sort(key=lambda item: (item[0], item[1]))
    return slot, results[0][3:], results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", type=Path, help="SystemVerilog package to write")
    parser.add_argument("--check", type=Path, help="fail unless this package is what the generator writes")
    parser.add_argument("--lanes", type=int, nargs="*", default=[2, 3, 4])
    arguments = parser.parse_args()

    fitted = {}
    failed = False
    print(f"{'lanes':>5} {'slot':>5} {'order':>11} {'gram':>5} {'solve':>6} {'lane cycles':>12} {'occupancy':>10} {'pass bound':>11}  result")
    for lanes in arguments.lanes:
        slot, (scheduler, gram_end, solve_end, length), _ = best_schedule(lanes)
        faults = scheduler.check()
        busy, share = occupancy(scheduler, slot)
        # Pass: first slot, 127 full slots, last slot, normalize (20), the write (24) and pass_done (2)
        bound = gram_end + (BINS - 1) * slot + solve_end + 20 + 24 + 2
        fits = length <= slot and not faults
        order = "gram first" if scheduler.gram_first else "solve first"
        verdict = "fits" if fits else "does not fit"
        print(f"{lanes:5d} {slot:5d} {order:>11} {gram_end:5d} {solve_end:6d} {busy:12d} {share:10.0%} {bound:11d}  {verdict}")
        for fault in faults:
            print(f"      fault: {fault}")
        for lane in range(lanes):
            owned = sorted(scheduler.lane_use[lane])
            print(f"      lane {lane}: {len(owned)} cycles busy of {slot}")
        if fits:
            fitted[lanes] = (scheduler, slot, gram_end, solve_end)
        elif lanes != 4:
            failed = True

    if arguments.output:
        arguments.output.write_text(package_text(fitted))
        print(f"wrote {arguments.output} for LANES {', '.join(str(l) for l in sorted(fitted))}")
    if arguments.check:
        if not arguments.check.exists() or arguments.check.read_text() != package_text(fitted):
            print(f"{arguments.check} differs from the generator's output: run with --output {arguments.check}")
            return 1
        print(f"{arguments.check} matches the generator")
    return 1 if failed else 0


def package_text(fitted):
    lines = []
    lines.append("// Inversion array schedule")
    lines.append("// Generated by scripts/gen_schedule.py; edit the generator, not this file.")
    lines.append("")
    lines.append("package chest_schedule_pkg;")
    lines.append("")
    lines.append("  import chest_arith_pkg::*;")
    lines.append("")
    lanes_supported = sorted(fitted)
    condition = " || ".join(f"lanes == {lanes}" for lanes in lanes_supported)
    lines.append("  function automatic bit lanes_supported(input int lanes);")
    lines.append(f"    return {condition};")
    lines.append("  endfunction")
    lines.append("")
    for function, position in (("slot_cycles", 1), ("gram_cycles", 2), ("solve_cycles", 3)):
        lines.append(f"  function automatic int {function}(input int lanes);")
        lines.append("    case (lanes)")
        for lanes in lanes_supported:
            lines.append(f"      {lanes}: return {fitted[lanes][position]};")
        lines.append("      default: return 0;")
        lines.append("    endcase")
        lines.append("  endfunction")
        lines.append("")

    lines.append("  function automatic schedule_row_t schedule_row(input int lanes, input logic [7:0] index);")
    lines.append("    schedule_row_t row;")
    lines.append("    row = '0;")
    lines.append("    case (lanes)")
    for lanes in lanes_supported:
        scheduler, slot, _, _ = fitted[lanes]
        emit_schedule(lines, lanes, scheduler, slot)
    lines.append("      default: row = '0;")
    lines.append("    endcase")
    lines.append("    return row;")
    lines.append("  endfunction")
    lines.append("")
    for klass in ("gram", "fs"):
        name = "gram_gates" if klass == "gram" else "solve_gates"
        lines.append(f"  function automatic gate_row_t {name}(input int lanes, input logic [7:0] index);")
        lines.append("    gate_row_t gate;")
        lines.append("    gate = '0;")
        lines.append("    case (lanes)")
        for lanes in lanes_supported:
            scheduler, slot, _, _ = fitted[lanes]
            emit_gates(lines, lanes, scheduler, klass)
        lines.append("      default: gate = '0;")
        lines.append("    endcase")
        lines.append("    return gate;")
        lines.append("  endfunction")
        lines.append("")
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    sys.exit(main())
