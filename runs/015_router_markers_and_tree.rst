=========================================
Run 015: Router Markers and the Clock Tree
=========================================

1. Inputs
=========

Run 015 starts from the placed and stitched database of run 014 (same
RTL, synthesis, floorplan and placement; ``5_stitch.odb`` unchanged) and
changes only the clock-tree stage and the routing stage. Its questions
were why detailed routing of run 014 converged so slowly, and how to
bring ``clk_core`` insertion under 350 ps in shift at SS.

2. Router Markers
=================

``scripts/route_probe.tcl`` ran three detailed-routing iterations on the
global-routed database of run 014 with the marker report written after
each, and ``scripts/marker_map.py`` binned the report of the second
iteration (``markers.rpt-1.rpt``, 7,552 markers) by type, layer, net and
10 um tile:

.. code-block:: text

   7552 markers
       1501  Rect Only                M4
       1072  Lef58EolKeepOut          M2
        732  Rect Only                M5
        621  Rect Only                M2
        ...
   Rect Only on clock nets 3,088, on other nets 321

The clusters were spread over the die (the worst 20 um tiles near
(120 to 160, 80 to 120) um, in the transform region), not in the capture
pin channel that run 014 suspected. The Rect Only markers read were
small notches at via landings of clock nets, and the two nets checked
in the database (``clknet_4_4__leaf_clk_corr``, ``clknet_0__096835_``)
carried the ``clock_trunk`` rule, which doubled width and spacing on M2
to M7. 412 nets carried it, including the leaf nets above the local clock
gates. A double-width wire joined to a single-width via landing is not a
rectangle, which the technology LEF's RECTONLY rule forbids on these
layers. Of the 1,055 markers left after the 14th iteration of run 014,
921 were Rect Only on M4 and M5.

Fix: the rule keeps double spacing from M4 up and doubles width on M6
and M7 only (``flow/cts.tcl``).

3. Clock Tree
=============

Run 014 clocked the grid macros 44 ps after their branch's register mean,
and they were the latest sinks. Five trees were built on the same
placement; figures are from ``make clock_report`` (placement parasitics,
SS, ``clk_core``):

===== ============================================ ========= ======== =========== =====
Tree  Change                                       func      shift    skew        hold
                                                   insertion insertion            cells
===== ============================================ ========= ======== =========== =====
014   macros fed one stage above the leaf          348.9 ps  354.5 ps 71.9 ps     4,083
015a  macros fed two stages up                     350.4 ps  356.0 ps 67.8 ps     4,106
015b  and the tree builder's latency balancing off 364.4 ps  n/a      128.9 ps    3,381
015c  and local gates moved up to four stages up   360.2 ps  n/a      121.1 ps    n/a
015d  at most two stages and six gates a net       381.1 ps  386.7 ps 143.3 ps    n/a
015e  015a with the new trunk rule (routed)        350.4 ps  356.0 ps 67.8 ps     4,104
===== ============================================ ========= ======== =========== =====

Feeding the macros two stages up moved them from the latest to the
earliest sinks (grid macros at 282.6 ps against a register mean of
311.5 ps) and cut the hold cells on macro inputs from 445 to 195. The
insertion limit is now set by the accumulation registers
(``u_accum.magnitude[*]`` at 350.4 ps), behind three delay buffers
(45 ps) that the tree builder's latency balancing puts ahead of the
accumulation gate.

That balancing (CTS-0033) pads every branch to its deepest subtree, which
is a subtree below a local clock gate (the UW byte gates and the history
registers). With it off (``-no_insertion_delay``; ``-delay_buffer_derate
0`` alone left it on), those subtrees came 40 to 110 ps late and skew
doubled (015b). Moving the local gates' clock inputs up the tree (015c,
015d) crowded the upper nets and left the ungated branch's latest
registers (the UW bytes) at 360 to 381 ps. Trees b to d were dropped, and the routed run uses 015e.

In 015e, ``clk_trk`` is matched to the ungated branch after a delay
buffer that brings it to 345.8 ps (cts estimate) against a target of
334.8 ps, and ends at 351.5 ps func and 353.2 ps shift at SS. The
remaining misses at SS are 0.4 and 6.0 ps on ``clk_core`` and 1.5 and
3.2 ps on ``clk_trk``; FF passes in both modes (248.3 and 250.2 ps).
Taking out one of the three delay buffers ahead of the accumulation gate
(about 15 ps) and one buffer of the ``clk_trk`` root is the next change.

4. Routing
==========

Global routing of tree 015e left no overflow. On global-route
parasitics, setup read -68.1 ps at SS before repair and -19.5 ps after
it (244 buffers inserted, 482 cells resized), and hold -0.6 ps at FF
after 67 hold buffers.

With the narrowed trunk rule, detailed routing (12 threads) converged in
seven iterations and 41 minutes, against 14 iterations and 1,055 markers
left in run 014:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 29310.
   [INFO DRT-0199]   Number of violations = 3847.
   [INFO DRT-0199]   Number of violations = 2075.
   [INFO DRT-0199]   Number of violations = 56.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.

The stage then stopped in fill (``DPL-0050 No fillers found for
SLVTN``): it named only the R fillers, and the rows hold L and SL cells
too. It had not saved the routed database. ``flow/route.tcl`` now names
the fillers of all three flavours and writes ``7_droute.odb`` before
fill, and the stage was run again from the tree.

5. Final Database and Sign-off
==============================

The second routing run repeated the first exactly (same global-route
slacks, same seven marker counts) and reached zero markers; fill placed
706,384 fillers. ``flow/final.tcl`` extracted the parasitics and streamed
the GDS. On the flow SDC with extracted parasitics, setup is +3.5 ps at
SS and hold -3.1 ps at FF (16.5 ps in all); ``runs/015_worst_paths.txt``
holds the worst paths of each clock.

``make clock_report`` on the final database with its SPEF passes in both
modes at both corners:

============ ========== ========= =========== ==========
Mode, corner Insertion  Skew      ``clk_trk`` Handoff
============ ========== ========= =========== ==========
func SS      314.7 ps   60.2 ps   306.6 ps    -25.2 ps
func FF      222.8 ps   51.6 ps   198.4 ps    -38.6 ps
shift SS     319.1 ps   60.2 ps   308.5 ps    -27.7 ps
shift FF     224.2 ps   51.6 ps   198.7 ps    -39.8 ps
============ ========== ========= =========== ==========

The placement estimate of the tree stage (``set_wire_rc -clock -layer
M5``) read 35 ps more insertion than the extracted clock wires, so the
misses of section 3 were the estimate's.

``signoff run signoff/acq_engine.toml --record`` ran every check in both
modes at every corner on the routed GDS. Its first pass failed only on
pending rows of run 014 under which nothing failed any more, and on these
items, which are now in ``signoff/pending``:

- routing: two shorts of the VDD M2 rail with the M2 obstruction of the
  two window A capture macros at y = 139.058 um;
- ir: static drop 4.40% on VDD and 3.87% on VSS against 3%, worst at
  the grid macros;
- drc: M6.W.3, 6 markers in the 111 windows drawn, on the clock trunks'
  double-width M6 (the deck forbids an even multiple of the minimum
  width);
- slack: hold -3.1 ps at FF, 16 endpoints;
- clocks: clock slew 75.0 ps at TT against 60 ps at one pin
  (``u_rst_sync_trk.stage1_n_reg/CLK``);
- electrical: 21 pins over the 0.32 ns slew limit at SS (0.517 ns worst).

Setup passes at every corner in both modes (+3.55 ps at SS). gatesim,
equiv, rtl, structure, crossings, size, placement, macros, grid, lvs (no
device deck for asap7: metal traced to the cell pins), power, corners,
parasitics, sdc, constrained, exceptions, goals and faults pass.

Idle power (``make idle-power``): sign-off's power check at SS over the
busy window gives 251.96 mW, of which 195.53 mW is macro power, and over
the parked window 102.21 mW, of which 98.58 mW; standard-cell power is
56.43 mW at full load and 3.64 mW parked, a ratio of 6.4% against 15%.
Leakage is 3.4 mW busy and 4.0 mW parked in these figures.

A second full run after the pending list was rewritten (``--record``,
``runs/signoff.csv``) ended SIGNOFF FAIL with 23 checks passed, routing,
ir, drc, slack and clocks open, and electrical failed on one item that
the first run's stale row had hidden: 18 scan ports meet flops with no
buffer between (``port_buffers``). Its row was added to the pending list
afterwards. ``make idle-power`` on that run's report: 6.44%, pass.

