# Dravite-ACQ acquisition engine

`acq_engine` is the blind timing and carrier acquisition engine of an
E-band backhaul modem, one per polarization. It correlates every
half-symbol delay of a 4,096-symbol frame against the 256-symbol QPSK
unique word in 16 segments, transforms the segment sums of each delay into
16 frequency bins covering +/-62.5 MHz, accumulates the bin magnitudes
over one to eight frames in a 512-delay by 16-bin power grid, and hands
the strongest grid point to the tracking loops. It is implemented flat in
ASAP7 at 1.0 GHz with 20 SRAM macros (four fakeram7_64x256 sample
windows, sixteen fakeregfile_128x64 grid memories) and about 112,000
standard cells.

![Layout after the clock tree, run 014](runs/layout.png)

The specification is in `doc/` (reStructuredText): the Acquisition Engine
Specification (`doc/specification.rst`), the Acquisition Engine Interface
(`doc/interface.rst`), the integration notes (`doc/integration.rst`) and
the review table (`doc/design_review.rst`).

## Status

**Not signed off.** The RTL, the reference model, the testbench and the
flow through the clock tree and global routing are in place, and the
function checks pass: the bench (12 runs), coverage, mutants (28 of 30
and 17 of 20), and on the synthesized netlist and the netlist after the
tree also gate-level simulation, equivalence, structure and crossings.
Run 014 stopped in detailed routing at 1,055 markers. Run 015 traced
those markers to the double-width rule on the clock trunks (LEF58
RECTONLY at via landings, `runs/015_router_markers_and_tree.rst`),
narrowed the rule and routed again; no routed layout, GDS or layout
sign-off is in the repository yet, and every check that needs them is
listed in `signoff/pending`. The open items are:

- Detailed routing of run 015 with the narrowed trunk rule reached zero
  markers in seven iterations (run 014: 1,055 left after 14), then
  stopped in fill on a missing filler flavour before it saved the
  database; the stage is fixed and being run again, and the final
  database, GDS and full sign-off follow it.
- Clock insertion at SS after the tree (run 015e): `clk_core` 350.4 ps
  func and 356.0 ps shift, `clk_trk` 351.5 and 353.2 ps, against 350 ps.
- The idle-power ratio and the static IR drop need the routed layout.
- The design holds about 111,000 cells against the 50,000 first
  estimated; the lane count stays 8 (`runs/002_first_synthesis.rst`).

The RTL is frozen at commit 9f5ac48. Later RTL changes need a
reason from a report, a review or a failing test.

The table gives each target of the specification against the measured
result and the run that gave it. Run 014 figures are from commit 46e8098,
whose RTL and flow scripts it used; run 015 figures are from commit
08afc30 (the same RTL, synthesis, floorplan and placement, with the tree
and routing stages changed).
Runs are listed in `runs/runs.csv`; the macros have typical-only timing
views, so every figure on a macro path is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C, 5% OCV), 1.0 GHz | slack >= 0 | +1.0 ps placed (ideal clocks, 014); +0.1 ps after the tree, -19.5 ps at global route after repair | 015e |
| Hold at FF | slack >= 0 | +5.0 ps after the tree, -0.6 ps at global route after repair | 015e |
| Uncertainty, setup / hold | 30, 60, 300 / 10 ps | as specified in the SDC; `signoff --early` sdc passes | CI early |
| Port budgets | 450 ps in, 1,000 ps handoff, 4 ns ring | as specified, against the mean clock arrival | CI early |
| Insertion delay, `clk_core` / `clk_trk` | <= 350 ps | **350.4** / **351.5** ps func SS; **356.0** / **353.2** ps shift SS; 248.3 / 230.8 ps func FF | 015e, placement parasitics |
| Skew, `clk_core` regions / handoff | <= 80 ps | 67.8 / 7.2 ps func SS; 67.8 / 11.1 ps shift SS | 015e, placement parasitics |
| Idle power, parked, of full load | <= 15% | not measured | |
| SLVT share | <= 35% | 1.6% after the tree | 015e |
| Outline, starting utilization | 3:2 at 52% | 275.724 x 183.870 um core, 51.97% | 014 |
| Layers | M1-M7 signal, M8-M9 power | signal on M2-M7, grid on M8-M9 in the flow; routed check open | 014 |
| Static IR drop | <= 3% per rail | not measured (needs the routed layout) | |
| Handoff latency | <= 10 `clk_core` cycles | 9 or 10 (`make handoff-latency`) | RTL |
| Chunk time (bench_chunk_cycles) | <= 1,024 cycles | 1,024 (bench workload) | CI function |
| Hold buffers (review R9) | planned 10,000, 7,500 um2 | 4,104 cells, 299.2 um2 after the tree (195 on macro inputs) | 015e |

The design is one flat level, so flat timing across a hierarchy does not
apply.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, ImageMagick and Python 3 with NumPy, all as on the
machine image. The ASAP7 kit and the flow's asap7 platform are read where
they lie (`$PDK_ROOT/asap7`, `$FLOW_HOME/platforms/asap7`).

## Commands

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run signoff/acq_engine.toml --only lock,design,bench,coverage,mutants`,
the reference model's self-checks and a byte-for-byte regeneration of
`tests/cases`, the flow through global placement with its integration
gates, the floorplan check, and `signoff run --early` on the placed
database. It ends with a line `ci: N passed, M failed`. On a fresh clone
it took 36 minutes, 28 of them in synthesis and timing-driven global
placement, against the 20 aimed at.

| Command | Result |
|---|---|
| `make` | synthesis, floorplan, power grid, scan swap and placement under `build/flow/` |
| `make final` | scan stitching, clock tree, routing, final database and GDS |
| `make signoff` | everything to GDS, then `signoff run` and the project's own checks and their faults |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make project-checks` | reset four-state check, handoff latency, ring pair, SLVT share, idle power, scan shift |
| `make clock_report` | insertion delay and skew per region, at SS and FF in both modes |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

A stage is redone when the content of its inputs changes (stamps under
`build/flow/stamps`), not when only their dates do.

## Repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | self-checking testbench and its test plan |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/cases/` | generated test cases; `tests/faults/` deliberate faults for the checks |
| `constraints/` | SDC for the modes `func` and `shift`, and for the flow |
| `flow/`, `mk/`, `Makefile` | implementation flow, one script per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table, run records, layout pictures and report excerpts |
