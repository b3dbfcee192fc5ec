#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_gate_still.py
# Builds and runs the region clock gate check
# ----------------------------------------------------------------------------
#
# The testbench of design.json runs on the RTL with the checks of
# gate_still_checks.sv bound into acq_engine. Each run must end with
# BENCH PASS, print one GATE_STILL count line for each of the four
# region clocks, and show no rising edge of a region clock while its
# gate was shut. With --fault, a patch is applied to a copy of the RTL
# and the check must then fail on a region clock edge while shut.

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "xcheck"))
from cell_models import write_models

ROOT = Path(__file__).resolve().parents[2]
CHECKS = ROOT / "scripts" / "gate_still" / "gate_still_checks.sv"
RUNS = ["+test=workload", "+test=lost"]
TIMEOUT_S = 300


def build(rtl, bench, work):
    try:
        models = write_models(work / "cell_flavours.v", rtl)
    except SystemExit as error:
        sys.exit(f"GATE_STILL FAIL: {error}")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-O3", "-j", "4", "--Mdir", str(work / "obj"), "--top-module", bench["top"],
               "-o", "gate_still", *map(str, rtl), *bench["files"], str(CHECKS), *models]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "build.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"GATE_STILL FAIL: verilator could not build the bench, see {work / 'build.log'}")
    return work / "obj" / "gate_still"


def simulate(image, plusargs, period_ns, work):
    name = plusargs.lstrip("+").replace(" +", ",")
    log = work / f"{name}.log"
    try:
        result = subprocess.run([str(image), *plusargs.split(), f"+period_ns={period_ns}"],
                                capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return [f"{name}: timed out after {TIMEOUT_S} s"], False
    output = result.stdout + result.stderr
    log.write_text(output)
    counts = re.findall(r"^GATE_STILL clk_(\w+): (\d+) cycles shut, (\d+) edges while open, (\d+) edges while shut",
                        output, re.M)
    problems = []
    edge_fail = False
    if result.returncode != 0:
        problems.append(f"exit status {result.returncode}")
    last = [line for line in output.splitlines() if line.startswith("BENCH ")]
    if not last or last[-1] != "BENCH PASS":
        problems.append("no BENCH PASS")
    if len(counts) != 4:
        problems.append(f"{len(counts)} of 4 count lines")
    for region, shut, open_edges, shut_edges in counts:
        if int(shut_edges) != 0:
            problems.append(f"clk_{region} rose {shut_edges} times while shut")
            edge_fail = True
        if int(shut) == 0 or int(open_edges) == 0:
            problems.append(f"clk_{region} not seen both shut and open")
    # Verilator stops at the first $error, before the count lines
    rose = re.search(r"GATE_STILL FAIL: (clk_\w+ rose at \d+ ns)", output)
    if rose:
        problems.append(rose.group(1) + " while its gate was shut")
        edge_fail = True
    if "GATE_STILL FAIL" in output and not problems:
        problems.append("GATE_STILL FAIL printed")
    summary = "; ".join(f"clk_{r} {s} shut cycles, {o} open edges, {e} shut edges" for r, s, o, e in counts)
    lines = [f"{name}: {'; '.join(problems) if problems else 'pass'} ({summary}), see {log}"]
    return lines, edge_fail if problems else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", help="patch applied to a copy of the RTL; the check must then fail")
    parser.add_argument("--work", default="build/checks/gate_still")
    args = parser.parse_args()

    os.chdir(ROOT)
    design = json.loads(Path("design.json").read_text())
    rtl = [Path(source) for source in design["files"]]
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]
    work = Path(args.work)

    if args.fault:
        work = work / "fault"
        shutil.rmtree(work, ignore_errors=True)
        copy = work / "src"
        for source in rtl:
            (copy / source).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(source, copy / source)
        patch = subprocess.run(["patch", "-s", "-p1", "-d", str(copy), "-i", str(ROOT / args.fault)],
                               capture_output=True, text=True)
        if patch.returncode != 0:
            print(f"GATE_STILL FAIL: {args.fault} does not apply: {patch.stdout.strip()} {patch.stderr.strip()}")
            return 1
        rtl = [copy / source for source in rtl]

    work.mkdir(parents=True, exist_ok=True)
    image = build(rtl, bench, work)

    passed = True
    caught = False
    for plusargs in RUNS:
        lines, edge_fail = simulate(image, plusargs, period_ns, work)
        for line in lines:
            print(f"GATE_STILL {line}")
        if edge_fail is not None:
            passed = False
            caught = caught or edge_fail

    if args.fault:
        if caught:
            print(f"GATE_STILL FAULT CAUGHT ({args.fault})")
            return 0
        print(f"GATE_STILL FAULT MISSED ({args.fault})")
        return 1

    print("GATE_STILL PASS" if passed else "GATE_STILL FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
