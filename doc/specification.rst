======================================
Acquisition Engine Specification
======================================

1. Design
=========

``acq_engine`` finds the timing and the carrier offset of the 256-symbol
QPSK unique word (UW) that opens each 4,096-symbol frame of an E-band
modem. It correlates every half-symbol delay of the frame (8,192 delays)
against the UW in 16 segments, transforms the 16 segment sums of each
delay into 16 frequency bins 7.8125 MHz apart, accumulates the bin
magnitudes over one to eight frames in a power grid, and hands the
strongest grid point to the tracking loops. The modem has one engine per
polarization, and both are copies of this block.

The block is hardened flat in ASAP7 at 1.0 GHz. It holds about 112,000
standard cells and 20 macros: four fakeram7_64x256 for the sample windows
and sixteen fakeregfile_128x64 for the grid. Ports and registers are
specified in the Acquisition Engine Interface.

The datapath runs west to east in one chain of clock regions.

==== ===================== ============== ===================================================
Step Unit                  Region         Work per cycle
==== ===================== ============== ===================================================
1    ``acq_capture``       capture        gather 4 samples, read one 32-sample word
2    ``acq_corr_lane`` x 8 correlator     one 16-symbol UW segment per lane
3    ``acq_fft16`` x 8     transform      one bin per lane
4    ``acq_accum``         accumulation   magnitude and read-modify-write of 8 grid points
5    ``acq_peak``          ungated        running maximum, grid sum, winner, handoff
\-   ``acq_seq``           ungated        engine state, region enables, park and restart
\-   ``acq_ring``          ungated, ring  ring node, register bank, UW register
==== ===================== ============== ===================================================

2. Operation
============

2.1 Acquisition
---------------

An acquisition starts on a ring START or on a ``hof_lost`` request while
the engine is parked. The engine then waits for the next beat with
``smp_start``, which becomes beat 0 of frame 0. With ``N`` frames per
chunk (CONFIG.FRAMES + 1), the acquisition lasts ``16N`` frames. Frame
``f`` (0 to ``16N-1``) serves chunk ``c = f div N``, which holds the
delays ``512c`` to ``512c+511``. The first frame of a chunk
(``f mod N = 0``) writes its grid points, later frames add to them, and
the final frame (``f mod N = N-1``) also feeds the peak search. After the
final frame of chunk 15 the winner is handed off and the engine parks,
with the four regional clocks stopped, until it is started again.

2.2 Capture
-----------

Frame ``f`` captures its chunk's window into window ``f mod 2``: the
1,024 samples from sample ``512c`` of the frame onward, which are the
samples that the chunk's delays touch. They arrive in beats ``128c`` to
``128c+255``. For chunk 15 the window runs 512 samples past the frame,
into beats 0 to 127 of the next frame, because the UW repeats in every
frame at the same place.

Eight beats are gathered into one 512-bit word, so a window is 32 words.
Sample ``i`` of word ``w`` (sample ``32w+i`` of the window) is held in bits
``[16i+15:16i]``, with I in the low byte. Each window is two
fakeram7_64x256 side by side: the first holds bits ``[255:0]`` of each
word and the second bits ``[511:256]``. Word ``w`` is at address ``w``.
Window ``f mod 2`` is written only while the other one is read.

2.3 Scoring Order
-----------------

The delays of a chunk are scored in 64 groups of 8, one lane a delay.
Group ``g`` (0 to 63) holds the chunk delays ``8g`` to ``8g+7``, and lane
``k`` scores delay ``8g+k``. A group takes 16 cycles, one UW segment a
cycle. Even groups run their segments in the order 0 to 15 and odd
groups in the order 15 to 0, so that each group starts on the two words
with which the previous one ended.

In segment ``s`` of group ``g``, lane ``k`` uses window samples
``8g + k + 32s + 2j`` for ``j = 0..15``. These lie in the 38-sample span
from window sample ``8g + 32s``, which is at offset ``8 (g mod 4)`` in
word ``g div 4 + s`` and runs into the next word. The capture unit keeps
those two words in a 1,024-bit history register and reads one new word
a cycle at most.

A chunk takes 64 x 16 = 1,024 cycles of scoring, and scoring of a window
starts once its last word is written. Windows are complete at least
2,048 beats apart, so scoring never overlaps.

3. Arithmetic
=============

Every value below is an integer, and the reference model computes the
same bits as the RTL. ``>>`` is an arithmetic shift right, which rounds
toward minus infinity.

3.1 Segment Correlation
-----------------------

Let ``r[n] = I[n] + jQ[n]`` be window sample ``n``, with I and Q signed
8-bit, and let UW symbol ``m`` be ``u[m] = a[m] + jb[m]``, with
``a[m] = 1 - 2 UW[2m]`` and ``b[m] = 1 - 2 UW[2m+1]``. For chunk delay
``d`` (0 to 511, whose window sample 0 is frame sample ``512c``) and
segment ``s``:

.. code-block:: text

   C_re(d, s) = sum over j = 0..15 of  a[m] I[n] + b[m] Q[n]
   C_im(d, s) = sum over j = 0..15 of  a[m] Q[n] - b[m] I[n]
   with m = 16s + j and n = d + 32s + 2j

This is ``r`` times the conjugate of ``u``. Each part lies in
-4,096 to 4,096 and is held in 14 bits.

3.2 Half-Bin Rotation
---------------------

Segment sums are rotated by ``-pi s / 16`` before the transform, which
moves every bin centre by half a bin (section 3.5). With
``P[s] = round(256 cos(pi s / 16))`` and ``Q[s] = round(256 sin(pi s / 16))``,
where ``s`` is the true segment number in either group order:

.. code-block:: text

   x_re[s] = (C_re P[s] + C_im Q[s] + 128) >> 8
   x_im[s] = (C_im P[s] - C_re Q[s] + 128) >> 8

Each part lies within +/-5,793 and is held in 14 bits.

3.3 Transform
-------------

Let ``v[0..15]`` be the rotated sums in the order in which the group ran
them: ``v[t] = x[t]`` in an even group and ``v[t] = x[15-t]`` in an odd
group. The transform is a 16-point DFT computed as 4 x 4, with
``t = 4 t1 + t2`` and output index ``k = k1 + 4 k2``:

.. code-block:: text

   A[t2][k1] = sum over t1 of v[4 t1 + t2] (-j)^(t1 k1)          exact
   B[t2][k1] = rot(A[t2][k1], t2 k1)                              rounded
   Y[k1 + 4 k2] = sum over t2 of B[t2][k1] (-j)^(t2 k2)           exact

``rot(z, m)`` multiplies by ``exp(-j 2 pi m / 16)`` with
``Pc[m] = round(256 cos(2 pi m / 16))`` and
``Qs[m] = round(256 sin(2 pi m / 16))``:

.. code-block:: text

   rot_re = (z_re Pc[m] + z_im Qs[m] + 128) >> 8
   rot_im = (z_im Pc[m] - z_re Qs[m] + 128) >> 8

The rounding is exact for ``m`` of 0, 4 and 8, so only the products with
``m`` of 1, 2, 3, 6 and 9 round. A radix-2\ :sup:`2` single-path
delay-feedback pipeline computes exactly these values, since its
butterflies and its trivial ``-j`` factors are exact. ``A`` is held in
16 bits, ``B`` in 17 and ``Y`` in 19.

3.4 Bin Mirror
--------------

In an even group, ``Y[k]`` is bin ``k``. In an odd group the order
reversal gives ``Y[k] = W^-k X[-k]``, so ``Y[k]`` belongs to bin
``b = (16 - k) mod 16``. The grid address and the peak search use ``b``.
The complex value handed off for a winner from an odd group is rotated
back to the forward transform, ``rot(Y[k], k)``, and for an even group it
is ``Y[k]`` itself.

3.5 Bin Frequency
-----------------

Segments are 32 samples, or 8 ns, apart. With the half-bin rotation, bin
``b`` is centred on ``(b + 0.5) x 7.8125 MHz`` for ``b`` of 0 to 7 and
on ``(b - 15.5) x 7.8125 MHz`` for ``b`` of 8 to 15. The centres run from
-58.59 to +58.59 MHz, and with half a bin on each side the bins cover
+/-62.5 MHz without ambiguity at the edges.

3.6 Magnitude and Grid
----------------------

The magnitude of ``Y[k]`` is ``mx + (mn >> 2) + (mn >> 3)``, with ``mx``
the larger and ``mn`` the smaller of ``|Y_re|`` and ``|Y_im|``. The grid
takes the magnitude shifted right by 4. A rotated sum is at most 5,793 in
magnitude, so a transform output is at most 16 x 5,793 (92,688) plus the
rounding of the twiddle products, and the magnitude approximation reads
at most 6.8% high. The shifted value therefore stays below 6,200 and fits
13 bits, and eight frames stay below 65,536 and fit the 16-bit grid
point.

The first frame of a chunk writes each grid point as its value, and every
later frame adds its value to the point.

3.7 Peak Search and Handoff Values
----------------------------------

In the final frame of each chunk every new grid point enters the peak
search. Points compare by the full key: the larger value wins, then the
lower delay, then the lower bin. The winner's delay ``512c + d`` (13 bits),
bin, value and complex value are kept. The grid sum adds every point of
every chunk's final frame, 2^17 points in all, in 33 bits, and the mean is
the sum shifted right by 17.

3.8 Detection (Release 1.1)
---------------------------

Release 1.1 adds the THRESH register and the DETECT bit of STATUS that
the Acquisition Engine Interface gives in section 4.4. After each handoff
the register bank compares four times the winning value with THRESH
times the mean, both as the RES registers hold them:

.. code-block:: text

   DETECT = (4 * RES_PEAK >= THRESH * RES_MEAN)

The left side is 18 bits and the right side 24 bits, and the compare is
exact and unsigned. THRESH is copied at each start, on the edge at which
CONFIG is copied into the sequencer. The product is formed by shift and
add, one THRESH bit a cycle from bit 0, so the only adder is 16 bits
wide. The upper 16 bits of the product register take the sum, and the
lower 8 bits start as the threshold copy and take one product bit a
cycle as the copy shifts out.

A count is loaded with 10 at the edge H that loads the RES registers and
falls by one at every edge after it. The table gives the schedule, with
the count as it stands after each edge.

============= ======= ================================================
Edge          Count   Step
============= ======= ================================================
H             10      product cleared, lower bits loaded with the copy
H+1 to H+8    9 to 2  one shift-and-add step each
H+9           1       none
H+10          0       DETECT registered, BUSY and DONE of STATUS change
============= ======= ================================================

STATUS returns BUSY as the sequencer's busy state or a count above 0,
and DONE as the sequencer's done state with the count at 0, so BUSY,
DONE and DETECT change together at H + 10. The sequencer, its region
enables and the handoff port keep their release 1.0 timing. A start
clears the count and DETECT, and it takes priority over a handoff in the
same cycle, which therefore begins no compare. STOP does not reach the
compare.

The new registers are listed in the table. All sit in ``acq_regs`` on
the ungated ``clk_core`` branch. The write select is cleared with the
other selects, and the rest by ``rst_core_n`` alone. Each has a
synchronous reset, which keeps synthesis from giving it a clock gate.

================= ==== ===============================================
Register          Bits Content
================= ==== ===============================================
``thresh``        8    THRESH as written
``thresh_select`` 1    registered write select, as for CONFIG
``thresh_run``    8    THRESH copied at each start
``compare_count`` 4    compare schedule, 0 when no compare runs
``product_high``  16   upper product bits
``product_low``   8    threshold copy, then lower product bits
``detect``        1    DETECT
================= ==== ===============================================

4. Grid Memory
==============

The grid of one chunk (512 delays by 16 bins, 16-bit points) is held in
sixteen fakeregfile_128x64 two-port macros:

============ =================================
Item         Mapping
============ =================================
macro        ``d mod 16``
word         ``4 (d div 16) + (b div 4)``
slice        ``b mod 4``, bits ``[16 slice + 15 : 16 slice]``
============ =================================

``d`` is the delay within the chunk. The eight delays of one cycle fall in
eight different macros, so each macro sees at most one read and one write
a cycle. A write changes only its slice, through the write mask. The read
of a point is issued ahead of its new magnitude, so that the two meet at
the adder. Each grid point is visited once a frame, so a read never needs
a slice that is written in the same cycle.

5. Latencies
============

5.1 Fixed Latencies
-------------------

Two latencies are fixed, and the testbench relies on both.

================== ========= =====================================================
Latency            Cycles    From and to
================== ========= =====================================================
Start              40        the ``clk_core`` edge that samples the last beat of a
                             window at the port, to the edge at which the first
                             bin of that window's scoring leaves the transform
Handoff            8         the edge at which the last bin of the acquisition
                             leaves the transform, to the edge that loads the
                             core handoff register
================== ========= =====================================================

``hof_valid`` rises at the first ``clk_trk`` edge after the core handoff
register is loaded, so the handoff latency at the port is 9 or 10
``clk_core`` cycles, within the limit of 10.

5.2 Chunk Time
--------------

The chunk time is the number of cycles from the first bin of a window's
scoring leaving the transform to the last, plus one. It is 1,024 at eight
lanes. At the port, with ``tb`` the edge that samples the last beat of the
final window and ``tv`` the ``clk_trk`` edge at which ``hof_valid`` rises:

.. code-block:: text

   tv = tb + 40 + chunk_cycles - 1 + 8 + 1 + p,   p = 0 or 1

``p`` depends on the ``clk_trk`` phase. The workload run of the testbench
runs two acquisitions whose final beats fall on ``clk_core`` edges of
opposite ``clk_trk`` phase, computes ``tv - tb - 48`` for each, and
reports the smaller as ``FIGURE chunk_cycles``.

6. Unit Boundaries
==================

6.1 Capture to Lanes
--------------------

``acq_capture`` owns the beat and frame counts, the window writes, the
scoring schedule and the selection of the UW segment. Each scoring cycle
it presents, from registers, the 38-sample span (as I + Q and I - Q of
each sample, 9 bits each, which saves two adders a term), the 32-bit UW
segment
(UW bits ``[32s+31:32s]``), and the tags of the cycle: segment ``s``, the
group's order, the group's first delay, the chunk, and whether the frame
is the chunk's first or final frame. Lane ``k`` takes span samples
``k + 2j``.

6.2 Transform to Accumulation
-----------------------------

The transforms and the tag pipeline present, from registers, one bin a
cycle for all eight lanes:

====================== ===== ===================================================
Signal                 Width Content
====================== ===== ===================================================
``bin_valid``          1     a bin leaves the transforms in this cycle
``bin_index``          4     transform output index ``k``
``bin_reverse``        1     the group ran its segments in reverse
``bin_delay``          9     chunk delay of lane 0, ``8g``
``bin_chunk``          4     chunk ``c``
``bin_first``          1     first frame of the chunk
``bin_last``           1     final frame of the chunk
``bin_end``            1     last bin of the window's scoring
``bin_re``, ``bin_im`` 8x19  ``Y[k]`` of each lane
====================== ===== ===================================================

6.3 Engine Control
------------------

``acq_seq`` holds the engine state (parked, waiting for ``smp_start``,
running), takes START, STOP and ``hof_lost`` requests, and drives the
four regional gate enables from registers beside the gates. It raises
the enables at least two cycles before it starts the capture unit, so that
every gated register sees the start, and lowers them two cycles after the
handoff register is loaded or the acquisition is stopped, so that every
gated register sees the stop. The enables are 1 while ``rst_core_n`` is
asserted, so that every gated register is reset.

7. Clocks, Resets and Modes
===========================

The block has four clocks. The table gives each clock's source and use.

============ ========= ============================================ ===================
Clock        Period    Source and entry                             Registers
============ ========= ============================================ ===================
``clk_core`` 1.000 ns  modem clock generator, south edge middle     datapath, control
``clk_trk``  2.000 ns  ``clk_core`` divided by two, south edge      handoff port
``clk_ring`` 10.00 ns  asynchronous, north edge                     ring node
``clk_scan`` 10.00 ns  south edge                                   all, in scan shift
============ ========= ============================================ ===================

Each of ``clk_core``, ``clk_trk`` and ``clk_ring`` passes an
``acq_clock_mux`` at its root, which selects ``clk_scan`` when
``test_mode`` is 1. The muxed ``clk_core`` feeds four ``acq_clock_gate``
cells at the trunk root, one each for the capture, correlator, transform
and accumulation regions, and an ungated branch for the sequencer, peak
search, handoff and the core side of the ring. The gate enables come
straight from registers in ``acq_seq``, which are placed beside the
gates. In the scan modes the gates pass the clock through their test
enable, which is ``scan_en``.

``clk_trk`` is timed with ``clk_core`` as one family. The handoff
crosses from the core handoff register to the ``clk_trk`` output
registers over the 1 ns path, and ``hof_lost`` crosses back the same
way, both under a level handshake that a one-sided reset cannot turn
into a false transfer. ``clk_ring`` is asynchronous. Register accesses
cross between ``clk_ring`` and ``clk_core`` by a toggle request and
acknowledge through ``acq_sync``, with the address and data held stable
in the sending domain.

The three resets are synchronized by ``acq_reset_sync`` in every domain
that they clear (``rst_core_n`` in ``clk_core`` and ``clk_ring``,
``rst_trk_n`` in ``clk_trk``, ``rst_ring_n`` in ``clk_ring`` and
``clk_core``). The raw reset ports feed nothing else. Every functional
register has a synchronous reset or none.

The modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and ``shift``
(``test_mode`` = 1, ``scan_en`` = 1, ``clk_scan`` only). Sixteen scan
chains run from ``scan_in[15:0]`` to ``scan_out[15:0]``.

8. Floorplan
============

8.1 Outline
-----------

The core is a 3:2 rectangle (width to height) sized so that standard
cells and macros fill 52% of it at the floorplan. The macro area is
fixed:

====================== ===== ================ ==========
Macro                  Count Size (um)        Area (um2)
====================== ===== ================ ==========
fakeram7_64x256        4     33.25 x 46.80    6,224
fakeregfile_128x64     16    8.36 x 33.60     4,494
Total                  20                     10,718
====================== ===== ================ ==========

With ``A`` the synthesized cell area, the core area is
``(A + 10,718) / 0.52`` and the core height is the square root of
two thirds of it. The width is rounded up to the 0.054 um site and the
height to the 0.270 um row. The synthesis of the frozen RTL (run 014)
gives the outline in the table, and the die adds 2.160 um on every side.

==================== =========================================
Figure               Run 014
==================== =========================================
cell area ``A``      15,627.2 um2 (111,342 cells)
core area            (15,627.2 + 10,718.7) / 0.52 = 50,665 um2
core                 275.724 x 183.870 um (50,697 um2)
die                  280.044 x 188.190 um (52,701 um2)
utilization          51.97% at the floorplan
==================== =========================================

The design is about 2.2 times the 50,000 cells first estimated, and the
eight transforms hold 57% of the cells. Six lanes would still need about
90,000 cells and would miss the chunk time of 1,024 cycles, so the lane
count stays at eight.

8.2 Placement
-------------

The data flow sets the placement, west to east:

- Window A's two capture macros sit at the north-west corner and window
  B's at the south-west corner, flush with the west edge. The two macros
  of a window are mirrored so that their pins face each other across a
  short channel. Between the windows a middle band holds the input
  registers, next to the west pins, the gather register and the history
  register.
- The eight correlator lanes and their transforms fill the centre, with
  the UW register and the segment select at the north end beside the
  ring node.
- The sixteen grid macros sit in the east half in four columns of four,
  abutted within a column and flush with the north edge. The columns are
  paired and mirrored so that each pair faces a pin channel, which holds
  the read-modify-write logic. Every channel is 14 um wide or more, and
  a strip under 14 um left below the columns is blocked, because rows
  that short get no tap cells.
- The peak search and the ``clk_trk`` output registers sit in a strip
  along the east edge, beside the handoff pins.
- The clock root, the four regional gates, their enable registers and
  the sequencer sit at the middle of the south edge.

Macros take only the N, FN, S and FS orientations, so their M4 pins stay
on a vertical edge and face their channel. They sit on the site grid in
x, and in y on the M4 track grid, so that every pin lies on a routing
track. They keep a halo on the pin side only. Signal routing uses M1 to M7,
over macros M5 to M7.

8.3 Pins
--------

Each interface has one edge. The table gives the edges.

============ ===================================================================
Edge         Ports
============ ===================================================================
West         ``smp_data``, ``smp_valid``, ``smp_start``
East         ``hof_*``
North        ``ring_*``, ``clk_ring``, ``rst_ring_n``
South        ``clk_core`` (middle), ``clk_trk``, ``clk_scan``, ``rst_core_n``,
             ``rst_trk_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
============ ===================================================================

9. Clock Plan
=============

``clk_core`` is built as a planned trunk. The scan mux and the four
regional gates sit at the trunk root beside the south pin, and the
ungated branch leaves the root with a delay matched to the gated ones.
Each region gets a trunk on M6 and M7 with a non-default rule, then a
local tree. The far sinks are about 250 um from the root, so the clock
network is built from LVT and SLVT cells, within stage budgets of 60 ps
for the root, 130 ps for the trunk and 130 ps for the local tree. The
capture macros hang on the capture tree and the grid macros on the
accumulation tree, with their clock pins up to 40 ps ahead of their
registers, because every macro input needs 50 ps of hold and the
read-modify-write has setup to spare. The ``clk_trk`` tree starts beside
the ``clk_core`` root and follows the ungated branch east, so that the
two clocks stay within 80 ps of each other at the handoff registers.

The targets, at SS in both modes, are an insertion delay of 350 ps or
less on ``clk_core`` and ``clk_trk``, a skew of 80 ps or less across all
``clk_core`` regions, and 80 ps or less between the two clocks at the
handoff registers.

10. Power
=========

The block has one supply pair, VDD and VSS. Standard-cell rails on M1
and M2 join the power grid, whose straps run on M5 to M9. M8 and M9 carry
only power, and the block pins are the M9 straps. The macros' M4 supply pins are joined by a
macro grid. The static drop must stay within 3% on each rail at the
workload's power plus 8 mW for each capture macro and 4 mW for each grid
macro (96 mW of macro power in all).

With the engine parked, the four regional clocks are stopped, so the
idle power is the ungated branch, the ``clk_ring`` domain and leakage.
It must stay within 15% of the full-load standard-cell power at SS. RVT
is the base flavour, and LVT and SLVT are used only on critical paths and
the clock network, with SLVT at 35% of cells or less. The UW register,
which changes only on a ring write and has no reset of its own, is
clock-gated in synthesis. The RES and CONFIG registers, and THRESH in
release 1.1, have a synchronous reset and are not gated.

11. Budgets
===========

11.1 Handoff Latency
--------------------

The handoff latency is 10 ``clk_core`` cycles or fewer. The table gives
the pipeline from the last bin leaving the transform.

===== ==========================================================
Cycle Step
===== ==========================================================
1     magnitude registered
2     grid sum registered, with the read issued ahead
3, 4  compare tree, eight points to one
5     running maximum and winner registers
6, 7  rotation of the winner's value back to the forward transform
8     core handoff register, engine parked
9, 10 first ``clk_trk`` edge, output registers and ``hof_valid``
===== ==========================================================

11.2 Port Budgets
-----------------

Port delays count from the mean clock arrival at the port registers.
The table gives the external delay and what is left inside the block.

============== ========= ========== ===========================================
Interface      Clock     External   Inside the block
============== ========= ========== ===========================================
Samples in     clk_core  450 ps     550 ps less uncertainty, to the input register
Handoff out    clk_trk   1,000 ps   1,000 ps less uncertainty, from the output register
``hof_lost``   clk_trk   1,000 ps   1,000 ps less uncertainty, to the capture register
Ring in, out   clk_ring  4 ns       6 ns less uncertainty
============== ========= ========== ===========================================

12. Verification
================

A bit-exact Python model (``model/acq_model.py``) computes every grid
point and the handoff values from one periodic frame, the UW and ``N``.
The generator ``model/gen_cases.py`` writes the test cases into
``tests/cases``. The self-checking testbench (``tb/acq_engine_tb.sv``,
test plan in ``tb/README.rst``) streams each case through the ports,
drives the ring as a controller, and checks every handoff, register and
reset rule of the Acquisition Engine Interface. Its ``workload`` run is a
sustained acquisition with a parked interval, which gives the activity
for power and the chunk time of section 5.2.

Sign-off is the installed ``signoff`` command on
``signoff/acq_engine.toml``, which includes the specification's locked
limits. The project's own scripts measure what the command does not:
insertion delay and skew per region, the idle-power ratio, the SLVT
share, the starting utilization and outline, the handoff latency, scan
shift through every chain, and a four-state reset simulation.
