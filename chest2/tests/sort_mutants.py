#!/usr/bin/env python3
"""Hand-written mutants of the antenna sort of chest2"""

import argparse
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
REPOSITORY = ROOT.parent
RTL = ROOT / "rtl"
BENCH = ROOT / "tb" / "chest_tb.sv"
GATE_MODEL = ROOT / "tb" / "models" / "sg13g2_slgcp_1.v"
SRAM_MODELS = ("RM_IHPSG13_1P_256x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
PERIOD = "+period_ns=7.14"
RUN_SECONDS = 60

# Runs that read bins in every order, the second with a core reset in mid-pass
ORDER_RUNS = ("weak_pairs", "antenna_order")

# Each mutant: name, file in rtl/, pairs of the text as written and the text of the mutant, runs that must
# catch it. Each text must occur exactly once, so that a change of the RTL shows here as a mutant that no
# longer applies.
MUTANTS = [
    ("strict_compare", "chest_sequencer.sv",
     [("if (keys[first] >= keys[second]) begin", "if (keys[first] > keys[second]) begin")],
     ORDER_RUNS),
    ("ascending_sort", "chest_sequencer.sv",
     [("if (keys[first] >= keys[second]) begin", "if (keys[first] <= keys[second]) begin")],
     ORDER_RUNS),
    ("weak_tie_reversed", "chest_sequencer.sv",
     [("if (keys[first] >= keys[second]) begin",
       "if (keys[first] > keys[second] || (keys[first] == keys[second] && keys[first][10])) begin")],
     ORDER_RUNS),
    ("key_bit0_ignored", "chest_sequencer.sv",
     [("if (keys[first] >= keys[second]) begin", "if (keys[first][10:1] >= keys[second][10:1]) begin")],
     ORDER_RUNS),
    ("positions_for_order", "chest_sequencer.sv",
     [("antennas[positions[antenna]] = 2'(antenna);", "antennas[antenna] = positions[antenna];")],
     ORDER_RUNS),
    ("strong_key_1023", "chest_regfile.sv",
     [("{1'b0, gram_diagonal[index][9:0]} : 11'd1024;", "{1'b0, gram_diagonal[index][9:0]} : 11'd1023;")],
     ORDER_RUNS),
    ("threshold_1023", "chest_regfile.sv",
     [("assign antenna_weak[index] = gram_diagonal[index][15:10] == 6'd0;",
       "assign antenna_weak[index] = gram_diagonal[index][15:0] < 16'd1023;")],
     ORDER_RUNS),
    ("threshold_1025", "chest_regfile.sv",
     [("assign antenna_weak[index] = gram_diagonal[index][15:10] == 6'd0;",
       "assign antenna_weak[index] = gram_diagonal[index][15:0] < 16'd1025;")],
     ORDER_RUNS),
    ("strong_sorted", "chest_regfile.sv",
     [("{1'b0, gram_diagonal[index][9:0]} : 11'd1024;",
       "{1'b0, gram_diagonal[index][9:0]} : {1'b1, gram_diagonal[index][14:5]};")],
     ORDER_RUNS),
    ("order_loaded_late", "chest_sequencer.sv",
     [("  // Hold the antenna order of the bin that this slot factors\n",
       "  logic boundary_late;\n\n  // Hold the antenna order of the bin that this slot factors\n"),
      ("""      order_held <= '0;
    end else if (boundary) begin
      order_held <= solve_on ? factor_order(antenna_key) : '0;
    end""", """      order_held <= '0;
      boundary_late <= 1'b0;
    end else begin
      boundary_late <= boundary;
      if (boundary_late) begin
        order_held <= solve_on ? factor_order(antenna_key) : '0;
      end
    end""")],
     ORDER_RUNS),
]


def sram_folder():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise SystemExit("sort_mutants: error: PDK_ROOT is not set")
    folder = Path(pdk) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    if not folder.is_dir():
        raise SystemExit(f"sort_mutants: error: no SRAM models in {folder}")
    return folder


def apply(rtl, mutant):
    """Write the mutant into the scratch copy of rtl/; None if it applies, else the reason."""
    _, file, edits, _ = mutant
    path = rtl / file
    if not path.is_file():
        return f"no {file}"
    text = path.read_text()
    for original, changed in edits:
        if text.count(original) != 1:
            return f"the text {original.strip()[:40]!r} occurs {text.count(original)} times in {file}"
        text = text.replace(original, changed)
    path.write_text(text)
    return None


def build(rtl, folder, threads):
    """Build the bench on one copy of the RTL; returns the binary or None."""
    packages = sorted(rtl.glob("*_pkg.sv"))
    sources = packages + sorted(path for path in rtl.glob("*.sv") if path not in packages)
    sram = sram_folder()
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-DFUNCTIONAL",
               "--top-module", "chest_tb", "--Mdir", str(folder / "obj"), "-o", "chest_tb", str(BENCH),
               *map(str, sources), str(GATE_MODEL), *(str(sram / model) for model in SRAM_MODELS)]
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, cwd=REPOSITORY, stdout=log, stderr=subprocess.STDOUT)
    binary = folder / "obj" / "chest_tb"
    return binary if result.returncode == 0 and binary.is_file() else None


def run(binary, folder, test):
    """Run one bench run from the repository root; returns its verdict."""
    log_path = folder / f"{test}.log"
    with open(log_path, "w") as log:
        try:
            subprocess.run([str(binary), f"+test={test}", PERIOD], cwd=REPOSITORY, stdout=log,
                           stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            return "hang"
    lines = log_path.read_text().splitlines()
    last = [line for line in lines if line.startswith("BENCH ")]
    if last and last[-1] == "BENCH PASS" and "BENCH FAIL" not in lines:
        return "pass"
    first_error = next((line for line in lines if line.startswith("ERROR")), "no BENCH PASS")
    return f"fail ({first_error[:110]})"


def check(mutant, work, threads, clean=False):
    """Build one mutant in a fresh scratch copy and run its runs; returns (caught, text)."""
    name, _, _, runs = mutant
    folder = work / name
    shutil.rmtree(folder, ignore_errors=True)
    rtl = folder / "rtl"
    shutil.copytree(RTL, rtl)
    if not clean:
        reason = apply(rtl, mutant)
        if reason:
            return False, f"does not apply: {reason}"
    started = time.time()
    binary = build(rtl, folder, threads)
    if binary is None:
        return False, f"does not build, see {folder / 'build.log'}"
    verdicts = []
    for test in runs:
        verdict = run(binary, folder, test)
        verdicts.append(f"{test} {verdict}")
        print(f"sort_mutants:   {name}: {test} {verdict}", flush=True)
        if verdict != "pass" and not clean:
            break
    caught = any(not text.endswith(" pass") for text in verdicts)
    return caught, f"{'; '.join(verdicts)} ({time.time() - started:.0f} s)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, default=Path("/tmp/chest2-sort-mutants"),
                        help="scratch folder outside the repository")
    parser.add_argument("--only", nargs="*", help="names of the mutants to run")
    parser.add_argument("--add", nargs=3, metavar=("FILE", "TEXT", "MUTANT"),
                        help="one more mutant in a file of rtl/, run on every order run")
    parser.add_argument("--runs", nargs="+", help="bench runs in place of each mutant's own")
    parser.add_argument("--threads", type=int, default=4, help="threads of each build")
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    if work == REPOSITORY or REPOSITORY in work.parents:
        raise SystemExit("sort_mutants: error: the scratch folder must lie outside the repository")
    work.mkdir(parents=True, exist_ok=True)
    mutants = [mutant for mutant in MUTANTS if arguments.only is None or mutant[0] in arguments.only]
    if arguments.add:
        file, text, changed = arguments.add
        mutants.append(("added", file, [(text, changed)], ORDER_RUNS))
    if not mutants:
        raise SystemExit("sort_mutants: error: no mutant to run")
    if arguments.runs:
        mutants = [(name, file, edits, tuple(arguments.runs)) for name, file, edits, _ in mutants]

    # Check that the runs pass on the RTL as it stands
    runs = tuple(dict.fromkeys(test for mutant in mutants for test in mutant[3]))
    print(f"sort_mutants: RTL as it stands, runs {' '.join(runs)}", flush=True)
    failed, text = check(("unchanged", None, [], runs), work, arguments.threads, clean=True)
    if failed:
        raise SystemExit(f"sort_mutants: error: the RTL as it stands fails: {text}")

    # Build and run each mutant
    survivors = []
    for mutant in mutants:
        print(f"sort_mutants: {mutant[0]}", flush=True)
        caught, text = check(mutant, work, arguments.threads)
        print(f"sort_mutants: {mutant[0]} {'caught' if caught else 'SURVIVED'}: {text}", flush=True)
        if not caught:
            survivors.append(mutant[0])
    print(f"sort_mutants: {len(mutants) - len(survivors)} of {len(mutants)} mutants caught")
    if survivors:
        print(f"sort_mutants: FAIL, surviving: {', '.join(survivors)}")
        sys.exit(1)
    print("sort_mutants: PASS")


if __name__ == "__main__":
    main()
