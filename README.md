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

![Routed layout, run 015](runs/layout.png)

The specification is in `doc/` (reStructuredText): the Acquisition Engine
Specification (`doc/specification.rst`), the Acquisition Engine Interface
(`doc/interface.rst`), the integration notes (`doc/integration.rst`) and
the review table (`doc/design_review.rst`).

## Status

**Not signed off.** Run 015 took the frozen RTL to a routed GDS with no
router markers, and `signoff run` ran every check in both modes at every
corner on it. Setup passes everywhere (+3.55 ps at SS); the function
checks (bench, coverage, mutants, gate-level simulation on the final
netlist, equivalence), lvs, crossings, structure, power, sdc and faults
pass. Seven items are open in `signoff/pending`, each with its figure and
cause (`runs/015_router_markers_and_tree.rst`):

- hold at FF: -3.1 ps on 16 endpoints;
- slew: 21 pins over 0.32 ns at SS, and one clock pin at 75 ps against
  60 ps at TT;
- static IR drop: 4.40% on VDD and 3.87% on VSS against 3%, at the grid
  macros;
- DRC M6.W.3: the clock trunks' double-width M6 is an even multiple of
  the minimum width;
- two shorts of an M2 supply rail with the obstruction of the window A
  capture macros;
- 18 scan ports that meet flops with no port buffer between.

The sign-off run that recorded `runs/signoff.csv` ended SIGNOFF FAIL on
that last item alone (23 checks passed; routing, ir, drc, slack and
clocks open); its pending row was added after it.

The next steps are an ECO on the routed database for hold and slew,
buffers on the scan ports, an
odd-multiple or single M6 width in the trunk rule, a rail cut at the
capture macros, and a denser grid over the grid macros. The design holds
about 111,000 cells against the 50,000 first estimated; the lane count
stays 8 (`runs/002_first_synthesis.rst`).

The RTL is frozen at commit 9f5ac48. Later RTL changes need a
reason from a report, a review or a failing test.

The table gives each target of the specification against the measured
result and the run that gave it. Run 015 figures come from the flow of
commit 6c47d5c (RTL frozen at 9f5ac48); its sign-off run used the
configuration and pending list of the commit that records it in
`runs/signoff.csv`. Run 014 figures are from commit 46e8098.
Runs are listed in `runs/runs.csv`; the macros have typical-only timing
views, so every figure on a macro path is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C, 5% OCV), 1.0 GHz | slack >= 0 | +3.55 ps (sign-off, all corners and modes pass) | 015e |
| Hold at FF | slack >= 0 | **-3.1 ps**, 16 endpoints, 16.5 ps in all (sign-off) | 015e |
| Uncertainty, setup / hold | 30, 60, 300 / 10 ps | as specified in the SDC; sign-off sdc passes | 015e |
| Port budgets | 450 ps in, 1,000 ps handoff, 4 ns ring | as specified, against the mean clock arrival; sign-off constrained passes | 015e |
| Insertion delay, `clk_core` / `clk_trk` | <= 350 ps | 314.7 / 306.6 ps func SS; 319.1 / 308.5 ps shift SS; 224.2 / 198.7 ps shift FF (final, extracted) | 015e |
| Skew, `clk_core` regions / handoff | <= 80 ps | 60.2 / 25.2 ps func SS; 60.2 / 27.7 ps shift SS; 51.6 / 39.8 ps shift FF | 015e |
| Idle power, parked, of full load | <= 15% | 6.4% (3.64 of 56.43 mW standard-cell power at SS, sign-off power check over each window) | 015e |
| SLVT share | <= 35% | 1.96% of 118,917 cells (`make slvt-share`, final) | 015e |
| Outline, starting utilization | 3:2 at 52% | 275.724 x 183.870 um core, 51.97% | 014 |
| Layers | M1-M7 signal, M8-M9 power | signal on M2-M7, grid on M8-M9; two M2 rail shorts at the capture macros open | 015e |
| Static IR drop | <= 3% per rail | **4.40%** VDD, **3.87%** VSS | 015e |
| Handoff latency | <= 10 `clk_core` cycles | 9 or 10 (`make handoff-latency`) | RTL |
| Chunk time (bench_chunk_cycles) | <= 1,024 cycles | 1,024 (sign-off goals pass) | 015e |
| Hold buffers (review R9) | planned 10,000, 7,500 um2 | 4,104 cells, 299.2 um2 after the tree (195 on macro inputs), 67 more at global route | 015e |
| Scan shift, 16 chains | every chain | 16 chains, 18,325 scan flops, pass on the final database | 015e |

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
