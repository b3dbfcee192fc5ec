======================================
Release 1.1 Detection
======================================

1. Design
=========

Release 1.1 adds the detection flag of the Acquisition Engine Interface,
section 4.4: the THRESH register at address 0x03 and STATUS bit 2,
DETECT. Release 1.0's RTL, testbench and cases stay as they are. The
changes are patches in this folder, which ``make eco-src`` applies to a
copy in ``build/eco/src``, and ``eco/design.json`` names the patched
files. The testbench patch ``detect_tb.patch`` is written from the
Interface alone, without reference to the RTL patch.

2. Reference Model
==================

``model/acq_model.py`` gives the rule as ``detect(peak, mean, thresh)``
and the STATUS value of a read as ``status(n, detected)``, where the
register access follows edge H + n. Release 1.0's outputs are unchanged,
and ``model/test_model.py`` checks the rule against the ratio
``peak / mean >= thresh / 4`` over every THRESH and a set of peaks and
means that includes the 16-bit limits.

``model/gen_detect_cases.py`` writes five cases into ``tests/cases``,
beside release 1.0's. The first three carry the UW alone at the planted
delay, with Gaussian noise over the whole frame and no data symbols, so
that the noise sets the grid mean and the peak stands far above it. The
generator searches the noise seeds for a frame whose peak and mean meet
the rule exactly at a THRESH of 128 or more. ``detect_wide`` has a UW of
all symbols 1 + j and a frame of 32-sample blocks, each at full scale
and a random phase, so that every delay correlates and the mean reaches
2,236 at N = 4.

``detect_large`` takes the same UW and puts every block at a corner of
full scale, in a fixed sequence of quadrants that repeats after eight
blocks. Neighbouring blocks differ by 90 degrees at most, so that a delay
straddling two blocks still correlates well, and the mean reaches 6,396
at N = 8. Sixteen blocks whose phase advances by the half-bin rotation
gather their segment sums in bin 0 and give a peak of 29,144. The
generator stops with an error unless the mean has 13 bits, 4 x peak and
the product at both boundary thresholds have 17 bits, and the product at
THRESH 0xFF has 21. The table lists the cases.

================= ===== === ===== ==== ============== =========================================
Case              Delay Bin Peak  Mean THRESH, DETECT Purpose
================= ===== === ===== ==== ============== =========================================
``detect_equal``  2345  3   1071  21   0xCC 1, 0xCD 0 4 x peak equals THRESH x mean (4,284)
``detect_below``  5678  10  950   21   0xB5 0, 0xB4 1 4 x peak one below THRESH x mean (3,801)
``detect_strong`` 7001  1   857   13   0xFF 1         peak above 63.75 means
``detect_wide``   6432  7   8732  2236 0x0F 1, 0x10 0 mean of 12 bits and 4 x peak of 16 bits,
                                                      at N = 4
``detect_large``  3137  0   29144 6396 0x12 1, 0x13 0 mean of 13 bits, 4 x peak of 17 bits
                                       0xFF 0         (116,576) against 115,128 and 121,524,
                                                      and 1,630,980 at 0xFF, at N = 8
================= ===== === ===== ==== ============== =========================================

``detect_equal`` and ``detect_below`` share one UW. Each folder holds
``frame.hex``, ``uw.hex`` and ``expect.hex`` in release 1.0's format and
``detect.hex``, one THRESH and the DETECT that the model gives for it on
each line. The testbench checks every pair against its own copy of the
rule. ``make ci-model`` regenerates both sets of cases and compares them
with ``tests/cases`` byte for byte. Release 1.0's testbench names its
cases one by one and never reads these folders.

3. Testbench Changes
====================

Release 1.0's checks are kept, and the following were adapted where
release 1.1 differs:

- A check that expects STATUS to read DONE also expects DETECT, as the
  THRESH copied for the last handoff gives it. With THRESH at 0 this is
  DETECT = DONE, so release 1.0's runs expect 0x06 after a handoff.
- Address 0x03 is no longer unlisted. The two lists of unused addresses
  take 0x13 in its place, and THRESH joins the register model as a
  read-write register with reset value 0. The ``ring`` run's write of
  0x5A to every address from STATUS to RES_IM2 now lands in THRESH and is
  read back.
- ``load_registers`` also writes THRESH where the model differs from the
  case's THRESH, which is 0 for every release 1.0 case, so random ring
  traffic in ``rst_min`` cannot leave a threshold behind.
- ``+test`` takes a list separated by commas. The tests of a list run one
  after another, each later one from a core reset as after power-on, with
  the sum of their watchdogs. ``ties,n8``, ``ring,rst_ring``,
  ``rst_core,detect_large`` and ``rst_trk,compare`` run this way, because
  the sign-off command accepts at most 12 runs.

4. Runs
=======

The table lists the runs of ``eco/design.json``. The first ten hold
release 1.0's runs, with THRESH left at 0.

================================ ===============================================================
Plusargs                         Checks
================================ ===============================================================
``+test=workload``               as release 1.0
``+test=cases``                  as release 1.0
``+test=ties,n8``                release 1.0's ``ties`` and ``n8`` in one simulation
``+test=lost``                   as release 1.0
``+test=ring,rst_ring``          release 1.0's ``ring`` and ``rst_ring`` in one simulation
``+test=rst_core,detect_large``  release 1.0's ``rst_core``, then ``detect_large`` at its three
                                 pairs, with THRESH read back after the last
``+test=rst_trk,compare``        release 1.0's ``rst_trk``, then the steps of section 7
``+test=rst_min +seed=1``        as release 1.0
``+test=rst_min +seed=2``        as release 1.0
``+test=scan_clock``             as release 1.0, with THRESH read at its reset value
``+test=detect``                 THRESH reset value, read back of 0xA5, 0x5A, 0xFF, 0x01 and
                                 0x80, and 0 after ``rst_core_n``. ``fwd`` at 0x14 (1) and
                                 ``noise`` at 0x14 (0). STOP on the parked engine keeps 0x06 and
                                 0x02, START after a detecting handoff reads 0x01, and STOP
                                 while running reads 0x00, also a frame later and after a
                                 second STOP. ``noise`` started at 0xFF with 0x00 written while
                                 busy gives 0, and the next start, at 0x00 with 0xFF written,
                                 gives 1. ``lane6`` at 0xFF (0), whose THRESH x mean of 73,695
                                 needs 17 bits. Every pair of the first four detection cases, with
                                 ``rst_core_n`` on the parked engine after ``detect_strong``
                                 (0x06 to 0x00). Then the timed steps of section 5.
``+test=detect_window``          STATUS reads in every ``clk_core`` cycle from H - 1 to H + 11
                                 against the table of the Interface, section 4.4, and the
                                 change of RES_PEAK0 at H (section 6)
================================ ===============================================================

5. Timed Steps of the detect Run
================================

H is the ``clk_core`` edge that loads the handoff register. The testbench
knows it exactly, as ``tb + 40 + 1023 + 8`` (Acquisition Engine
Specification, section 5.2), and can move it by whole cycles with gaps in
the sample stream. A CTRL write whose byte 2 is sampled on the
``clk_ring`` edge just after H - 10 starts the engine at H + 4 to H + 6,
by the START latency of the Interface, section 3.3. The steps run on
``detect_equal`` and are listed below in their order. A STOP that ended
the compare early would leave DETECT at 0, so the handoff that it meets
detects, and so does the one that ``hof_lost`` abandons.

============================== ============================================================
Step                           Expected
============================== ============================================================
START placed in the compare    ``hof_valid`` on time, STATUS 0x01 in four reads, and the
of a handoff at 0xCD (0)       restart hands off with 0xCC, written while busy
STOP placed in the compare of  the compare finishes, STATUS 0x06, and 0x06 a frame later
that handoff (1)
``hof_lost`` on the ``tv``     STATUS 0x01 in four reads, and the restart hands off with
edge of a handoff at 0xCC (1)  0xCD, written while busy
``rst_core_n`` asserted after  STATUS 0x00, THRESH and RES 0, and STATUS 0x00 a frame later
``tv + 1``
``rst_core_n`` asserted after  acting on H + 8 or H + 9, with the same checks
H + 6 (THRESH 0)
============================== ============================================================

6. Handoff Window of the detect_window Run
==========================================

The run alternates ``detect_equal`` (DETECT 1) and ``detect_below``
(DETECT 0), so every handoff changes DETECT and RES_PEAK0. THRESH steps
down from 0xCC for ``detect_equal`` and up from 0xB5 for
``detect_below``, by one more at each of their acquisitions up to eight,
so the compare meets 4 x peak within a few units at nine thresholds of
each case. From the last beat of the final window to H + 400 it reads
STATUS back to back, and one read of each acquisition is placed on a
chosen ``clk_ring`` edge. Every read must return 0x01 or the final
value, must not return to 0x01 after the final value, must return 0x01
if its response left before H + 10, and must return the final value if
its byte 2 was sampled after H + 10.

A read's register access comes a fixed number of ``clk_core`` edges
after byte 2 in this testbench, since the two clocks keep one phase. The
run finds that number by bisection on the placed reads and then places
one read for every edge from H - 1 to H + 11, each judged exactly by the
Interface's table. Two more acquisitions read RES_PEAK0 with the access
after H - 1 (old value) and after H (new value). Because RES changes at H
by the Interface, these tie the change of STATUS to edge H + 10. On the
patched RTL the access follows byte 2 by 13 edges, found in 6
acquisitions, and the run makes 209 STATUS reads over 17 handoffs.

7. Steps of the compare Run
===========================

The run judges requests and resets that meet the compare, on
``detect_equal`` and ``detect_below`` at N = 1. tv is the ``clk_trk``
edge at which ``hof_valid`` rises, H + 1 or H + 2 by the phase of the
sample stream. The ``hof_lost`` requests of the chain below fall on
tv + 2 to tv + 8 with tv at H + 1, and again after one gap cycle has
moved tv to H + 2, so they meet every ``clk_trk`` edge after tv up to
H + 10, in both phases. The ``detect`` run's request falls on tv itself.
Every compare that such a request abandons would detect, so a compare
that went on past the restart would raise DETECT under BUSY. A STOP is
placed as in section 5, and a reset is asserted just after the
``clk_core`` edge given. The ring reset is held for 60 ns, 20 ns over
its minimum, so that a whole write of THRESH falls inside it. The steps
are listed below in their order, and the run ends with a read of every
register.

================================= ==========================================================
Step                              Expected
================================= ==========================================================
``hof_lost`` on H + 3 to H + 10,  STATUS 0x01 in two reads after each request, and the last
one edge in each of eight         restart hands off with 0xCD (0), written while busy
handoffs in a chain, at 0xCC (1)
STOP with byte 2 after H - 13,    STATUS 0x02 after the handoff and a frame later
acting at H + 1 to H + 3,
``detect_below`` at 0xB5 (0)
STOP with byte 2 after H - 7,     STATUS 0x06 after the handoff and a frame later
acting at H + 7 to H + 9,
``detect_equal`` at 0xCC (1)
``rst_ring_n`` after H - 30,      no ring output during the reset and no response to the
``detect_equal`` at 0xCC (1),     write. In the first cycle after the reset, STATUS 0x06,
with a write of THRESH inside it  with THRESH, CONFIG and RES unchanged
``rst_ring_n`` after H + 2,       as above, with STATUS 0x02
``detect_below`` at 0xB5 (0),
with the same write
``rst_trk_n`` after H - 3,        one ``hof_valid`` with its data, the request dropped,
``detect_below`` at 0xB4 (1),     STATUS 0x06, and THRESH, CONFIG and RES unchanged
with ``hof_lost`` inside it
``rst_trk_n`` after H + 3,        as above, with STATUS 0x02
``detect_equal`` at 0xCD (0),
with ``hof_lost`` inside it
both resets after H + 1,          the checks of both, with STATUS 0x06
``detect_equal`` at 0xCC (1)
================================= ==========================================================

8. Results
==========

The runs below were made by ``signoff run`` 1.6d on
``signoff/acq_engine_eco.toml`` (groups design, bench, coverage and
mutants, four jobs) on the patched RTL. Every run passed. The wall times
add up to 34 s and vary from one such run to the next, because the runs
share the machine with the mutant jobs.

================================= ============== ======== ======
Plusargs                          Simulated (us) Wall (s) Result
================================= ============== ======== ======
``+test=workload``                101            0.59     pass
``+test=cases``                   374            2.43     pass
``+test=ties,n8``                 410            2.84     pass
``+test=lost``                    251            1.80     pass
``+test=ring,rst_ring``           126            1.34     pass
``+test=rst_core,detect_large``   902            6.80     pass
``+test=rst_trk,compare``         930            6.46     pass
``+test=rst_min +seed=1``         61             0.41     pass
``+test=rst_min +seed=2``         61             0.35     pass
``+test=scan_clock``              26             0.01     pass
``+test=detect``                  955            6.30     pass
``+test=detect_window``           669            5.06     pass
================================= ============== ======== ======

The workload run reports ``FIGURE chunk_cycles 1024``. Line coverage
(915 of 917) and branch coverage (325 of 326) passed. The mutant check
passed, with the counts in the table. The survivors are release 1.0's,
described in the Acquisition Engine Testbench, section 5. Of the draw,
only mutant 106 (THRESH selected for every write) lies in the new logic,
and the ``scan_clock`` run catches it.

======= ====== ====== ======== ==================
Draw    Drawn  Caught Required Survivors
======= ====== ====== ======== ==================
all     30     28     26       12, 24
control 20     18     14       99, 100
======= ====== ====== ======== ==================

No drawn mutant lies in the product or the compare sequencer, so two
faults were planted there in a scratch copy of the patched RTL. The
table gives the run that catches each. The testbench without the
``detect_large`` and ``compare`` runs passed all twelve of its runs on
the first fault, and its ``detect``, ``detect_window`` and ``lost`` runs
on the second.

=============================== ================================= ============================
Fault                           Caught by                         Failing check
=============================== ================================= ============================
bit 12 of the product's upper   ``+test=rst_core,detect_large``   STATUS 0x06 for 0x02 at
half stuck at 0                                                   THRESH 0x13
a start abandons the compare    ``+test=rst_trk,compare``         STATUS 0x05 for 0x01 after
only with four or more cycles                                     ``hof_lost`` on H + 5
left
=============================== ================================= ============================

9. Known Weaknesses
===================

- The number of ``clk_core`` edges from byte 2 of a read to its register
  access is measured by the ``detect_window`` run, not stated by the
  Interface, and the run takes it to be the same for every read.
- Every run keeps release 1.0's clock phases: each ``clk_ring`` edge
  falls 0.641 ns after a ``clk_core`` edge, and the ring period is
  exactly ten ``clk_core`` cycles. The ``detect_window`` run depends on
  this. A fault that toggles a bit of the held read data in every cycle
  passes every run for the same reason, since the ring end samples it
  after a fixed number of cycles.
- Where a START or STOP takes effect in the compare is not visible at
  the ports. The ``detect`` and ``compare`` runs place them by the START
  latency of the Interface, section 3.3, STOP at three points of the
  compare, so a STOP that acted after H + 10 would pass without having
  met the compare.
- BUSY cannot be read between a STOP in the compare and H + 10. The node
  holds the STOP's packet until the last byte of its response has left,
  so the next request's byte 2 arrives at least six ``clk_ring`` cycles
  after the STOP's, which is at least 44 ``clk_core`` cycles after the
  STOP acts by the START latency. The compare has at most nine cycles
  left by then. At the clock rates of the Interface, section 1, BUSY over
  that interval is not visible at the ports, and only the value after
  H + 10 is judged.
- ``rst_core_n`` at its minimum length outlasts the compare, so whether
  it clears the compare itself, rather than the compare ending inside
  the reset, cannot be seen. Nor can the reset value of the THRESH copy,
  since every compare follows a start.
- The grid mean cannot come near the top of its 16-bit range. The
  segment sums of a delay are at most 4,096 in magnitude, so by
  Parseval's relation its 16 bins average at most 1,024 after the shift
  by four, or about 1,094 with the magnitude approximation, and the mean
  stays below 8,750 even at N = 8. Bits 14 and 15 of RES_MEAN are never
  set by any frame, and bit 13 is set by no case, ``detect_large``
  reaching 6,396. Bit 15 of RES_PEAK needs a grid value of 4,096 in each
  of eight frames and is not set either, so 4 x RES_PEAK reaches 17 bits
  (116,576) and not 18. The largest product judged is 1,630,980.
  Products of 22 bits, which need a mean of 8,225 at THRESH 0xFF, are
  never judged, so a fault that only clears bit 21 or above of
  THRESH x RES_MEAN cannot be seen.
- At ``detect_large`` the products of the two boundary thresholds lie
  1,448 below and 4,948 above 4 x peak. A fault that moves a product of
  that size by less is judged only at the smaller cases' boundaries.
- ``rst_trk_n`` and ``rst_ring_n`` meet the compare at five points
  between H - 30 and H + 3, not in every cycle of it.

10. Layout ECO
==============

The ECO is a scripted stage on a byte copy of release 1.0's final
database (``make eco-final``, ``mk/eco_layout.mk``). Every figure of
this section comes from runs 020 to 022 (``runs/020_detect_eco.rst``,
``runs/022_detect_eco_trunk.rst``), which share the stages up to detailed
routing.

1. ``scripts/eco_json.tcl`` writes the release netlist and the netlist of
   the patched RTL (``make eco-synth``, ``build/eco/1_synth.v``) as JSON,
   and ``scripts/eco_cones.py`` compares their registers against
   ``eco/registers.txt``. It copies the fan-in cone of each new or
   changed register back to the first release register, port, macro pin
   or constant, and refuses any register that the list leaves out and
   whose next state differs (``make eco-cones-fault``).
2. ``flow/eco_detect.tcl`` finds every release object by query, adds the
   cone cells and the new flops, reconnects the changed registers' D
   inputs, sweeps the release cells left without loads, and buffers a
   release net at its driver where new loads lie far from it. Each new
   cell is placed at the mean of the cells on its nets; each new flop
   takes ``clk_core`` from the nearest leaf of the ungated branch that
   clocks mostly ring registers, at most an even share per leaf. Fill is
   removed around the edit and the new cells are legalized with every
   release cell locked.
3. The 46 new flops join scan chain 4 at the link nearest to them, and
   the chain report is written again for the scan shift check.
4. The touched nets lose their wires and are routed again by the
   incremental global router. Slew and load are repaired with a 20%
   margin, and setup (30 ps margin) and hold (10 ps margin) on the new
   paths, on global-route parasitics; setup repair may size or buffer
   new cells only. A second legalization and an incremental global
   route follow, and ``7_detect_global.odb`` is saved.
5. ``flow/eco_route.tcl`` routes the touched nets in detail (eight
   threads), releases and retries pins that the router cannot reach
   (none in runs 020 to 022), fills the gaps and saves ``7_detect.odb``.
   Before it routes, each clock-trunk net with a wire on M6 or M7 gets
   a patch of the rule's full 96 nm width over each of those wires, as a
   FIXED path ahead of its release wire; after routing, the stage checks
   that the router left every trunk wire as it was and puts the saved
   release wires back (section 11).
   ``flow/eco_final.tcl`` writes the final database, DEF, netlist and
   GDS, and the extraction runs in a session of its own.

The slew margin follows an earlier ECO layout, repaired to the limit
itself, which left ten pins of new cells at up to 0.341 ns in the
sign-off's extraction, over the 0.32 ns limit at SS.

============================== ==========================================
Item                           Runs 020 to 022
============================== ==========================================
Registers new / changed        46 / 8 (``map_read[7:0]``, the read data)
Cone cells copied              536
Boundary buffers               52 on 161 release register nets
Repair buffers                 55 for slew and load, 4 for setup
Cells added / removed          693 / 80 (the old read multiplexer)
Release cells resized / moved  0 / 0
Clock gates added              0
Nets routed again              939
Router markers                 0
Sign-off routing check         80 M6 spacing markers in runs 020 and
                               021; none in run 022 (pass)
New paths before repair        setup -272.1 ps (9 endpoints of the
                               product), global route
New paths after repair         setup +35.3 ps, hold +19.3 ps, global
                               route
============================== ==========================================

11. Trunk Wires in the ECO Route
================================

The first two ECO layouts (runs 020 and 021) failed the sign-off's
routing check alone, with 80 metal spacing markers on M6. Each paired a
net that the ECO routed again with an untouched clock-trunk net, 64 nm
apart, where the LEF's spacing table asks 72 nm next to a wire wider
than 33 nm, and the trunk rule draws 96 nm on M6 and M7.

The cause is in how the router reads a wire that it finds in the
database: it takes each segment at the layer's default width (32 nm on
M6), whatever the net's rule. To the router an untouched trunk wire is
32 nm wide, so a new wire two tracks away looks 96 nm from it, while the
drawn spacing is 64 nm. The sign-off's check reads each such wire at its
drawn width. Two probes on run 021's database showed it: the router's
checker found no M6 marker in a box around the markers, and with each
trunk wire on M6 and M7 given a patch of its full width it found them. A
rule spacing raised to 72 nm (run 021) cannot help, since the router
held new wires to the width that it read, not to the rule.

``flow/eco_route.tcl`` therefore gives every trunk net that has a wire on
M6 or M7 (54 nets, 83 wires) a patch of the rule's width over each of
those wires while it routes. The patches come first in the wire, as
FIXED paths, because the router takes a net as fixed when its first path
is; a first try in run 022 with the patches added as routed paths after
the release wire let the router rewrite a trunk net, and the stage
stopped on its own check before saving. After routing, the stage checks
that every release shape of each trunk net is still there and that
nothing new lies outside the patched shapes, and then puts the saved
release wire back, compared shape by shape, so that the trunk keeps
release 1.0's wires. Run 022 routed to 0 markers in 32.7 minutes and the
recorded sign-off run passes every check, routing included.
