#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# idle_doc.py
# Idle-power ratio document from two sign-off power runs
# ----------------------------------------------------------------------------

import argparse
import json
import re
import subprocess
import sys
import textwrap
import tomllib
from pathlib import Path

GROUPS = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw")
TOTALS = ("power_mw", "macro_power_mw", "pad_power_mw", "workload_ns")
WINDOW = re.compile(r"activity is counted from (\d+(?:\.\d+)?) to (\d+(?:\.\d+)?) ns of the run's (\d+(?:\.\d+)?)")
TOTAL  = re.compile(r"on the run (\S+), mode (\w+), corner (\w+)$")


class ReportError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def window_names(path):
    try:
        with open(path, "rb") as handle:
            power = tomllib.load(handle).get("power", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ReportError(f"{path}: {error}")
    names = power.get("from_ns"), power.get("to_ns")
    if not all(isinstance(name, str) for name in names):
        raise ReportError(f"{path} names no workload window in [power] from_ns and to_ns")
    return names


def read_power(path, names):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"{path}: {error}")
    check = report.get("checks", {}).get("power")
    if check is None:
        raise ReportError(f"{path} holds no power check")
    if check.get("status") != "pass":
        raise ReportError(f"{path}: power check status is {check.get('status')}")

    figures = {}
    for name, value in check.get("figures", {}).items():
        figures[name] = value.get("value") if isinstance(value, dict) else value
    for name in TOTALS + GROUPS:
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise ReportError(f"{path}: power figure {name} missing or not a number")
        figures[name] = float(value)

    # Standard-cell power as scripts/idle_ratio.py takes it
    cells = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    if cells <= 0.0:
        raise ReportError(f"{path}: standard-cell power {cells:.3f} mW is not positive")
    groups = sum(figures[name] for name in GROUPS)
    if abs(groups - cells) > 0.005 * cells:
        raise ReportError(f"{path}: clock, sequential and combinational power ({groups:.3f} mW) "
                          f"do not add up to the standard-cell power ({cells:.3f} mW)")

    windows = [WINDOW.search(note) for note in check.get("notes", [])]
    windows = [match for match in windows if match]
    if len(windows) != 1:
        raise ReportError(f"{path}: power check notes give no single activity window")
    start, end, length = map(float, windows[0].groups())
    if abs((end - start) - figures["workload_ns"]) > 0.5:
        raise ReportError(f"{path}: window {start:g} to {end:g} ns does not match workload_ns")

    # Where the report also holds the bench's FIGURE lines, they must give
    # the same window.
    bench = report.get("figures", {})
    for name, value in zip(names, (start, end)):
        key = f"bench_{name}"
        if key in bench and abs(float(bench[key]) - value) > 0.5:
            raise ReportError(f"{path}: FIGURE {name} is {bench[key]:g} ns, the power window {value:g} ns")

    totals = [TOTAL.search(item.get("text", "")) for item in check.get("items", []) if item.get("name") == "total"]
    if len(totals) != 1 or totals[0] is None:
        raise ReportError(f"{path}: power check names no workload run, mode and corner")
    workload, mode, corner = totals[0].groups()

    return dict(path=path, figures=figures, cells=cells, start=start, end=end, length=length,
                workload=workload, mode=mode, corner=corner, bench=bench,
                database=next((digest for name, digest in report.get("inputs", {}).items()
                               if name.endswith(".odb")), None),
                inputs=report.get("inputs", {}), notes=check.get("notes", []))


def check_pair(busy, idle, idle_names):
    for key in sorted(set(busy["inputs"]) & set(idle["inputs"])):
        if busy["inputs"][key] != idle["inputs"][key]:
            raise ReportError(f"the two runs read different inputs ({key})")
    if not busy["database"] or busy["database"] != idle["database"]:
        raise ReportError("the two runs do not name the same final database")
    for field in ("workload", "mode", "corner", "length"):
        if busy[field] != idle[field]:
            raise ReportError(f"the two runs differ in {field}: {busy[field]} and {idle[field]}")
    if not busy["end"] <= idle["start"]:
        raise ReportError("the parked window does not follow the full-load window")
    for name, value in zip(idle_names, (idle["start"], idle["end"])):
        key = f"bench_{name}"
        if key in busy["bench"] and abs(float(busy["bench"][key]) - value) > 0.5:
            raise ReportError(f"FIGURE {name} of the full-load run is {busy['bench'][key]:g} ns, "
                              f"the parked window {value:g} ns")


def commit_text():
    head = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        raise ReportError(f"git rev-parse failed: {head.stderr.strip()}")
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", ".",
                             ":!doc"], capture_output=True, text=True)
    if status.returncode != 0:
        raise ReportError(f"git status failed: {status.stderr.strip()}")
    changed = len(status.stdout.splitlines())
    text = f"commit {head.stdout.strip()}"
    if changed:
        text += f", with uncommitted changes to {changed} file{'s' if changed > 1 else ''} outside doc/"
    return text


# ============================================================================
# Document
# ============================================================================

def table(headers, rows):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(headers, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines)


def wrap(part):
    if "\n" in part or len(part) <= 76 or part.startswith(".."):
        return part
    indent = "  " if part.startswith("- ") else ""
    return textwrap.fill(part, 76, subsequent_indent=indent, break_long_words=False, break_on_hyphens=False)


def heading(text, mark, over=False):
    rule = mark * len(text)
    return f"{rule}\n{text}\n{rule}" if over else f"{text}\n{rule}"


def mw(value):
    return f"{value:.2f}"


def ns(value):
    return f"{value:,.0f}"


def write_document(busy, idle, names, args, commit):
    ratio = 100.0 * idle["cells"] / busy["cells"]
    passed = ratio <= args.limit
    limit = f"{args.limit:g}"
    busy_names, idle_names = names

    parts = [
        ".. Generated by scripts/idle_doc.py (make idle-doc). Edit the generator, not this file.",
        "",
        heading("Acquisition Engine Idle Power", "=", over=True),
        "",
        heading("1. Parked Engine", "="),
        "",
        "After a handoff the engine parks until it is started again. The sequencer "
        "then holds the four regional clock gates closed, so the capture, correlator, "
        "transform and accumulation regions stop, and the power left is that of the "
        "ungated branch, the ``clk_ring`` domain and leakage. The specification limits "
        f"the standard-cell power of the parked engine to {limit}% of the standard-cell "
        f"power at full load, at {busy['corner']}.",
        "",
        f"The figures are from run {args.run}. The sign-off command's power check gave "
        f"them on the final netlist with its extracted parasitics, in mode {busy['mode']} at "
        f"{busy['corner']}, from the activity of the testbench run ``{busy['workload']}`` on that "
        f"netlist (final database SHA-256 {busy['database'][:12]}...). ``scripts/idle_doc.py`` "
        f"wrote this document from the two reports (``{busy['path']}`` and "
        f"``{idle['path']}``) at {commit}.",
        "",
        heading("2. Workload Windows", "="),
        "",
        f"The testbench run is {ns(busy['length'])} ns long and prints the bounds of two "
        "windows as FIGURE lines. The full-load window holds whole frames of the second "
        "acquisition with the engine scoring, and the parked window follows its handoff, "
        "with the sample bus still running. The table gives both windows.",
        "",
    ]
    rows = [
        ["full load", f"``{busy_names[0]}``, ``{busy_names[1]}``", ns(busy["start"]), ns(busy["end"]),
         ns(busy["figures"]["workload_ns"]), args.busy_config],
        ["parked", f"``{idle_names[0]}``, ``{idle_names[1]}``", ns(idle["start"]), ns(idle["end"]),
         ns(idle["figures"]["workload_ns"]), args.idle_config],
    ]
    parts += [table(["Window", "FIGURE lines", "Start (ns)", "End (ns)", "Length (ns)", "Configuration"],
                    rows), ""]

    parts += [
        heading("3. Power", "="),
        "",
        "The table gives the power over each window in milliwatts. Standard-cell power "
        "is the total less the macro and pad power. It is also the sum of the clock, "
        "sequential and combinational groups, and the three columns are that split.",
        "",
    ]
    rows = []
    for label, run in (("full load", busy), ("parked", idle)):
        figures = run["figures"]
        rows.append([label, mw(figures["power_mw"]), mw(figures["macro_power_mw"]), mw(figures["pad_power_mw"]),
                     mw(run["cells"]), mw(figures["clock_power_mw"]), mw(figures["sequential_power_mw"]),
                     mw(figures["combinational_power_mw"])])
    parts += [table(["Window", "Total", "Macros", "Pads", "Standard cells", "Clock", "Sequential",
                     "Combinational"], rows), ""]

    parts += [
        "Macro power is the macros' Liberty power at their activity plus the fixed "
        "``macro_mw`` of the sign-off configuration, so it does not enter the ratio. "
        "Activity comes from a simulation without cell delays, so glitch power is left out.",
        "",
        heading("4. Ratio", "="),
        "",
        "The table gives the parked standard-cell power as a share of full load, "
        "against the specification's limit.",
        "",
        table(["Figure", "Value"], [
            ["standard cells, full load", f"{mw(busy['cells'])} mW"],
            ["standard cells, parked", f"{mw(idle['cells'])} mW"],
            ["ratio", f"{ratio:.2f}%"],
            ["limit", f"{limit}%"],
            ["result", "pass" if passed else "FAIL"],
        ]),
        "",
    ]
    return "\n".join(map(wrap, parts)).rstrip("\n") + "\n", ratio, passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--busy", required=True, help="report.json of the full-load power run")
    parser.add_argument("--idle", required=True, help="report.json of the parked power run")
    parser.add_argument("--busy-config", required=True)
    parser.add_argument("--idle-config", required=True)
    parser.add_argument("--limit", required=True, type=float, help="limit in percent")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if not re.fullmatch(r"[0-9]{3}[a-z]?", args.run):
            raise ReportError(f"run '{args.run}' is not a run name such as 015e")
        busy_names = window_names(args.busy_config)
        idle_names = window_names(args.idle_config)
        busy = read_power(args.busy, busy_names)
        idle = read_power(args.idle, idle_names)
        check_pair(busy, idle, idle_names)
        text, ratio, passed = write_document(busy, idle, (busy_names, idle_names), args, commit_text())
    except ReportError as error:
        print(f"IDLE DOC FAIL: {error}")
        return 1

    Path(args.out).write_text(text)
    print(f"IDLE DOC: {args.out} from run {args.run}, ratio {ratio:.2f}% ({'pass' if passed else 'over the limit'})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
