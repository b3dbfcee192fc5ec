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

**Release 1.1 (detection ECO), signed off: SIGNOFF PASS** on run 022's
ECO layout, recorded at commit 7b31e1f, release run at 04b2081, and
rebuilt end to end by `make signoff` on a fresh clone of c3b7593 with the
same databases and SIGNOFF PASS for both releases (run 023). Nothing of
release 1.1 is open.

**Release 1.0, signed off: SIGNOFF PASS** at commit 8f12a25, on the
layout of run 016 (flow of commit e23bace, RTL frozen at 9f5ac48).
`signoff run signoff/acq_engine.toml --record` passes every check in
both modes at every corner, with no pending row (run 018,
`runs/018_signoff_pass.rst`): setup +12.74 ps at SS, hold +8.07 ps at FF,
176.7 mW at SS, static drop 2.58% on VDD and 2.30% on VSS. The release
run (`--release`) passes too (`runs/018_release.txt`).

Runs 016 and 017 ended SIGNOFF OPEN, with the power and ir checks listed
as faults of the command. The fault was in the limits, not in the
command: `macro_mw` is an amount added to each instance of a macro, and
an entry must be above zero, while the limits gave the 128x64 register
file 0.0. The corrected limits give it no entry, so each keeps its own
Liberty power (5.51 mW, above the specification's 4 mW), and nothing else
changed. The stand-in limits used in the meantime are retired.

Open points:

- Mutant 12 (the correlator region's clock gate held open through its
  test enable) survives the command's mutant step, which reads the RTL
  without assertions and sees only ports, and only parked power changes.
  `make gate-still` catches it: an assertion bound into the RTL outside
  the sign-off bench finds `clk_corr` running while its gate is shut, and
  the same change is a fault that the command's faults check plants. The
  assertion check runs on the RTL only, and no equivalence proof of the
  mutant exists. Mutants 24, 99 and 100 are proven to change no port
  (`make mutant-equiv`).
- The macros have typical-only abstract views, so every figure on a
  macro path, and the power and drop, are estimates.

### Release 1.1: detection flag as a layout ECO, signed off

Release 1.1 adds the THRESH register (ring address 0x03) and STATUS bit 2,
DETECT, as set out in the Acquisition Engine Interface, section 4.4, and
the Acquisition Engine Specification, section 3.8. Release 1.0's RTL,
scripts and database are unchanged: the RTL and bench changes are
patches in `eco/` (`make eco-src`), and the ECO is a scripted stage on a
copy of release 1.0's final database (`make eco-final`, described in
`eco/README.rst`, sections 10 and 11). The ECO's sign-off configuration
is `signoff/acq_engine_eco.toml`, with the locked limits, a `[frozen]`
table on release 1.0's database and setup and hold goals of zero.

**Release 1.1, signed off: SIGNOFF PASS** on the ECO layout of run 022
(ECO flow of commit 7b31e1f on release 1.0's database rebuilt in this
checkout, its `8_final.odb` equal to run 016's; ECO `8_final.odb`
SHA-256 1b481c0ffe5f...). `signoff run signoff/acq_engine_eco.toml
--record` at commit 7b31e1f passes every check in both modes at every
corner, with no pending row (29 passed, figures in `runs/signoff.csv`),
and the release run (`--release`) on a clean clone of commit 04b2081
passes with record 20 of 20 (30 passed, `runs/022_release.txt`). Record:
`runs/022_detect_eco_trunk.rst`; the first two ECO layouts are in
`runs/020_detect_eco.rst`.

The ECO layouts of runs 020 and 021 had failed the routing check alone,
with 80 M6 spacing markers at 64 nm from untouched clock-trunk wires. The
router reads a wire that it finds in the database at the layer's default
width (32 nm), not the trunk rule's 96 nm, so it placed new wires too
close. The ECO route now patches each trunk wire on M6 and M7 to its
drawn width, as fixed paths, while it routes, and puts the release wires
back after (`eco/README.rst`, section 11).

| Figure | Release 1.0 (run 018) | ECO (run 022) |
|---|---|---|
| Setup slack, SS | +12.74 ps | +12.74 ps |
| Hold slack, FF | +8.07 ps | +7.42 ps |
| Power at SS, full load | 176.7 mW | 176.8 mW |
| Static drop VDD / VSS | 2.58% / 2.30% | 2.58% / 2.30% |
| `clk_core` / `clk_trk` insertion, func SS | 321.8 / 320.4 ps | 321.8 / 323.8 ps |
| `clk_core` skew, func SS | 67.9 ps | 67.2 ps |
| SLVT share | 2.01% | 2.03% |
| Idle ratio | 6.35% | 6.46% (3.644 of 56.444 mW standard-cell power at SS) |
| Die area | 52,701 um2 | 52,701 um2 |
| Cells added / removed / resized / moved | | 693 / 80 / 0 / 0 |
| Nets routed again | | 939 touched by the stage (the sign-off counts 1,205) |
| Scan shift, 16 chains | pass | pass (46 new flops in chain 4) |

Release 1.1's hand-off views are the 18 files of release 1.0's list
(GDS, DEF, SPEF, LEF, netlist with and without physical cells, Liberty at
SS, TT and FF with their early-output models, and the SDC of both modes
at each corner), cut
by `make views BUILD=build/eco/layout VIEWS=build/eco/views` on the clean
clone of commit 04b2081 from the signed-off ECO database; their SHA-256
sums stand in `runs/022_views.sha256`. `make views-check` against run 022's
recorded sign-off passes at SS, TT and FF, 70 figures of two engines on
the ring each within 5 ps.

Rebuild of release 1.1: `make signoff` on a fresh clone of commit
c3b7593 with an empty build folder ran end to end in 289.8 minutes and
ended with status 0 (run 023, `runs/023_fresh_signoff.rst`). It rebuilt
release 1.0's `8_final.odb` with run 016's SHA-256 (c480840c9d23...) and
the ECO's with run 022's (1b481c0ffe5f...), ran both sign-offs side by
side (SIGNOFF PASS, 30 passed each, record 20 of 20 each), and every own
check and fault of both halves passed. The hand-off views are not part of
`make signoff` and were not cut again there; those of run 022 come from
the same database.

![ECO layout, added cells in red, runs 020 to 022 (the edit stage, and so every added cell, is the same in all three)](runs/020_eco_layout.png)

### Release 1.0 deliverables

The hand-off views are cut from the release database by `make views` and
described in the Acquisition Engine Hand-off Views. The list gives the
delivered files, whose SHA-256 sums stand in `runs/018_views.sha256`.

- `acq_engine.gds`, `acq_engine.def`, `acq_engine.spef` (copies of the final stage's files)
- `acq_engine.lef`, `acq_engine.v`, `acq_engine_physical.v`
- `acq_engine_{SS,TT,FF}.lib` and `acq_engine_{SS,TT,FF}_early.lib`
- `acq_engine_{func,shift}_{SS,TT,FF}.sdc`

The reports of the release are the sign-off record (`runs/018_signoff_pass.rst`,
`runs/signoff.csv`), the release run's verdict lines (`runs/018_release.txt`),
the clock-trunk report (`doc/clock_trunk.rst`), the idle-power report
(`doc/idle_power.rst`), the integration notes (`doc/integration.rst`), the
worst paths of run 016 (`runs/016_worst_paths.txt`), and the layout and drop
pictures above.

To rebuild release 1.0, clone commit 8f12a25, point `build` at an empty
folder and run `make signoff`, then `make views`. At the thread counts
pinned in the flow scripts the rebuild took 190.5 minutes on an idle
machine (run 017). Run 019 rebuilt the release from a fresh clone on a
shared machine in 220 minutes: every database equals run 016's, the
sign-off ends SIGNOFF PASS with the recorded figures, and every own check
and fault passes (`runs/019_release_rebuild.rst`).

The RTL of release 1.0 is frozen at commit 9f5ac48. Later changes of
function go in as ECOs on the released layout, with their RTL as patches
in `eco/`.

The table gives each target of the specification against the measured
result and the run that gave it. Figures of run 016 come from its
database (flow of commit e23bace), and those of run 018 from the sign-off
run on that database at commit 4f1ccac, recorded in `runs/signoff.csv`.
Runs are listed in `runs/runs.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C, 5% OCV), 1.0 GHz | slack >= 0 | +12.74 ps (sign-off, all corners and modes pass) | 018 |
| Hold at FF | slack >= 0 | +8.07 ps (sign-off, all corners and modes pass) | 018 |
| Uncertainty, setup / hold | 30, 60, 300 / 10 ps | as specified in the SDC; sign-off sdc passes | 016 |
| Port budgets | 450 ps in, 1,000 ps handoff, 4 ns ring | as specified, against the mean clock arrival; sign-off constrained passes | 016 |
| Insertion delay, `clk_core` / `clk_trk` | <= 350 ps | 321.8 / 320.4 ps func SS; 326.1 / 322.3 ps shift SS; 236.0 / 200.9 ps shift FF (final, extracted) | 016 |
| Skew, `clk_core` regions / handoff | <= 80 ps | 67.9 / 8.0 ps func SS; 67.9 / 10.3 ps shift SS; 65.9 / 23.0 ps shift FF | 016 |
| Slew, capacitance, fanout | Liberty limits; clock slew <= 60 ps at TT | no pin over (sign-off electrical and clocks pass) | 016 |
| Idle power, parked, of full load | <= 15% | 6.35% (3.58 of 56.37 mW standard-cell power at SS, sign-off power check over each window, `make idle-power`) | 018 |
| SLVT share | <= 35% | 2.01% of 118,808 cells (`make slvt-share`, final) | 016 |
| Outline, starting utilization | 3:2 at 52% | 275.724 x 183.870 um core, 51.97%; die 52,701 um2 (goal 52,702, sign-off goals pass) | 016 |
| Layers | M1-M7 signal, M8-M9 power | signal on M2-M7, power grid on M5-M9, M8-M9 power only; sign-off routing and drc pass | 016 |
| Static IR drop | <= 3% per rail | 2.58% VDD, 2.30% VSS (sign-off ir, static, 176.7 mW at SS; estimate on typical-only macro views) | 018 |
| Handoff latency | <= 10 `clk_core` cycles | 9 or 10 (`make handoff-latency`) | RTL |
| Chunk time (bench_chunk_cycles) | <= 1,024 cycles | 1,024 (sign-off goals pass) | 016 |
| Hold buffers (review R9) | planned 10,000, 7,500 um2 | 3,999 cells, 291.5 um2 after the tree (143 on macro inputs), 147 at global route, 27 in the ECO | 016 |
| Scan shift, 16 chains | every chain | 16 chains, 18,325 scan flops, 32 port buffers, pass on the final database | 016 |
| Hand-off views | GDS, LEF, Liberty SS/TT/FF, netlists, SPEF, DEF, SDC | 18 files of the release database (`runs/018_views.sha256`, written at commit 8f12a25); `make views-check` passes at SS, TT and FF, 70 figures of two engines on the ring each within 5 ps of the release run's timing | 018 |
| Rebuild | `make signoff` on a fresh clone repeats the figures | same databases from synthesis to final, SIGNOFF PASS with the recorded figures, all own checks and faults pass; 220 min on a shared machine (190.5 min idle, run 017) | 019 |
| Rebuild, release 1.0 then the ECO | `make signoff` on a fresh clone rebuilds both and passes both | release 1.0 and ECO databases equal runs 016 and 022; SIGNOFF PASS for both with record 20 of 20 each; every own check and fault passes; 289.8 min, exit status 0 | 023 |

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
the release 1.1 bench on the patched RTL (`signoff run
signoff/acq_engine_eco.toml --only design,bench`), the reference model's self-checks and a byte-for-byte regeneration of
`tests/cases`, the flow through global placement with its integration
gates, the floorplan check, and `signoff run --early` on the placed
database. It ends with a line `ci: N passed, M failed`. The CI placement
is not timing-driven, since its gates and the early run judge
constraints, macros, taps and supplies with ideal clocks. On a fresh
clone of commit 8f12a25 (release 1.0) with an empty HOME, `.ci/run`
passed in 10.1 minutes: function checks 225 s, model and cases 7 s,
placement 286 s, floorplan check 2 s and the early run 86 s. On a fresh
clone of commit 90ee973, which adds the release 1.1 bench, it passed in
14.8 minutes on a machine shared with the ECO's routing: function checks
322 s, release 1.1 bench 73 s, model and cases 17 s, placement 357 s,
floorplan check 2 s and the early run 114 s. On a fresh clone of commit
7706cfb, with the ECO's pending row, it passed in 11.5 minutes (6 passed,
0 failed), and on a fresh clone of commit 34b6fa9, release 1.1 signed
off, in 9.7 minutes (6 passed, 0 failed): function checks 204 s, release
1.1 bench 45 s, model and cases 11 s, placement 235 s, floorplan check
2 s and the early run 83 s.

| Command | Result |
|---|---|
| `make` | synthesis, floorplan, power grid, scan swap and placement under `build/flow/` |
| `make final` | scan stitching, clock tree, routing, final database and GDS |
| `make signoff` | release 1.0 to GDS, then side by side its `signoff run` with the project's own checks and their faults (`make signoff-release`, sign-off at `SIGNOFF_J=4` jobs) and the release 1.1 ECO (`make eco-signoff-all`); each half's output goes to `build/flow/logs/signoff_*.out` and is printed at the end |
| `make eco-src`, `make eco-synth` | patched RTL and bench of `eco/` in `build/eco/src`, and its synthesized netlist |
| `make eco-final` | ECO layout on a copy of release 1.0's final database, in `build/eco/layout`, with timing before and after (`make eco-timing`) |
| `make eco-signoff-all` | `signoff run signoff/acq_engine_eco.toml` (`ECO_SIGNOFF_FLAGS=--record` records it), then `make eco-checks` |
| `make eco-checks` | scan shift through all 16 chains and its fault, cone-script faults (`make eco-cones-fault`), clock report, SLVT share, power and drop, idle ratio, on the ECO database |
| `make eco-picture` | `runs/020_eco_layout.png`, the ECO's layout with the added cells in red |
| `make eco` | two ECO rounds on the routed database (`7_eco.odb`, `7_eco2.odb`) before the final views |
| `make views`, `make views-check` | hand-off views in `build/views` and the two-engine check against sign-off |
| `make project-checks` | reset four-state check, region clock gates, handoff latency, ring pair, SLVT share, port timing, full-load power and drop, idle power, drop map, scan shift |
| `make power-full` | sign-off's power and ir checks over the full-load window, for the drop map and the idle ratio |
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
