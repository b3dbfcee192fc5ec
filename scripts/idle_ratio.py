#!/usr/bin/env python3
"""Idle-power ratio from two sign-off power runs.

The sign-off command's power check gives the power of the final netlist,
with its extracted parasitics, at SS, over a window of the workload. The
full-load run (signoff/acq_engine_power.toml, window busy_start_ns to
busy_end_ns) and the parked run (signoff/acq_engine_idle.toml, window
idle_start_ns to idle_end_ns) each leave a report.json. The ratio is
standard-cell power, the total less the macro and pad terms, parked over
full load, against the specification's 15%.

Usage: idle_ratio.py BUSY_REPORT IDLE_REPORT [LIMIT_PCT]
Prints IDLE RATIO PASS or IDLE RATIO FAIL; exits 1 on a miss or on any
report that can't be read, lacks the power check or one of its figures.
"""
import json
import sys

FIGURES = ("power_mw", "macro_power_mw", "pad_power_mw")


def fail(text):
    print(f"IDLE RATIO FAIL: {text}")
    sys.exit(1)


def cell_power(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    check = report.get("checks", {}).get("power")
    if check is None:
        fail(f"{path}: no power check in the report")
    if check.get("status") != "pass":
        fail(f"{path}: power check status is {check.get('status')}")
    # The check's own figures carry their value in a table; the report's
    # top-level figures are plain numbers
    figures = {}
    for name, value in check.get("figures", {}).items():
        figures[name] = value.get("value") if isinstance(value, dict) else value
    figures.update(report.get("figures", {}))
    values = {}
    for name in FIGURES:
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            fail(f"{path}: figure {name} missing or not a number")
        values[name] = float(value)
    cells = values["power_mw"] - values["macro_power_mw"] - values["pad_power_mw"]
    if cells <= 0.0:
        fail(f"{path}: standard-cell power {cells:.3f} mW is not positive")
    return values, cells, report.get("inputs", {})


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: idle_ratio.py BUSY_REPORT IDLE_REPORT [LIMIT_PCT]")
    limit = float(sys.argv[3]) if len(sys.argv) == 4 else 15.0
    busy, busy_cells, busy_inputs = cell_power(sys.argv[1])
    idle, idle_cells, idle_inputs = cell_power(sys.argv[2])
    for key in sorted(set(busy_inputs) & set(idle_inputs)):
        if busy_inputs[key] != idle_inputs[key]:
            fail(f"the two runs read different inputs ({key})")
    ratio = 100.0 * idle_cells / busy_cells
    for label, values, cells in (("full load", busy, busy_cells), ("parked", idle, idle_cells)):
        print(f"{label:10s} total {values['power_mw']:9.3f} mW  macros {values['macro_power_mw']:8.3f} mW"
              f"  pads {values['pad_power_mw']:6.3f} mW  cells {cells:9.3f} mW")
    print(f"idle ratio {ratio:.2f}% (limit {limit:g}%)")
    if ratio > limit:
        fail(f"parked standard-cell power is {ratio:.2f}% of full load, over {limit:g}%")
    print("IDLE RATIO PASS")


if __name__ == "__main__":
    main()
