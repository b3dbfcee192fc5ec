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

![Routed layout, run 016](runs/layout.png)

![Static drop, VDD left and VSS right, blue no drop to red at 3%, run 016](runs/drop_map.png)

The specification is in `doc/` (reStructuredText): the Acquisition Engine
Specification (`doc/specification.rst`), the Acquisition Engine Interface
(`doc/interface.rst`), the integration notes (`doc/integration.rst`), the
hand-off views (`doc/views.rst`), the clock-trunk report
(`doc/clock_trunk.rst`), the idle-power report (`doc/idle_power.rst`) and
the review table (`doc/design_review.rst`).

## Status

**Not signed off.** Run 016 (flow of commit e23bace, RTL frozen at
9f5ac48) closes every item that run 015 left open, and the full
`signoff run` on it passes every check that can run, in both modes at
every corner: setup +12.74 ps at SS, hold +8.07 ps at FF, no slew,
capacitance, clock-slew, DRC, short or port-buffer miss, gate-level
simulation, equivalence, lvs, crossings and the chunk-time and die-area
goals (`runs/016_closure.rst`, `runs/signoff.csv`).

Two checks cannot run, and stand in `signoff/pending` with reasons
starting `tool:`. The locked limits give the fakeregfile_128x64 a
`power.macro_mw` of 0.0, since its Liberty power alone is above the
specification's 4 mW, and `signoff` 1.6d refuses a zero ("must be a
macro of the layout, with a power above zero"). So its power and ir
checks stop before they measure, and the verdict is SIGNOFF OPEN, not
PASS. In their place, `make power-standin` runs the same two checks of
the same command on `signoff/acq_engine_power_limits.toml`, which differs
from the specification's limits only in giving each 128x64 0.001 mW (16 uW
stricter in all). On run 016 it gives 176.7 mW at SS (120.3 mW of it
macros) and a static drop of 2.58% on VDD and 2.30% on VSS against 3%.

Other open points:

- Mutant 12 (the correlator region's clock gate held open through its
  test enable) still survives the command's mutant step, which reads the
  RTL without assertions and sees only ports, and only parked power
  changes. `make gate-still` catches it: an assertion bound into the RTL
  outside the sign-off bench finds `clk_corr` running while its gate is
  shut, and the same change is a fault that the command's faults check
  plants. No proof of its equivalence exists. Mutants 24, 99 and 100 are
  proven to change no port (`make mutant-equiv`), and 96 is caught by the
  bench since the Interface states the restart latency.
- The release run (`signoff run --release`) cannot pass while the two
  rows above are open, so release 1.0 is not declared. Tried on run 016
  (`runs/016_release_try.txt`), it passes every other check, faults
  included, and ends SIGNOFF FAIL on those two alone.

`make signoff` on a fresh clone of commit 4a27c8d (run 017,
`runs/017_fresh_rebuild.rst`) rebuilt run 016 in 190.5 minutes at the
pinned thread counts: every database from synthesis to `8_final.odb`
is the same file, the sign-off figures are the same, and every own check
and fault target passed. Later commits change only the CI placement,
the picture writing and the project's checks, not the design's flow.

The RTL is frozen at commit 9f5ac48. Later RTL changes need a
reason from a report, a review or a failing test.

The table gives each target of the specification against the measured
result and the run that gave it. Run 016 figures come from the flow of
commit e23bace; its sign-off run used the configuration and pending list
of the commit that records it in `runs/signoff.csv`. Runs are listed in
`runs/runs.csv`; run 017 rebuilt run 016 from a fresh clone with the same figures. The macros have typical-only timing views, so every
figure on a macro path, and the power and drop, are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C, 5% OCV), 1.0 GHz | slack >= 0 | +12.74 ps (sign-off, all corners and modes pass) | 016 |
| Hold at FF | slack >= 0 | +8.07 ps (sign-off, all corners and modes pass) | 016 |
| Uncertainty, setup / hold | 30, 60, 300 / 10 ps | as specified in the SDC; sign-off sdc passes | 016 |
| Port budgets | 450 ps in, 1,000 ps handoff, 4 ns ring | as specified, against the mean clock arrival; sign-off constrained passes | 016 |
| Insertion delay, `clk_core` / `clk_trk` | <= 350 ps | 321.8 / 320.4 ps func SS; 326.1 / 322.3 ps shift SS; 236.0 / 200.9 ps shift FF (final, extracted) | 016 |
| Skew, `clk_core` regions / handoff | <= 80 ps | 67.9 / 8.0 ps func SS; 67.9 / 10.3 ps shift SS; 65.9 / 23.0 ps shift FF | 016 |
| Slew, capacitance, fanout | Liberty limits; clock slew <= 60 ps at TT | no pin over (sign-off electrical and clocks pass) | 016 |
| Idle power, parked, of full load | <= 15% | 6.35% (3.58 of 56.37 mW standard-cell power at SS, power check on the stand-in limits over each window, `make idle-power`) | 016 |
| SLVT share | <= 35% | 2.01% of 118,808 cells (`make slvt-share`, final) | 016 |
| Outline, starting utilization | 3:2 at 52% | 275.724 x 183.870 um core, 51.97%; die 52,701 um2 (goal 52,702, sign-off goals pass) | 016 |
| Layers | M1-M7 signal, M8-M9 power | signal on M2-M7, grid on M8-M9; sign-off routing and drc pass | 016 |
| Static IR drop | <= 3% per rail | 2.58% VDD, 2.30% VSS on the stand-in limits; the check cannot run on the locked limits (tool) | 016 |
| Handoff latency | <= 10 `clk_core` cycles | 9 or 10 (`make handoff-latency`) | RTL |
| Chunk time (bench_chunk_cycles) | <= 1,024 cycles | 1,024 (sign-off goals pass) | 016 |
| Hold buffers (review R9) | planned 10,000, 7,500 um2 | 3,999 cells, 291.5 um2 after the tree (143 on macro inputs), 147 at global route, 27 in the ECO | 016 |
| Scan shift, 16 chains | every chain | 16 chains, 18,325 scan flops, 32 port buffers, pass on the final database | 016 |
| Hand-off views | GDS, LEF, Liberty SS/TT/FF, netlists, SPEF, DEF, SDC | 18 files (`runs/016_views.sha256`); `make views-check` passes at SS, TT and FF, 70 figures of two engines on the ring each within 5 ps of sign-off | 016 |
| Rebuild | `make signoff` on a fresh clone repeats the figures | same databases from synthesis to final, same sign-off figures, all own checks pass; 190.5 min | 017 |

The design is one flat level, so flat timing across a hierarchy does not
apply.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and Yosys (with `read_slang`) and SymbiYosys, OpenROAD, OpenSTA, Verilator, Icarus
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
database. It ends with a line `ci: N passed, M failed`. The CI placement
is not timing-driven, since its gates and the early run judge
constraints, macros, taps and supplies with ideal clocks. On a fresh
clone of commit c279bf8 with an empty HOME, `.ci/run` passed in 10.6
minutes: function checks 228 s, model and cases 9 s, placement 290 s
(22.4 minutes before, with timing-driven placement), floorplan check
2 s and the early run 107 s.

| Command | Result |
|---|---|
| `make` | synthesis, floorplan, power grid, scan swap and placement under `build/flow/` |
| `make final` | scan stitching, clock tree, routing, final database and GDS |
| `make signoff` | everything to GDS, then `signoff run` and the project's own checks and their faults |
| `make eco` | two ECO rounds on the routed database (`7_eco.odb`, `7_eco2.odb`) before the final views |
| `make views`, `make views-check` | hand-off views in `build/views` and the two-engine check against sign-off |
| `make project-checks` | reset four-state check, region clock gates, handoff latency, ring pair, SLVT share, port timing, power and drop on the stand-in limits, idle power, drop map, scan shift |
| `make power-standin` | sign-off's power and ir checks on `signoff/acq_engine_power_limits.toml` |
| `make gate-still` | bench runs on the RTL with an assertion that no region clock runs while its gate is shut (catches mutant 12) |
| `make port-timing` | interface slacks and ring pin timing at SS and FF, as quoted in the integration notes |
| `make mutant-equiv` | equivalence proofs of mutants 24, 99 and 100 (about 5.5 minutes) |
| `make clock-doc`, `make idle-doc` | regenerate `doc/clock_trunk.rst` and `doc/idle_power.rst` (`REPORT_RUN=` names the run) |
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
