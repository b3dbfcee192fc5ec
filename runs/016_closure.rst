====================================
Run 016: Closure of the Open Items
====================================

1. Inputs
=========

Run 016 takes the frozen RTL (9f5ac48) and the synthesis of run 015 from
the floorplan onward, with every fix below in one rerun (flow of commit
e23bace, built in ``build/flow016``). Run 015e left seven items open in
the sign-off run, and the locked limits changed the macro power at the
same time.

2. Macro Power and the Drop
===========================

The limits now add 5.2 mW to each fakeram7_64x256 and 0.0 mW to each
fakeregfile_128x64. The power check's ``power/instances.tsv`` of run 015e
gives each 64x256 2.84 to 2.86 mW of its own (2.69 mW internal, 0.13 mW
leakage, the rest switching on its pins) and each 128x64 5.51 mW (two
clock pins), which matches the arithmetic of the limits (8.04 and 5.51 mW,
120.3 mW of macros in all).

The command refuses the value 0.0:

.. code-block:: text

   OPEN  ir           0 of 1 items passed
           error run: power.macro_mw: fakeregfile_128x64 must be a macro of
           the layout, with a power above zero

The power and ir checks therefore cannot run on the specification's
limits. Both stay in ``signoff/pending`` with reasons starting
``tool:``, and ``make power-standin`` runs them on
``signoff/acq_engine_power_limits.toml``, which gives each 128x64
0.001 mW (16 uW stricter in all) and is otherwise the specification's
power and drop limits. On run 015e's database the stand-in gave 2.59% on
VDD and 2.30% on VSS, against 4.40% and 3.87% with the old macro power,
so the grid was left as it was. The worst places are the grid macros
``u_accum.g_grid[3]`` and ``[2]``, whose own node reads about 1 point
below the standard cells around them (``runs/015_drop_map.png``,
``runs/drop_map.png``).

3. Fixes
========

The table gives each item, its cause as read in run 015e, and the fix.

================== ============================================ ==============================================
Item               Cause                                        Fix
================== ============================================ ==============================================
routing shorts     the track snap put the window A macros 6 nm  ``floorplan.tcl`` moves a macro one M4 track
                   above a row boundary, so the VDD rail on M1  off a rail that its edge meets; the floorplan
                   and M2 ran 3 nm into their obstruction       check fails on a rail inside an obstruction
                                                                (4 failures on run 015e's placed database)
drc M6.W.3         trunk rule at double M6 and M7 width, an     three times the minimum width on M6 and M7
                   even multiple of the minimum
electrical         scan ports without loads or with only a tie  ``stitch.tcl`` buffers every scan port that
port_buffers       before stitching got no buffer               meets a flop (32 buffers); a scan_out buffer
                                                                sits by the last flop, off the logic's net
electrical slew    21 pins over 0.32 ns at SS, the worst on     the scan_out buffers, ``repair_design`` after
                   ``scan_out[0]``'s wire from a flop that also global route, slew repair in the ECO
                   feeds logic
clocks slew        ``u_rst_sync_trk.stage1_n_reg`` 124 um from  ``split_far_sinks`` in the tree stage: a
                   its leaf buffer, 75 ps at TT                 register sink over 60 um away gets a buffer
                                                                halfway (one sink)
hold at FF         3 ps under the placement estimate on         ECO stage on the routed database with the
                   capture sums and ``u_peak.res_re``           extraction, 8 ps margin
================== ============================================ ==============================================

4. ECO Stage
============

The ECO was tried first on run 015e's routed database. Extraction in the
same session rewrote the routed wires, and the router then saw 1.1
million markers and stopped on ``checkConnectivity``; extraction now runs
in a session of its own (``flow/extract.tcl``). With that, the ECO put 18
slew buffers and 88 hold buffers into run 015e, rerouted 201 nets with
no marker left, and the final stage read setup +3.54 ps and hold
+8.05 ps.

On run 016 the router stopped on two untouched pins without an access
point next to new cells (DRT-1231). The ECO now releases those nets'
wires and routes again. The first round then gave setup -40.6 ps: its one
slew buffer on the read select of ``u_ring.u_regs`` had been judged by a
wire load model, since a new net has no extraction. A second round on the
first round's extraction only resizes cells, and so keeps every net's
extracted wire. It resized two cells and read +12.7 ps, which the final
stage's extraction and sign-off both confirmed.

The first round of run 016 was built by the script before the second
round was added; its commands are unchanged, and the script's stamp was
refreshed by hand so that the round was not redone.

5. Results
==========

The table compares run 015e with run 016 (final database, extracted
parasitics; sign-off figures where the command gives them).

================================= =================== ===================
Figure                            Run 015e            Run 016
================================= =================== ===================
setup at SS, sign-off             +3.55 ps            +12.74 ps
hold at FF, sign-off              -3.1 ps             +8.07 ps
global route WNS after repair     -19.5 ps            -10.9 ps
router markers                    0 (7 iterations)    0 (7 iterations)
ECO cells, rounds 1 and 2         none                31 and 2 (resized)
slew pins over 0.32 ns at SS      21                  0
clock slew over 60 ps at TT       1                   0
rail shorts                       2                   0
DRC M6.W.3 markers                6                   0
scan ports without buffer         18                  0
clk_core insertion func/shift SS  314.7 / 319.1 ps    321.8 / 326.1 ps
clk_trk insertion func/shift SS   306.6 / 308.5 ps    320.4 / 322.3 ps
clk_core skew SS / FF             60.2 / 51.6 ps      67.9 / 65.9 ps
handoff skew func SS / FF         -25.2 / -38.6 ps    -8.0 / -22.0 ps
drop VDD / VSS (stand-in limits)  2.59 / 2.30%        2.58 / 2.30%
idle ratio                        6.44%               6.35%
SLVT share                        1.96%               2.01%
================================= =================== ===================

Worst paths at SS and FF are in ``runs/016_worst_paths.txt``. The first
full sign-off run on run 016 failed only on the pending rows of the five
items that now pass, and the recorded run followed with those rows
removed (``runs/signoff.csv``).

``make views`` on the final database wrote 18 files in 36 minutes
(``runs/016_views.sha256``), and ``make views-check`` passed at SS, TT
and FF (70 figures of two engines on the ring, each within 5 ps of the
recorded sign-off run); ``make views-check-fault`` caught a fast model
under the slow name.

6. Not Checked
==============

The power and ir checks did not run on the specification's limits (see
section 2). Mutant 12 still survives the mutant step.
