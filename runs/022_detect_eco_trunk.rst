===================================================
Run 022: Detection ECO with the Trunk Wires Patched
===================================================

1. Inputs
=========

The checkout and its ``build`` folder were those of runs 020 and 021:
release 1.0's final database rebuilt at commit 30466b8 (equal to run
016's), ``7_detect_global.odb`` of the ECO's edit and global route, and
the ECO's synthesized netlist. Only ``flow/eco_route.tcl`` changed, so
``make eco-final`` ran the ECO's detailed route, final stage, extraction
and timing again, and nothing before them.

2. Cause of the Routing Miss
============================

Runs 020 and 021 failed the sign-off's routing check alone, with 80 M6
spacing markers, each a net that the ECO routed again 64 nm from an
untouched clock-trunk wire. The trunk rule draws 96 nm on M6 and M7, and
the LEF's spacing table asks 72 nm next to a wire wider than 33 nm.

The router reads a wire that it finds in the database at the layer's
default width, whatever the net's rule (its reader sets each segment's
width from the layer). To it an untouched trunk wire on M6 is 32 nm wide,
and a new wire two tracks away is 96 nm from it, while the drawn spacing
is 64 nm. Probes on run 021's final database, each in a session of its
own, with the router's checker on a 42 x 23 um box around the markers:

============================================== ==================
Database as probed                             M6 spacing markers
============================================== ==================
As saved                                       none
Trunk nets without their rule                  none
Trunk rule spacing raised to 104 nm            none
The sign-off's DEF of the nets, as it wrote it 41 (every marker found)
The same DEF without its full-width rectangles none
Trunk wires on M6 and M7 patched to 96 nm      59
============================================== ==================

The sign-off's check writes each wire of a wider rule with a rectangle of
its drawn width, which the router's checker does read; without those
rectangles the same check finds nothing. The spacing of run 021's fix was
never the binding figure, since the router held new wires to the width
that it read.

3. Change
=========

``flow/eco_route.tcl`` at commit 7b31e1f gives each trunk net that has a
wire on M6 or M7 (54 nets, 83 wires) a patch of the rule's width over
each of those wires before it routes. The patches come first in the
wire, as FIXED paths, and the release wire follows unchanged. The router
takes a net as fixed when the first path of its wire is, so it routes
around the trunk and does not rip it up. After routing, the stage checks
that each release shape of every trunk net is still there and that no
other shape lies outside the patched ones, and puts the saved release
wires back, compared shape by shape. A trunk net that the router changed
stops the stage, after it has saved that database for a look.

A first try at commit 8dc86d0 added the patches as routed paths after
the release wire. The router converged to 0 markers, but it wrote one
trunk net (``clknet_2_1__leaf_clk_core_ungated_regs``) back in a changed
form, and the stage stopped on its own check before it saved a database,
so that layout is lost and nothing of it was judged. The FIXED paths
were the change for the second try.

4. Layout
=========

The second try routed the touched nets to 0 markers (3,261, 605, 409, 69,
5, 5 and 0 over its iterations) in 32.7 minutes at eight threads (21.4
GB), with no pin left without access; all 54 trunk nets were put back to
their release wires. Cells and nets as in runs 020 and 021: 693 cells
added, 80 removed, 0 resized or moved, 939 nets routed again by the
stage, which the sign-off's frozen check counts as 1,205 (1,180 in run
021). The ECO's extracted timing (``make eco-timing``):

====================== ============ ========= =========
Slack                  Release 1.0  Run 021   Run 022
====================== ============ ========= =========
setup at SS            +12.74 ps    +12.74 ps +12.74 ps
hold at SS             +18.37 ps    +19.16 ps +19.16 ps
hold at FF             +8.07 ps     +7.21 ps  +7.42 ps
====================== ============ ========= =========

5. Sign-off
===========

``signoff run signoff/acq_engine_eco.toml -j 7 --record`` at commit
7b31e1f, with ``signoff/pending`` empty, ended **SIGNOFF PASS**: 29
passed; antenna, rebuilt, levels, faults and record not applicable.
Routing passed 6 of 6 (no rule marker, open, short or net above M7),
frozen 7 of 7 with 0 changes outside ``frozen.except``, and equiv,
gatesim, mutants, drc, lvs, electrical, slack and corners passed. The
figures written to ``runs/signoff.csv``: setup +12.744 ps, hold
+7.424 ps, power 176.775 mW, wire length 623,549 um, cell area
18,173 um2, die 52,701.5 um2. Static drop 2.58% on VDD and 2.30% on VSS.

The release run, ``signoff run signoff/acq_engine_eco.toml -j 7 --release
--out build/signoff/acq_engine_eco_release`` on a clean clone of commit
04b2081 (the recorded figures committed), with the locked limits copied
in, ended **SIGNOFF PASS**: 30 passed, record 20 of 20 (verdict lines in
``runs/022_release.txt``).

6. Own Checks
=============

On run 022's final database:

- scan shift through all 16 chains passed (18,371 scan flops, 1,207 bits
  shifted); with one SI of chain 4 tied to 0, chain 4 failed and the
  other 15 passed;
- the cone script refused both register lists of
  ``tests/cases/eco_cones``;
- the clock report passed at SS and FF in both modes: ``clk_core``
  321.8 ps and ``clk_trk`` 323.8 ps in func at SS, ``clk_core`` skew
  67.2 ps, handoff skew -8.4 ps;
- SLVT share 2.03% of 119,421 cells;
- idle ratio 6.46%: 3.644 mW of standard-cell power parked against
  56.444 mW at full load, at SS (``signoff run`` of
  ``signoff/acq_engine_eco_power.toml --only power,ir`` and of
  ``signoff/acq_engine_eco_idle.toml --only power``, then
  ``scripts/idle_ratio.py``, the steps of ``make eco-power`` and ``make
  eco-idle-power`` run by hand one after the other);
- ``make views BUILD=build/eco/layout VIEWS=build/eco/views`` on the
  clean clone of commit 04b2081 cut the 18 hand-off views of the
  signed-off database (``8_final.odb`` SHA-256 1b481c0ffe5f...), listed
  with their SHA-256 sums in ``runs/022_views.sha256``; ``make views-check
  VIEWS=build/eco/views SIGNOFF_REPORTS=build/signoff/acq_engine_eco``
  against run 022's recorded sign-off passed at SS, TT and FF, 70
  figures each within 5 ps.

7. Before and After
===================

From the recorded sign-off runs (release 1.0: run 018; ECO: run 022) and
the project's checks:

=============================== ============== ==============
Figure                          Release 1.0    ECO, run 022
=============================== ============== ==============
Setup slack, SS                 +12.74 ps      +12.74 ps
Hold slack, FF                  +8.07 ps       +7.42 ps
Power at SS, full load          176.7 mW       176.8 mW
Static drop VDD / VSS           2.58% / 2.30%  2.58% / 2.30%
Cell area                       18,102 um2     18,173 um2
Wire length                     608,585 um     623,549 um
``clk_core`` insertion, func SS 321.8 ps       321.8 ps
``clk_trk`` insertion, func SS  320.4 ps       323.8 ps
``clk_core`` skew, func SS      67.9 ps        67.2 ps
SLVT share                      2.01%          2.03%
Idle ratio                      6.35%          6.46%
Die area                        52,701 um2     52,701 um2
=============================== ============== ==============

8. Open
=======

``make signoff`` has not run end to end on a fresh clone. A fresh clone
of commit 8dc86d0 with an empty build folder was started on ``make
final`` beside this run; its ``7_eco`` stage (25 GB) was killed by the
machine's out-of-memory handler while the ECO's recorded sign-off ran
beside it. The whole of ``make signoff`` (about six hours one half after
the other) could not end within this session, so only ``make final`` was
started again, alone, with the clone at commit 34b6fa9. It resumed at
``7_eco`` and wrote ``8_final.odb`` with run 016's SHA-256
(c480840c9d23...), with ``7_route.odb`` and ``7_eco.odb`` equal to this
checkout's. Its ``make signoff`` has not run. ``make signoff`` now runs
the two halves side by side once release 1.0's final database exists
(``mk/signoff.mk``); that form has been tried only on a stand-in Makefile
for its exit status, not on the design.

Run 023 (``runs/023_fresh_signoff.rst``) closed this item: ``make
signoff`` on a fresh clone of commit c3b7593 with an empty build folder
rebuilt both databases with the SHA-256 above and passed both halves.

The ECO picture ``runs/020_eco_layout.png`` was drawn from run 021's
database; the edit stage did not run again, so the added cells and their
places are the same in run 022.
