==============================================================
Run 023: ``make signoff`` End to End on a Fresh Clone
==============================================================

1. Inputs
=========

Run 023 rebuilt release 1.0 and then the release 1.1 ECO from committed
files alone. A fresh clone of commit c3b7593, with an empty ``build``
folder, ran ``make signoff`` once, at the thread counts pinned in the
flow scripts and with the defaults of ``mk/signoff.mk`` and
``mk/eco_layout.mk`` (release sign-off at ``SIGNOFF_J`` = 4, ECO sign-off
at ``ECO_SIGNOFF_J`` = 8, no ``--record``). Nothing else ran on the
machine. Between c3b7593 and 34b6fa9, the commit of run 022's release
views, only the README and the run 022 record changed.

``make signoff`` first builds release 1.0 to ``8_final.odb``. It then
runs two halves side by side: release 1.0's sign-off and own checks
(``make signoff-release``), and the ECO's source patches, synthesis,
layout stage, sign-off and own checks (``make eco-signoff-all``). Each
half writes its own log, and the exit status is that of both.

2. Stage Times
==============

The table gives each stage's end, from the dates of its outputs, and its
length. The run started at 01:14:28 and ended at 06:04:17.

=================================== ======== =========
Stage                               Ends     Length
=================================== ======== =========
synthesis, floorplan, grid, scan    01:18:50 4.4 min
placement                           01:44:31 25.7 min
scan stitching                      01:47:16 2.8 min
clock tree                          01:57:38 10.4 min
global routing                      02:10:12 12.6 min
detailed routing and extraction     02:44:35 34.4 min
ECO round 1 and extraction          03:12:54 28.3 min
ECO round 2                         03:34:19 21.4 min
final database, SPEF and GDS        03:38:15 3.9 min
release half: ``signoff run``       04:42    64 min
release half: own checks and faults 05:28:15 46 min
ECO half: patches and synthesis     03:39:56 1.7 min
ECO half: edit and global route     03:44:55 5.0 min
ECO half: detailed route, final     04:23:38 38.7 min
ECO half: ``signoff run``           05:20    57 min
ECO half: own checks and faults     06:04:17 44 min
=================================== ======== =========

Release 1.0's flow took 143.8 minutes, and ``make signoff`` 289.8
minutes in all, against about 4.7 hours estimated from the stage times
of runs 019 and 022. ``make signoff`` ended with status 0: its log has
no make error line, and each half printed its verdicts.

3. Results
==========

Release 1.0's ``7_route.odb`` and ``8_final.odb`` have the SHA-256 of
run 016's, and the ECO's ``8_final.odb`` that of run 022's:

.. code-block:: text

   release 1.0  8_final.odb  c480840c9d23...  (run 016: c480840c9d23...)
   release 1.1  8_final.odb  1b481c0ffe5f...  (run 022: 1b481c0ffe5f...)
   SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS acq_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both record checks compared 20 figures with ``runs/signoff.csv`` and
passed, so the figures of runs 018 and 022 are repeated: setup +12.74 ps
at SS in both, hold +8.07 ps at FF in release 1.0 and +7.42 ps in the
ECO, 176.7 and 176.8 mW. The ECO's frozen check passed 7 of 7 (46 clock
tree and 80 placement changes allowed by its ``except`` list) and its
goals 4 of 4.

Release 1.0's own checks passed on the rebuilt database: clock report at
SS and FF in both modes, four-state reset, gate-still, handoff latency
(10 and 9 cycles), ring pair, SLVT share 2.01% of 118,808 cells, port
timing, power and drop (2.58% VDD), idle ratio 6.35%, and scan shift
through all 16 chains (18,325 scan flops). Every fault target was
caught: reset, gate-still, handoff latency, port timing, ring pair,
scan shift (chain 7) and idle ratio.

The ECO's own checks passed on its database: scan shift through all 16
chains (18,371 scan flops), with its fault caught on chain 4; both cone
faults caught; clock report at SS and FF in both modes; SLVT share 2.03%
of 119,421 cells; idle ratio 6.46% (3.644 of 56.444 mW standard-cell
power at SS).

The hand-off views are not part of ``make signoff`` and were not cut
again in this run; release 1.1's views stand as written in run 022
(``runs/022_views.sha256``), from the database that this run rebuilt
with the same SHA-256.
