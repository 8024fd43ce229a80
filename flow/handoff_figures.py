#!/usr/bin/env python3
# Figures of the hand-off views

import argparse
import hashlib
import json
import os
import re
import sys

# Largest gap between a model arc and the block's own timing
ARC_TOLERANCE_NS = 0.010


class FigureError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise FigureError(f"cannot read {path}: {error}")


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise FigureError(f"cannot read {path}: {error}")
    return digest.hexdigest()


def corner_log(handoff_dir, corner):
    # Take the mean arrivals and slack that the corner's session printed
    text = read_text(os.path.join(handoff_dir, f"corner_{corner}.log"))
    arrivals = dict(re.findall(rf"^handoff: {corner} corner, (\w+) mean arrival ([-\d.]+) ns", text, re.M))
    slack = re.search(rf"^handoff: {corner} corner, setup ([-\d.]+) ns, hold ([-\d.]+) ns", text, re.M)
    extraction = re.search(r"^handoff: wrote \S+\.spef \((\w+)\)", text, re.M)
    if len(arrivals) != 2 or not slack or not extraction:
        raise FigureError(f"corner_{corner}.log lacks the arrival, slack or extraction lines")
    return arrivals, slack.groups(), extraction.group(1)


def clock_tree_paths(liberty_path, clock):
    # Read the model's shortest and longest tree path at the smallest clock slew
    text = read_text(liberty_path)
    pin = re.search(rf'pin\("?{clock}"?\)\s*\{{(.*?)\n    \}}', text, re.S)
    if not pin:
        raise FigureError(f"{liberty_path} has no pin {clock}")
    paths = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        match = re.search(rf"timing_type : {kind};\s*cell_rise\(\w+\) \{{\s*values\(\"([-\d.]+)", pin.group(1))
        if not match:
            raise FigureError(f"{liberty_path}: pin {clock} has no {kind}")
        paths[kind] = float(match.group(1))
    return paths["min_clock_tree_path"], paths["max_clock_tree_path"]


def spef_nets(path):
    count = 0
    try:
        with open(path, "rb") as handle:
            for line in handle:
                if line.startswith(b"*D_NET"):
                    count += 1
    except OSError as error:
        raise FigureError(f"cannot read {path}: {error}")
    return count


def read_table(path, separator="\t"):
    rows = []
    header = None
    for line in read_text(path).splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split(separator)
        if header is None:
            header = fields
        else:
            rows.append(dict(zip(header, fields)))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff-dir", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    arguments = parser.parse_args()
    handoff_dir = arguments.handoff_dir
    figures = []

    def figure(name, value, unit, source):
        figures.append((name, value, unit, source))

    try:
        figure("run", arguments.run, "", arguments.build)
        figure("database_sha256", sha256(os.path.join(arguments.build, "6_final.odb"))[:16], "", "6_final.odb")

        # Outline and pins
        lef = read_text(os.path.join(handoff_dir, "chest.lef"))
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.M)
        figure("width", size.group(1), "um", "chest.lef")
        figure("height", size.group(2), "um", "chest.lef")
        sides = {}
        spans = {}
        for row in read_table(os.path.join(handoff_dir, "chest_pins.tsv")):
            key = (row["side"], row["layer"]) if row["use"] == "SIGNAL" else (row["pin"], row["layer"])
            sides.setdefault(key, set()).add(row["pin"] if row["use"] == "SIGNAL" else (row["x_um"], row["y_um"]))
            if row["use"] == "SIGNAL":
                along = float(row["y_um"] if row["side"] in ("west", "east") else row["x_um"])
                spans.setdefault(row["side"], []).append(along)
        for (side, layer), members in sorted(sides.items()):
            kind = "pins" if side in ("west", "east", "north", "south") else "shapes"
            figure(f"{side}_{kind}_{layer}", len(members), "", "chest_pins.tsv")
        for side, places in sorted(spans.items()):
            figure(f"{side}_span", f"{min(places):.1f} to {max(places):.1f}", "um", "chest_pins.tsv")

        # Clocks and slack of each corner
        for corner in arguments.corners:
            arrivals, (setup, hold), extraction = corner_log(handoff_dir, corner)
            liberty = os.path.join(handoff_dir, f"chest_{corner}.lib")
            for clock in ("core_clk", "ring_clk"):
                shortest, longest = clock_tree_paths(liberty, clock)
                figure(f"{corner}_{clock}_mean_arrival", arrivals[clock], "ns", f"corner_{corner}.log")
                figure(f"{corner}_{clock}_shortest_tree_path", f"{shortest:.3f}", "ns", f"chest_{corner}.lib")
                figure(f"{corner}_{clock}_longest_tree_path", f"{longest:.3f}", "ns", f"chest_{corner}.lib")
            figure(f"{corner}_setup_slack", setup, "ns", f"corner_{corner}.log")
            figure(f"{corner}_hold_slack", hold, "ns", f"corner_{corner}.log")
            figure(f"{corner}_extraction", extraction, "", f"corner_{corner}.log")
            figure(f"{corner}_spef_nets", spef_nets(os.path.join(handoff_dir, f"chest_{corner}.spef")), "", f"chest_{corner}.spef")

        # Scan chains
        chains = read_table(os.path.join(handoff_dir, "chest_scan_chains.txt"), None)
        if not chains:
            raise FigureError("chest_scan_chains.txt lists no chain")
        for clock in sorted({chain["clock"] for chain in chains}):
            lengths = sorted(int(chain["flops"]) for chain in chains if chain["clock"] == clock)
            figure(f"scan_chains_{clock}", len(lengths), "", "chest_scan_chains.txt")
            figure(f"scan_length_{clock}", f"{lengths[0]} to {lengths[-1]}" if lengths[0] != lengths[-1] else lengths[0],
                   "flops", "chest_scan_chains.txt")

        # Power windows
        power = {}
        for line in read_text(os.path.join(handoff_dir, "chest_power.txt")).splitlines():
            fields = line.split("\t")
            if fields[0] in ("idle", "training", "full"):
                power[fields[0]] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "run" and fields[1] != arguments.run:
                raise FigureError(f"chest_power.txt was measured by run {fields[1]}, not {arguments.run}")
        if set(power) != {"idle", "training", "full"}:
            raise FigureError("chest_power.txt lacks a window")
        for window, (cells, total) in power.items():
            figure(f"power_{window}_standard_cells", f"{cells:.3f}", "mW", "chest_power.txt")
            figure(f"power_{window}_total", f"{total:.3f}", "mW", "chest_power.txt")
        figure("power_idle_share", f"{100 * power['idle'][0] / power['full'][0]:.1f}", "%", "chest_power.txt")
        figure("power_training_share", f"{100 * power['training'][0] / power['full'][0]:.1f}", "%", "chest_power.txt")

        # Static IR drop of sign-off, only when it judged this layout
        report = json.loads(read_text(arguments.signoff_report))
        layout_hash = sha256(os.path.join(arguments.build, "6_final.def"))
        judged = [name for name, digest in report.get("inputs", {}).items() if name.endswith("6_final.def") and digest == layout_hash]
        if not judged:
            raise FigureError(f"{arguments.signoff_report} did not judge {arguments.build}/6_final.def")
        source = os.path.relpath(arguments.signoff_report, arguments.build)
        figure("signoff_verdict", report.get("verdict"), "", source)
        items = {item["name"]: item["text"] for item in report.get("checks", {}).get("ir", {}).get("items", [])}
        for rail in ("VDD", "VSS"):
            text = items.get(f"drop/{rail}")
            match = re.match(r"([\d.]+) % \(at most ([\d.]+)\)", text or "")
            if not match:
                raise FigureError(f"{arguments.signoff_report} has no IR drop of {rail}")
            drop, limit = float(match.group(1)), float(match.group(2))
            figure(f"ir_drop_{rail}", f"{drop:.3f}", "%", source)
            figure(f"ir_budget_share_{rail}", f"{100 * drop / limit:.1f}", "% of the budget", source)
        figure("ir_budget", limit, "%", source)
        figure("signoff_power", f"{report['figures']['power_mw']:.2f}", "mW", source)
    except (FigureError, KeyError, ValueError, AttributeError) as error:
        print(f"FAIL figures: {error}")
        return 1

    # Compare the model arcs with the block's own timing
    arcs = []
    far = []
    try:
        for corner in arguments.corners:
            block = {(row["port"], row["arc"]): float(row["ns"]) for row in read_table(os.path.join(handoff_dir, "readback", f"block_{corner}.tsv"))}
            model = {(row["port"], row["arc"]): float(row["ns"]) for row in read_table(os.path.join(handoff_dir, "readback", f"model_{corner}.tsv"))}
            if not block or set(block) != set(model):
                raise FigureError(f"block and model arcs of {corner} differ in their ports")
            for key in block:
                gap = model[key] - block[key]
                near = abs(gap) <= ARC_TOLERANCE_NS
                arcs.append((corner, key[0], key[1], model[key], block[key], gap, near))
                if not near:
                    far.append(f"{corner} {key[0]} {key[1]} model {model[key]:.3f} block {block[key]:.3f}")
    except (FigureError, KeyError, ValueError) as error:
        print(f"FAIL figures: {error}")
        return 1

    with open(os.path.join(handoff_dir, "chest_arcs.tsv"), "w") as out:
        out.write("# Generated by flow/handoff_figures.py from the read-back sessions\n")
        out.write("corner\tport\tarc\tmodel_ns\tblock_ns\tgap_ns\tnear\n")
        for corner, port, arc, model_value, block_value, gap, near in arcs:
            out.write(f"{corner}\t{port}\t{arc}\t{model_value:.3f}\t{block_value:.3f}\t{gap:+.3f}\t{'yes' if near else 'no'}\n")
    worst = max(arcs, key=lambda arc: abs(arc[5]))
    figure("arcs_compared", len(arcs), "", "chest_arcs.tsv")
    figure("arcs_largest_gap", f"{worst[5]:+.3f}", "ns", f"chest_arcs.tsv ({worst[0]} {worst[1]} {worst[2]})")
    for corner in arguments.corners:
        inputs = [arc for arc in arcs if arc[0] == corner and arc[2] in ("setup", "hold")]
        outputs = [arc for arc in arcs if arc[0] == corner and arc[2].startswith("clock_to_output")]
        figure(f"{corner}_input_arcs_largest_gap", f"{max(abs(arc[5]) for arc in inputs):.3f}", "ns", "chest_arcs.tsv")
        figure(f"{corner}_output_arcs_largest_gap", f"{max(abs(arc[5]) for arc in outputs):.3f}", "ns", "chest_arcs.tsv")

    with open(os.path.join(handoff_dir, "chest_figures.tsv"), "w") as out:
        out.write("# Generated by flow/handoff_figures.py from the hand-off views\n")
        out.write("figure\tvalue\tunit\tsource\n")
        for name, value, unit, source in figures:
            out.write(f"{name}\t{value}\t{unit}\t{source}\n")
    for name, value, unit, source in figures:
        print(f"figures: {name} {value} {unit}".rstrip())
    if far:
        for line in far[:10]:
            print(f"figures: arc far from the block, {line}")
        print(f"FAIL figures: {len(far)} of {len(arcs)} model arcs lie farther than {ARC_TOLERANCE_NS} ns from the block")
        return 1
    print(f"PASS figures: {len(figures)} figures, {len(arcs)} model arcs near the block's own timing, largest gap {worst[5]:+.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
