#!/usr/bin/env python3
"""Cell models from Liberty functions"""

import argparse
import re
import sys


class LibertyError(Exception):
    pass


def groups(text, kind):
    """Yield (name, body) of every group of one kind, matching braces."""
    pattern = re.compile(r"\b" + kind + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    for match in pattern.finditer(text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1).strip(), text[match.end():index - 1]


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def top_level(body):
    """Body text with every nested group taken out."""
    result = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            result.append(character)
    return "".join(result)


def expression(function, names):
    """Verilog expression of a Liberty function."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        raise LibertyError(f"cannot read the function '{function}'")
    words = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.fullmatch(r"[A-Za-z_0-9]+", token)
        operand_end = previous is not None and (previous == ")" or previous == "'" or re.fullmatch(r"[A-Za-z_0-9]+", previous))
        if operand_start and operand_end:
            words.append("&")
        if token == "'":
            words.append("__NOT__")
        elif token in ("*", "&"):
            words.append("&")
        elif token in ("+", "|"):
            words.append("|")
        elif token == "!":
            words.append("~")
        elif token in ("0", "1"):
            words.append(f"1'b{token}")
        elif token in "^()":
            words.append(token)
        else:
            if token not in names:
                raise LibertyError(f"function '{function}' names {token}, which is no pin or state")
            words.append(token)
        previous = token
    # Turn a postfix complement into a prefix one
    while "__NOT__" in words:
        index = words.index("__NOT__")
        start = index - 1
        if words[start] == ")":
            depth = 0
            while True:
                depth += words[start] == ")"
                depth -= words[start] == "("
                if depth == 0:
                    break
                start -= 1
        words[start:index + 1] = ["~("] + words[start:index] + [")"]
    return " ".join(words)


def cell_model(name, body):
    # Leave out the scan view, which repeats the pins and state
    for _, test_body in list(groups(body, "test_cell")):
        body = body.replace(test_body, "")
    pins = {}
    for pin_name, pin_body in groups(body, "pin"):
        pins[pin_name] = (attribute(pin_body, "direction"), attribute(pin_body, "function"),
                          attribute(pin_body, "state_function"))
    ports = [pin for pin, (direction, _, _) in pins.items() if direction in ("input", "output")]

    # Keep fill, decap and antenna cells as empty shells
    if not any(pins[pin][0] == "output" for pin in ports):
        inputs = ", ".join(f"input {pin}" for pin in ports)
        return f"module {name} ({inputs});\nendmodule\n"

    declarations = [f"  {pins[pin][0]} {pin}" for pin in ports]
    lines = [f"module {name} (", ",\n".join(declarations), ");", ""]

    own = top_level(body)
    gating = attribute(own, "clock_gating_integrated_cell")
    flops = list(groups(body, "ff"))
    latches = list(groups(body, "latch"))
    names = set(pins)

    if gating:
        # Hold the enable in a latch that is open while the clock is low
        if not gating.startswith("latch_posedge"):
            raise LibertyError(f"{name}: clock gate kind {gating} is not modelled")
        clock = next(pin for pin in ports if pin == "CLK")
        enables = [pin for pin in ports if pins[pin][0] == "input" and pin != clock]
        output = next(pin for pin in ports if pins[pin][0] == "output")
        lines += ["  reg enable_latch;", "",
                  f"  always @({clock} or {' or '.join(enables)})",
                  f"    if (!{clock}) enable_latch = {' | '.join(enables)};", "",
                  f"  assign {output} = {clock} & enable_latch;"]
    elif flops or latches:
        state_name, state_body = (flops or latches)[0]
        state, state_inverse = [word.strip() for word in state_name.split(",")]
        names |= {state, state_inverse}
        clear = attribute(state_body, "clear")
        preset = attribute(state_body, "preset")
        lines += [f"  reg {state};", f"  wire {state_inverse} = ~{state};"]
        lines += [f"  wire clear_active = {expression(clear, names) if clear else chr(48)};",
                  f"  wire preset_active = {expression(preset, names) if preset else chr(48)};", ""]
        if flops:
            clock = expression(attribute(state_body, "clocked_on"), names)
            next_state = expression(attribute(state_body, "next_state"), names)
            lines += [f"  wire clock_event = {clock};", f"  wire next_state = {next_state};", "",
                      "  always @(posedge clock_event or posedge clear_active or posedge preset_active)",
                      f"    if (clear_active) {state} <= 1'b0;",
                      f"    else if (preset_active) {state} <= 1'b1;",
                      f"    else {state} <= next_state;"]
        else:
            enable = expression(attribute(state_body, "enable"), names)
            data = expression(attribute(state_body, "data_in"), names)
            lines += [f"  wire enable_active = {enable};", f"  wire data_in = {data};", "",
                      "  always @*",
                      f"    if (clear_active) {state} = 1'b0;",
                      f"    else if (preset_active) {state} = 1'b1;",
                      f"    else if (enable_active) {state} = data_in;"]
        lines.append("")
        for pin in ports:
            direction, function, _ = pins[pin]
            if direction == "output":
                if function is None:
                    raise LibertyError(f"{name}: output {pin} has no function")
                lines.append(f"  assign {pin} = {expression(function, names)};")
    else:
        for pin in ports:
            direction, function, _ = pins[pin]
            if direction == "output":
                if function is None:
                    raise LibertyError(f"{name}: output {pin} has no function")
                lines.append(f"  assign {pin} = {expression(function, names)};")
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Cell models from Liberty functions")
    parser.add_argument("liberty")
    parser.add_argument("netlist", help="netlist whose cells are modelled")
    parser.add_argument("output")
    arguments = parser.parse_args()

    try:
        text = open(arguments.liberty).read()
        netlist = open(arguments.netlist).read()
    except OSError as error:
        print(f"cell models: {error}")
        return 1
    used = set(re.findall(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", netlist, re.M))
    cells = {name: body for name, body in groups(text, "cell") if name in used}
    missing = sorted(used - set(cells))
    if missing:
        print(f"cell models: {len(missing)} cells are not in {arguments.liberty}, such as {missing[0]}")
        return 1

    models = ["// Generated by checks/cell_models.py from " + arguments.liberty, "// Do not edit", ""]
    try:
        for name in sorted(cells):
            models.append(cell_model(name, cells[name]))
    except LibertyError as error:
        print(f"cell models: {error}")
        return 1
    with open(arguments.output, "w") as output:
        output.write("\n".join(models))
    print(f"cell models: {len(cells)} cells from {arguments.liberty} into {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
