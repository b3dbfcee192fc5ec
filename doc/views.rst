=================================
Acquisition Engine Hand-off Views
=================================

1. Views
========

``acq_engine`` is handed to chip integration as one hardened block, which
the modem places twice. ``make views`` cuts its views from the routed
database that sign-off judged, ``build/flow/8_final.odb``, and writes them
into ``build/views``, or into the folder given as ``VIEWS``. make does not
rebuild the database for this, because a rebuilt database is not the one
signed off. The GDS, DEF and SPEF are copies of the final stage's files,
byte for byte. Every other view is written from the database in OpenROAD,
in one session for each corner. The table lists the delivered files.

================================= ===================================================
File                              Content
================================= ===================================================
``acq_engine.gds``                layout as signed off
``acq_engine.lef``                abstract (section 2)
``acq_engine.v``                  gate-level netlist without fill and tap cells
``acq_engine_physical.v``         gate-level netlist with fill and tap cells and
                                  supply connections
``acq_engine.def``                placed and routed design
``acq_engine.spef``               extracted parasitics
``acq_engine_<corner>.lib``       timing model, functional mode (section 4)
``acq_engine_<corner>_early.lib`` timing model for hold, functional mode
``acq_engine_func_<corner>.sdc``  functional constraints (section 5)
``acq_engine_shift_<corner>.sdc`` scan shift constraints
``acq_engine_views.sha256``       SHA-256 of every file above and of the database
================================= ===================================================

The corners are those of the standard-cell libraries, as the next table
gives. The kit has one set of extraction rules, so one SPEF serves all
three. The SRAM macros have a typical timing view only and no layout, so
they are empty cells in the GDS.

====== ======= =========== ===================================
Corner Supply  Temperature Use
====== ======= =========== ===================================
SS     0.63 V  100 C       setup, power, static drop
TT     0.70 V  25 C        clock slew
FF     0.77 V  0 C         hold
====== ======= =========== ===================================

2. Abstract
===========

The abstract is a block of 280.044 by 188.190 um. Every signal pin is a
shape 0.024 um wide at the block edge, on M4 at the west and east edges
and on M5 at the north and south edges. The table gives the pins of each
edge.

===== ===== ==== ================================================================
Edge  Layer Pins Ports
===== ===== ==== ================================================================
west  M4    66   ``smp_data``, ``smp_valid``, ``smp_start``
east  M4    87   ``hof_*``, with ``hof_lost``
north M5    20   ``ring_in_*``, ``ring_out_*``, ``clk_ring``, ``rst_ring_n``
south M5    39   ``clk_core`` (at the middle), ``clk_trk``, ``clk_scan``,
                 ``rst_core_n``, ``rst_trk_n``, ``test_mode``, ``scan_en``,
                 ``scan_in``, ``scan_out``
===== ===== ==== ================================================================

``VDD`` and ``VSS`` are pins on the M9 straps, 13 of each, 1.6 um wide at a
pitch of 21.6 um and running north to south across the core. The abstract
obstructs the whole outline on M1 to M9 and on the threshold-voltage
layers, so the chip routes nothing across the block and reaches each pin
at its shape.

3. Netlists
===========

``acq_engine.v`` holds the logic of the routed database: every standard
cell, the 20 SRAM macros and the tie cells, with no supply pins. It is the
netlist for simulation and for timing with ``acq_engine.spef``.
``acq_engine_physical.v`` adds the 706,384 fill cells and 7,213 tap cells
and connects ``VDD`` and ``VSS`` on every cell, for LVS at the chip level.

4. Timing Models
================

4.1 Writing
-----------

One Liberty model is written for each corner, of the functional mode, by
``write_timing_model`` in an OpenROAD session that holds that corner
alone, because with several corners loaded the fast model takes the slow
clock-to-output. The session reads the final database, its SPEF and the
hand-off constraints of the corner (section 5) without their driving
cells, since ``write_timing_model`` counts the driving cell of a clock port
into every arc. Each data input takes instead the slew that its
``BUFx4_ASAP7_75t_R`` driver gave in the block, so that the model's checks
hold for the budgeted driver. ``VDD`` and ``VSS`` are supply pins at the
corner's voltage.

4.2 Derates
-----------

``write_timing_model`` sets the derates aside, so its arcs are those of a
nominal block. The clock-to-output and clock tree arcs are delivered
nominal, because the chip's own 5% derate reaches them as it reaches any
cell. The setup and hold values at the inputs are checks, which a delay
derate does not reach, so each is raised by the slack that the block's
derates take from that input. The table gives the largest change at each
corner.

====== ================= =================================
Corner Input checks (ps) Early outputs lowered by (ps)
====== ================= =================================
SS     28.7              23.8
TT     20.0              16.4
FF     16.2              12.1
====== ================= =================================

4.3 Hold at the Outputs
-----------------------

The model holds only the latest path to each output. ``_early`` is the
same model with each output arc lowered by the nominal spread between the
latest and the earliest arrival at that output, and it is read as the min
library of the corner:

.. code-block:: tcl

   read_liberty -max acq_engine_SS.lib
   read_liberty -min acq_engine_SS_early.lib

Read alone, the first model overstates the hold slack at an output by that
spread, by up to 23.8 ps at SS (section 4.2).

5. Constraints
==============

5.1 Files
---------

The hand-off constraints are plain SDC, one file for each mode and corner,
and source no script. ``flow/handoff_sdc.tcl`` writes them from the
project's own, ``constraints/acq_engine_func.sdc`` and
``acq_engine_shift.sdc``. It reads the project file on the final database
in a session of the corner, after the SPEF as sign-off does, writes what
the timer holds with ``write_sdc``, and sorts that into sections, with
whole buses as ``name[*]``. Times are in ps and loads in fF. The exceptions
and their reasons are those of the Acquisition Engine Timing Constraints,
section 3. OpenSTA passes no clock edge through a clock gate whose test
enable is held at 1, so the generator reads the gates' clock arcs without
their ``when`` condition, as sign-off does, and the shift files count
every gated register.

``clk_trk`` is a clock of 2,000 ps on its own port, as in the project
file, and its rising edges fall on rising edges of ``clk_core``, so the two
are timed as related clocks. The generator stops if the project file
breaks that ratio or alignment. A generated clock would state the ratio
outright, but the block holds no path from ``clk_core`` to ``clk_trk``, and
OpenSTA then warns that the generated clock has no source path (STA-1062).

5.2 Budget Clocks
-----------------

Every port budget counts from the mean arrival of its clock at the
block's registers. The project file refers each budget to the register
nearest that mean (Acquisition Engine Timing Constraints, section 1), which
a chip team cannot resolve in a black box. In the hand-off file each
budget counts instead from a budget clock, a virtual clock of the same
period whose latency is the early and late arrival at that register, with
the 5% derates. The table gives these latencies in picoseconds.

========== ====== ===== ===== =====
Clock      Corner Mean  Early Late
========== ====== ===== ===== =====
clk_core   SS     272.4 250.7 294.2
clk_core   TT     215.1 198.3 231.9
clk_core   FF     186.3 172.4 200.2
clk_trk    SS     288.5 267.1 309.8
clk_trk    TT     219.3 203.4 235.1
clk_trk    FF     181.6 168.9 194.3
clk_ring   SS     145.4 134.2 156.7
clk_ring   TT     110.4 102.4 118.6
clk_ring   FF     92.4  85.7  99.1
clk_scan   SS     276.7 254.4 299.0
clk_scan   TT     217.3 200.2 234.4
clk_scan   FF     187.6 173.7 201.4
========== ====== ===== ===== =====

Exceptions between two clocks cover their budget clocks too.

5.3 Check
---------

Each file is read again in a session of its own, and the worst setup and
hold slack from or to every port bus is compared with that of the project
file. Two differences are expected. A budget clock, like any ideal clock,
takes its early latency for the setup capture at an output and its late
latency for the hold capture, where the project's reference register gave
its late arrival to the setup capture and its early arrival to the hold
capture. Every output figure is therefore lower by the clock's spread, for
example 42.7 ps for ``clk_trk`` at SS. The reset bound, set with
``-ignore_clock_latency``, leaves out the budget clock's latency, which
the reference register's arrival counted as data, so the reset figures are
higher by the late latency. Every figure of both modes at the three
corners was within 0.5 ps of its expected value.

6. View Check
=============

6.1 Two Engines on the Ring
---------------------------

``make views-check`` reads the views of each corner in a fresh OpenROAD
session and times two engines in series on the ring, as the modem places
them (Acquisition Engine Integration Notes, section 4). Node 0 takes
``ring_in`` from the pair's ports, its ``ring_out`` drives ``ring_in`` of
node 1, and node 1 returns ``ring_out`` to the pair's ports. The clocks,
resets and test controls are shared, and each node has its own sample,
handoff and scan ports. The pair is a netlist written from the abstract's
pins and bound to the abstract and to the two models of the corner, as
max and min libraries. The hand-off constraints of the corner are read in
a safe interpreter that records plain SDC commands only, then given again
with each node's ports mapped to the pair's. The derates of the block's own
cells are left out there, because the model's checks hold them. The link
nets carry the 4 fF of the output budgets on top of the input pins of
node 1.

Before timing, the check holds the views to their list of sums and the
database and GDS of that list to those of the sign-off report. It checks
that every signal pin of the abstract is on its edge and layer, that
``clk_core`` lies within 1 um of the middle of the south edge, that
``VDD`` and ``VSS`` are on M9, that M1 to M7 are obstructed, and that the
abstract and the model have the same pins.

6.2 Figures
-----------

For each budgeted bus of each node the check takes the worst setup and
hold slack on the views. It compares that with the block figure, which is
the same slack timed with the project constraints on the final database
when the views were written, plus the offset of section 5.3. The block
figures are
held to sign-off's own report of the mode and corner. An output is an
endpoint there, so its figure must be equal. Sign-off keeps only the worst
path of each endpoint, so its figure for an input bus may be higher than
the block figure, never lower. At every corner 32 of the 33 block figures
equal sign-off's within 0.5 ps, and the last, setup from
``ring_in_valid``, lies below sign-off's endpoint figure.

Each bit of the ring link is compared with the two port paths that it
joins, the output path of node 1 and the input path of node 0, which are
those of the same model, taken with one transition. The expected setup
slack is their sum less the ``clk_ring`` period and setup uncertainty,
plus both maximum budgets and the budget clock's spread. The expected hold
slack is their sum plus the hold uncertainty and the spread, less both
minimum budgets.

6.3 Tolerance
-------------

A figure passes within 5 ps of its expected value. The tolerance covers
what a model can't hold. Its input checks are single values at one input
slew, and its output arcs are tables over load, while sign-off times each
path at its own slew and load. The largest such difference was 1.6 ps. The
faults that the check is there to find are several times larger. A model
without the raised input checks is off by up to 28.7 ps at SS, one read
without its early library by up to 23.8 ps, and a model of the wrong
corner by 200 ps or more at the outputs. The table gives the largest
difference at each corner, in picoseconds.

====== ======= ===== ===== ====== ====== ===== =====
Corner Figures Input Input Output Output Link  Link
               setup hold  setup  hold   setup hold
====== ======= ===== ===== ====== ====== ===== =====
SS     70      1.6   1.4   1.4    1.5    0.5   0.2
TT     70      1.1   1.0   1.0    1.0    0.4   0.2
FF     70      1.0   0.9   0.8    0.8    0.3   0.2
====== ======= ===== ===== ====== ====== ===== =====

``make views-check-fault`` copies the views, puts the fast model in place
of the slow one under the slow name, as a hand-off of the wrong corner
would, and expects the check of the copy to fail on its timing figures.

6.4 What Is Not Checked
-----------------------

The check times the functional mode only, and no model of the scan shift
mode is delivered. The GDS, DEF and SPEF are checked by their sums against
the database and the sign-off report, not read. The link is compared with
the port paths of the same model, so a fault common to both shows in the
port figures alone.

7. Make Targets
===============

The table gives the targets and their run times on the final database of
run 015e, with four threads.

======================== ========================================================== ========
Target                   Action                                                     Time
======================== ========================================================== ========
``views``                constraints, their checks, models, abstract, netlists and  36 min
                         list of sums
``views-check``          two engines on the ring at SS, TT and FF                   7 s
``views-check-fault``    the check on a copy with the wrong slow model              2 s
======================== ========================================================== ========
