=============================================
Run 017: Rebuild of Run 016 on a Fresh Clone
=============================================

1. Inputs
=========

Run 017 is ``make signoff`` on a fresh clone of commit 4a27c8d, whose
flow is that of run 016 (commit e23bace) and whose RTL is frozen at
9f5ac48. The clone's ``build`` folder started empty, and every stage ran
at the thread counts pinned in the flow scripts (8, and 12 for routing
and the ECO rounds). Run 016 had been built stage by stage over two
sessions, with one hand refresh of a stamp, so this run shows whether
the committed files alone give the same design.

2. Stage Times
==============

The table gives each stage's end, from the dates of its outputs, and its
length.

=================================== ======== =========
Stage                               Ends     Length
=================================== ======== =========
synthesis                           01:26:29 1.8 min
floorplan, grid, scan swap          01:28:22 1.9 min
placement                           01:49:57 21.6 min
scan stitching                      01:52:39 2.7 min
clock tree                          02:03:06 10.5 min
global routing                      02:14:20 11.2 min
detailed routing and extraction     02:48:01 33.7 min
ECO round 1 and extraction          03:13:48 25.8 min
ECO round 2                         03:32:16 18.5 min
final database, SPEF and GDS        03:36:06 3.8 min
``signoff run``                     04:04:16 28.2 min
clock report and own checks         04:35:13 31.0 min
=================================== ======== =========

The run started at 01:24:43 and took 190.5 minutes (``time`` gave real
190m29.8s), and ``make signoff`` exited with status 0.

3. Results
==========

Every database from synthesis to the final one is the same file as run
016's: ``1_synth.v``, ``2_floorplan.odb``, ``5_stitch.odb``,
``6_cts.odb``, ``7_global.odb``, ``7_route.odb``, ``7_eco.odb``,
``7_eco2.odb``, ``8_final.odb`` (SHA-256 c480840c...), ``8_final.v``
and ``8_final.def`` compare equal byte for byte. ``4_place.odb``
differs in 3 bytes of 62.6 MB, its reports are the same, and the stitch
stage that reads it writes the same database, so the difference does
not reach the design. The SPEF files differ only in their ``*DATE``
line. The GDS differs in 1,096 bytes, its date stamps, and KLayout's
layout compare finds the two layouts identical (138 cells). The hand-off
views of ``runs/016_views.sha256`` therefore hold for this run except
for the GDS's sum, which changes with its date.

The sign-off run ends as run 016's did:

.. code-block:: text

   PASS  faults       2 of 2 items passed, 13 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... setup_slack_ns=0.012744 hold_slack_ns=0.008071 ...
   SIGNOFF OPEN acq_engine (not signed off): 28 passed; open: power, ir;
   not applicable: frozen, antenna, rebuilt, levels

The table compares the main figures.

=========================== ============ ============
Figure                      Run 016      Run 017
=========================== ============ ============
Setup slack, SS             +12.74 ps    +12.74 ps
Hold slack, FF              +8.07 ps     +8.07 ps
Cell area                   18,102 um2   18,102 um2
Wire length                 6.0859e5 um  6.0859e5 um
Die area                    52,701 um2   52,701 um2
Chunk time                  1,024        1,024
Stand-in drop, VDD / VSS    2.58% 2.30%  2.58% 2.30%
Idle ratio                  6.35%        6.35%
SLVT share                  2.01%        2.01%
=========================== ============ ============

The project's checks in ``make signoff`` all passed on the clone: the
floorplan check, the clock report at SS and FF in both modes, the
four-state reset check, handoff latency (10 and 9 cycles), the ring
pair, SLVT share (2.01%), the stand-in power and ir checks (power 6 of
6, ir 2 of 2), the idle ratio, the drop map and the scan shift (16
chains, 18,325 flops, 1,162 bits). Each fault target was caught: the
reset fault, the lowered latency limit, the wrong ring byte, the tied
scan input of chain 7, and the two idle-ratio cases.

The layout picture and the drop map that make wrote differed in bytes
from the committed ones, which had been cut to a few colours by hand,
although ImageMagick finds no pixel changed after the same cut. The
final stage and the drop-map target now cut them to 64 colours without
date chunks, so a rebuild writes the committed files (commit fd31c51,
checked by rerunning the final stage of run 016, which gave the same
database).

4. Not Checked
==============

The clone is at commit 4a27c8d, so ``make gate-still`` and ``make
port-timing``, which came later, did not run in it. Both ran on run
016's database, which is the same file. The clone shared the machine
and its caches with the working tree, but no file of the working tree's
``build`` folder was read. The release bars were tried on run 016
(``runs/016_release_try.txt``) and fail only on the two tool rows.
