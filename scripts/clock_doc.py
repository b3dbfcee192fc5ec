#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_doc.py
# Clock-trunk report document from the clock reports
# ----------------------------------------------------------------------------

import argparse
import hashlib
import re
import subprocess
import sys
import textwrap
from pathlib import Path

MODES   = ("func", "shift")
CORNERS = ("SS", "FF")
REGIONS = ("capture", "correlator", "transform", "accumulation")
CORE    = REGIONS + ("ungated",)
NUMBER  = r"(-?\d+(?:\.\d+)?)"


class ReportError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def parse_report(path, database, mode, corner):
    if not path.is_file():
        raise ReportError(f"{path} does not exist")
    lines = path.read_text().splitlines()
    text = "\n".join(lines)

    header = re.match(r"clock report: (\S+), mode (\w+), corner (\w+)$", lines[0]) if lines else None
    if not header:
        raise ReportError(f"{path} has no clock report header")
    if Path(header.group(1)).resolve() != database.resolve():
        raise ReportError(f"{path} measured {header.group(1)}, not {database}")
    if header.group(2, 3) != (mode, corner):
        raise ReportError(f"{path} holds mode {header.group(2)} at {header.group(3)}, not {mode} at {corner}")

    limits = re.search(rf"^limits: insertion {NUMBER} ps, skew {NUMBER} ps$", text, re.M)
    if not limits:
        raise ReportError(f"{path} states no limits")

    branches = {}
    row = re.compile(rf"^(\w+)\s+(\d+)\s+(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}$")
    for line in lines:
        match = row.match(line)
        if match:
            name = match.group(1)
            registers, macros = int(match.group(2)), int(match.group(3))
            low, high, mean, spread = map(float, match.group(4, 5, 6, 7))
            branches[name] = dict(registers=registers, macros=macros, low=low, high=high, mean=mean, spread=spread)
    missing = [name for name in CORE + ("clk_trk",) if name not in branches]
    if missing:
        raise ReportError(f"{path} has no row for {', '.join(missing)}")

    pins = {}
    pin = re.compile(rf"^  (\w+)\s+(\S+)\s+(macro|register)\s+{NUMBER}$")
    for line in lines:
        match = pin.match(line)
        if match:
            pins.setdefault(match.group(1), []).append((match.group(2), match.group(3), float(match.group(4))))

    def figure(pattern, what):
        match = re.search(pattern, text, re.M)
        if not match:
            raise ReportError(f"{path} gives no {what}")
        return match

    core = figure(rf"^clk_core insertion\s+{NUMBER}\s+{NUMBER}\s+\d+$", "clk_core insertion")
    trk = figure(rf"^clk_trk insertion\s+{NUMBER}\s+{NUMBER}\s+\d+$", "clk_trk insertion")
    skew = figure(rf"^clk_core skew\s+{NUMBER}\s+\d+$", "clk_core skew")
    trk_registers = figure(r"^handoff clk_trk registers\s+(\d+)$", "count of clk_trk handoff registers")
    core_registers = figure(r"^handoff clk_core registers\s+(\d+)$", "count of clk_core handoff registers")
    handoff = figure(rf"^handoff skew\s+{NUMBER}\s+\d+$", "handoff skew")
    verdict = figure(r"^CLOCK REPORT (PASS|FAIL)$", "verdict")
    failures = re.findall(r"^FAIL (.+)$", text, re.M)

    report = dict(
        path=path, branches=branches, pins=pins, failures=failures,
        max_insertion=float(limits.group(1)), max_skew=float(limits.group(2)),
        core_insertion=float(core.group(1)), trk_insertion=float(trk.group(1)),
        skew=float(skew.group(1)), handoff=float(handoff.group(1)),
        trk_registers=int(trk_registers.group(1)), core_registers=int(core_registers.group(1)),
        passed=verdict.group(1) == "PASS")
    check_consistency(report)
    return report


# The tables must agree with the report's own summary and verdict, or a
# line was read wrongly.
def check_consistency(report):
    path = report["path"]
    core = [report["branches"][name] for name in CORE]
    high = max(branch["high"] for branch in core)
    low = min(branch["low"] for branch in core)
    if abs(high - report["core_insertion"]) > 0.11 or abs(high - low - report["skew"]) > 0.21:
        raise ReportError(f"{path}: branch rows do not match the clk_core summary lines")
    if abs(report["branches"]["clk_trk"]["high"] - report["trk_insertion"]) > 0.11:
        raise ReportError(f"{path}: clk_trk row does not match the clk_trk summary line")
    misses = (report["core_insertion"] > report["max_insertion"] or report["trk_insertion"] > report["max_insertion"]
              or report["skew"] > report["max_skew"] or abs(report["handoff"]) > report["max_skew"])
    if report["passed"] == (misses or bool(report["failures"])):
        raise ReportError(f"{path}: verdict does not follow from its figures")


def check_dates(reports, database, spef):
    for path in (database, spef):
        if not path.is_file():
            raise ReportError(f"{path} does not exist")
    newest = max(database.stat().st_mtime, spef.stat().st_mtime)
    for report in reports.values():
        if report["path"].stat().st_mtime < newest:
            raise ReportError(f"{report['path']} is older than {database} or {spef}")


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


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


def ps(value):
    return f"{value:.1f}"


def result(passed):
    return "pass" if passed else "fail"


def mode_name(mode):
    return {"func": "Functional mode", "shift": "Shift mode"}[mode]


def write_document(reports, args, database_hash, commit):
    first = reports[("func", "SS")]
    max_insertion = f"{first['max_insertion']:g}"
    max_skew = f"{first['max_skew']:g}"
    for report in reports.values():
        if (report["max_insertion"], report["max_skew"]) != (first["max_insertion"], first["max_skew"]):
            raise ReportError(f"{report['path']} states other limits than {first['path']}")

    parts = [
        f".. Generated by scripts/clock_doc.py (make clock-doc). Edit the generator, not this file.",
        "",
        heading("Acquisition Engine Clock-Trunk Report", "=", over=True),
        "",
        heading("1. Clock Trunk", "="),
        "",
        "``clk_core`` enters at the middle of the south edge. Its scan mux and the "
        "four regional gates (capture, correlator, transform and accumulation) sit at "
        "the trunk root, beside an ungated branch for the sequencer, peak search, "
        "handoff and the core side of the ring. Each region is fed by a trunk on M6 "
        "and M7 and a local tree below it. The macro clock pins are fed from higher "
        "up their region's tree, so that they are clocked ahead of its registers, "
        "because every macro input needs 50 ps of hold. The ``clk_trk`` tree starts "
        "beside the "
        "``clk_core`` root and follows the ungated branch east to the handoff "
        "registers. The specification limits the insertion delay of both clocks to "
        f"{max_insertion} ps, the skew across all ``clk_core`` regions to {max_skew} ps, "
        f"and the skew between the two clocks at the handoff registers to {max_skew} ps.",
        "",
        f"The figures are from the final database of run {args.run} "
        f"(``{args.db}``, SHA-256 {database_hash}...) with its extracted parasitics "
        f"(``{args.spef}``). ``scripts/clock_report.tcl`` measured them "
        "(``make clock_report``), and ``scripts/clock_doc.py`` wrote this document "
        f"from its output at {commit}.",
        "",
        heading("2. Summary", "="),
        "",
        "The table gives the insertion delay of each clock, the skew across the "
        "``clk_core`` regions and the skew at the handoff registers, in picoseconds, "
        f"against limits of {max_insertion}, {max_skew} and {max_skew} ps.",
        "",
    ]

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            report = reports[(mode, corner)]
            rows.append([mode, corner, ps(report["core_insertion"]), ps(report["trk_insertion"]),
                         ps(report["skew"]), ps(report["handoff"]), result(report["passed"])])
    parts += [table(["Mode", "Corner", "clk_core insertion", "clk_trk insertion", "Region skew",
                     "Handoff skew", "Result"], rows), ""]

    failures = [(mode, corner, text) for (mode, corner), report in reports.items() for text in report["failures"]]
    if failures:
        parts += ["The clock report lists these misses:", ""]
        parts += [f"- {mode} at {corner}: {text}" for mode, corner, text in failures]
        parts.append("")

    parts += [
        "Each figure is the arrival of the rising edge at a clock pin, counted from "
        "the clock port with propagated clocks. It is the mean of the early and the "
        "late arrival under the 5% derate, which is the arrival that the port budgets "
        "count from. Every register and macro clock pin is counted in the branch of "
        "the regional gate or root mux above it, and clock-gate cells are left out. "
        "The insertion delay of a clock is its latest pin. The handoff skew is taken "
        "over every pair of a ``clk_trk`` register that drives a ``hof_*`` output and a "
        "``clk_core`` register in its data fan-in, as the ``clk_trk`` arrival less the "
        "``clk_core`` arrival, and the largest difference is given with its sign. In "
        "shift the root muxes select ``clk_scan``, so the same trees are measured from "
        "the ``clk_scan`` port.",
        "",
        heading("3. Regions", "="),
        "",
    ]

    section = 1
    for mode in MODES:
        for corner in CORNERS:
            report = reports[(mode, corner)]
            parts += [heading(f"3.{section} {mode_name(mode)} at {corner}", "-"), ""]
            parts.append(f"The table gives the arrival at the clock pins of each branch in {mode} "
                         f"at {corner}, in picoseconds. The spread is the latest pin less the "
                         "earliest within the branch.")
            parts.append("")
            rows = []
            for name, branch in report["branches"].items():
                rows.append([name, branch["registers"], branch["macros"], ps(branch["low"]),
                             ps(branch["high"]), ps(branch["mean"]), ps(branch["spread"])])
            parts += [table(["Branch", "Registers", "Macros", "Earliest", "Latest", "Mean", "Spread"], rows), ""]
            section += 1

    parts += [
        heading("4. Handoff Registers", "="),
        "",
        "The table gives the handoff registers that the skew between the clocks is "
        "taken over, and the skew, in picoseconds. A negative skew means that the "
        "``clk_trk`` register is clocked ahead of its ``clk_core`` launch register.",
        "",
    ]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            report = reports[(mode, corner)]
            rows.append([mode, corner, report["trk_registers"], report["core_registers"], ps(report["handoff"])])
    parts += [table(["Mode", "Corner", "clk_trk registers", "clk_core registers", "Skew"], rows), ""]

    parts += [heading("5. Earliest and Latest Pins", "="), ""]
    section = 1
    for mode in MODES:
        report = reports[(mode, "SS")]
        parts += [heading(f"5.{section} {mode_name(mode)} at SS", "-"), ""]
        parts.append(f"The table gives the earliest and the latest clock pin of each branch in {mode} "
                     "at SS, with the arrival in picoseconds.")
        parts.append("")
        rows = []
        for name in report["branches"]:
            entries = report["pins"].get(name)
            if not entries:
                raise ReportError(f"{report['path']} lists no clock pins for {name}")
            early = min(entries, key=lambda entry: entry[2])
            late = max(entries, key=lambda entry: entry[2])
            rows.append([name, f"``{early[0]}``", early[1], ps(early[2]), f"``{late[0]}``", late[1], ps(late[2])])
        parts += [table(["Branch", "Earliest pin", "Kind", "Arrival", "Latest pin", "Kind", "Arrival"], rows), ""]
        section += 1

    return "\n".join(map(wrap, parts)).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder with clock_MODE_CORNER.txt")
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if not re.fullmatch(r"[0-9]{3}[a-z]?", args.run):
            raise ReportError(f"run '{args.run}' is not a run name such as 015e")
        database, spef = Path(args.db), Path(args.spef)
        reports = {}
        for mode in MODES:
            for corner in CORNERS:
                path = Path(args.reports) / f"clock_{mode}_{corner}.txt"
                reports[(mode, corner)] = parse_report(path, database, mode, corner)
        check_dates(reports, database, spef)
        text = write_document(reports, args, file_hash(database), commit_text())
    except (ReportError, OSError) as error:
        print(f"CLOCK DOC FAIL: {error}")
        return 1

    Path(args.out).write_text(text)
    print(f"CLOCK DOC: {args.out} from run {args.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
