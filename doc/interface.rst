======================================
Acquisition Engine Interface
======================================

This document specifies what is seen at the ports and in the registers of
``acq_engine``. It is complete enough to verify the block from. The
arithmetic that produces the handoff values is specified in the Acquisition
Engine Specification, section 3.

1. Ports
========

The block has one interface on each edge. Every input is sampled on the
rising edge of its clock, and every output is driven from a register of
its clock. The table lists the ports.

=================== ====== ===== ========= ===========================================
Port                Dir    Width Clock     Function
=================== ====== ===== ========= ===========================================
``smp_data``        in     64    clk_core  four complex samples, sample 0 first
``smp_valid``       in     1     clk_core  beat qualifier
``smp_start``       in     1     clk_core  marks beat 0 of the modem's frame count
``hof_valid``       out    1     clk_trk   one-cycle handoff strobe
``hof_delay``       out    13    clk_trk   winning delay in samples from beat 0
``hof_bin``         out    4     clk_trk   winning frequency bin
``hof_re``          out    18    clk_trk   winning transform value, real part
``hof_im``          out    18    clk_trk   winning transform value, imaginary part
``hof_peak``        out    16    clk_trk   winning grid value
``hof_mean``        out    16    clk_trk   mean of all grid values
``hof_lost``        in     1     clk_trk   loss-of-lock request
``ring_in_data``    in     8     clk_ring  ring byte from the previous node
``ring_in_valid``   in     1     clk_ring  ring byte qualifier
``ring_out_data``   out    8     clk_ring  ring byte to the next node
``ring_out_valid``  out    1     clk_ring  ring byte qualifier
``clk_core``        in     1               1.0 GHz datapath clock
``clk_trk``         in     1               500 MHz, ``clk_core`` divided by two
``clk_ring``        in     1               100 MHz ring clock, asynchronous
``clk_scan``        in     1               100 MHz scan shift clock
``rst_core_n``      in     1     async     ``clk_core`` domain reset, active low
``rst_trk_n``       in     1     async     ``clk_trk`` domain reset, active low
``rst_ring_n``      in     1     async     ``clk_ring`` domain reset, active low
``test_mode``       in     1     static    selects ``clk_scan`` for every register
``scan_en``         in     1     clk_scan  scan shift enable
``scan_in``         in     16    clk_scan  scan chain inputs
``scan_out``        out    16    clk_scan  scan chain outputs
=================== ====== ===== ========= ===========================================

``hof_re`` and ``hof_im`` are two's complement. All other values are
unsigned. In functional operation ``test_mode`` and ``scan_en`` are 0.

2. Sample Bus
=============

A beat is a ``clk_core`` cycle with ``smp_valid`` at 1. Beat ``b`` of a
frame carries samples ``4b`` to ``4b+3``. The bit positions are:

============================ ==========================
Bits                         Content
============================ ==========================
``smp_data[16q+7 : 16q]``    I of sample ``4b+q``
``smp_data[16q+15 : 16q+8]`` Q of sample ``4b+q``
============================ ==========================

A frame is 2,048 beats (8,192 samples, 4,096 symbols). The modem raises
``smp_start`` together with ``smp_valid`` on beat 0 of every frame. The
engine uses only the first ``smp_start`` after an acquisition is started,
and from then on counts 2,048 beats a frame by itself. Later
``smp_start`` beats are ignored, so the modem must keep its frame count
periodic. Every delay that the engine reports counts from sample 0 of the
beat marked by that first ``smp_start``. ``smp_start`` without
``smp_valid`` is ignored.

Cycles with ``smp_valid`` at 0 may come anywhere and in any number. They
delay the capture but not the scoring, which runs at one group step a
cycle once a window is complete.

3. Handoff Port
===============

3.1 Handoff
-----------

At the end of an acquisition the engine presents the winner on the
``hof_*`` outputs and raises ``hof_valid`` for exactly one ``clk_trk``
cycle. The data outputs change only in that cycle and hold until the
next handoff. They are 0 after ``rst_trk_n``.

The handoff latency is counted from the ``clk_core`` edge at which the last
bin of the acquisition leaves the transform to the ``clk_trk`` edge at
which ``hof_valid`` rises. The core handoff register is loaded exactly
8 ``clk_core`` cycles after that bin, and ``hof_valid`` rises at the first
``clk_trk`` edge after that, so the latency is 9 or 10 ``clk_core``
cycles, depending on the phase of ``clk_trk``.

3.2 Loss of Lock
----------------

``hof_lost`` is a request from the tracking loops, sent as a pulse of one
``clk_trk`` cycle after every lost or failed lock. A level held for
several cycles counts as one request. A level that is high when
``rst_trk_n`` ends counts as a new request. The request starts a new
acquisition if the engine is parked, and is dropped while an acquisition
is running, since that acquisition will hand off a new result. An
acquisition counts as running from the edge that samples the request that
starts it, or at which a START takes effect (section 3.3). The
engine parks in the ``clk_core`` cycle in which it loads its handoff
register, which is before ``hof_valid`` rises. So:

- a request sampled on the ``clk_trk`` edge at which ``hof_valid`` rises,
  or later, starts a new acquisition;
- a request sampled three or more ``clk_trk`` edges before ``hof_valid``
  rises is dropped;
- a request sampled one or two edges before ``hof_valid`` rises may
  either start a new acquisition or be dropped.

A request is dropped while ``rst_trk_n`` or ``rst_core_n`` is in effect
(section 6.1). One sampled in the cycles in which either reset takes
effect or ends may be taken or dropped.
A restart from ``hof_lost`` and a ring START in the same cycle start one
acquisition.

3.3 Restart Latency
-------------------

A request that starts an acquisition must first cross into ``clk_core``,
and the engine then needs three ``clk_core`` cycles to start its regional
clocks before it takes a beat. Until then ``smp_start`` is ignored. From
the edge given below on, the first ``smp_start`` with ``smp_valid`` is
beat 0 of frame 0.

A ``hof_lost`` request crosses on the handshake between the two related
clocks (section 5), so its latency is exact. Its edges are counted on
``clk_core`` from edge ``e``, the one that coincides with the ``clk_trk``
edge that samples the request (the first with ``hof_lost`` at 1). A START
crosses from ``clk_ring`` through a two-register synchronizer, so its
latency varies by one cycle. Its edges are counted on ``clk_core`` after
the ``clk_ring`` edge that follows the one on which byte 2 of the CTRL
write is sampled. The table gives the last edge on which ``smp_start``
is ignored and the first on which it can be beat 0.

============ ============================= ============== ==================
Request      Edges counted                 Last ignored   First taken
============ ============================= ============== ==================
``hof_lost`` from ``e``                    ``e + 6``      ``e + 7``
START        after the ``clk_ring`` edge   7th or 8th     8th or 9th
             that follows byte 2
============ ============================= ============== ==================

For a START the later pair applies when the synchronizer takes one cycle
more, so a beat 0 on the 9th edge or later is always in time. At the
clock rates of section 1 the 9th edge comes before the next ``clk_ring``
edge, and byte 0 of the response to the START leaves at least three
``clk_ring`` cycles after that. A beat 0 sampled after the response has
begun to leave is therefore always in time.

Every register access is counted in the same way: a read samples the map
on the 4th or 5th edge, and a write, STOP or START takes effect on the
5th or 6th.

4. Register Ring
================

4.1 Packets
-----------

The ring joins the engines of a modem and the ring controller in a loop.
The controller sends one request packet at a time and waits for it to
return before sending the next. A packet is three bytes on three
consecutive ``clk_ring`` cycles with ``ring_in_valid`` at 1:

====== ============ ==================================================
Byte   Bits         Content
====== ============ ==================================================
0      ``[7:4]``    HOP, the number of nodes still to pass
0      ``[3]``      WRITE (1) or READ (0)
0      ``[2]``      DONE, set by the node that served the request
0      ``[1]``      ERROR, set with DONE when the request was rejected
0      ``[0]``      reserved, forwarded unchanged
1      ``[7:0]``    register address
2      ``[7:0]``    write data, or read data in the response
====== ============ ==================================================

A cycle with ``ring_in_valid`` at 0 between the bytes of a packet discards
the bytes received so far. A node that forwards a packet has passed on the
bytes before the gap, and the next node discards them.

4.2 Node Behaviour
------------------

Each node handles a packet by its header:

=============== ===============================================================
Header          Action
=============== ===============================================================
DONE = 1        forward the packet unchanged
HOP > 0         forward the packet with HOP decreased by one
HOP = 0         serve the request and send the response
=============== ===============================================================

A forwarded byte leaves on ``ring_out`` one ``clk_ring`` cycle after it
arrives. The response to a served request is the packet with DONE set:
a write keeps its data byte, and a read carries the register value in
byte 2. Its three bytes leave on consecutive cycles, the first no later
than 16 ``clk_ring`` cycles after byte 2 of the request arrived.

While the ``clk_core`` side is in reset, a node rejects a request
addressed to it: the response carries DONE = 1 and ERROR = 1, byte 2 as
received, and no register changes. While a node holds a request, from
its byte 0 until the last byte of the response has left, bytes that
arrive on ``ring_in`` are discarded. ``ring_out_valid`` is 0 except while
a packet leaves.

Nodes are addressed by position, so the engines of both polarizations
run the same layout: the first node after the controller takes HOP = 0,
the second HOP = 1, and so on, up to 16 nodes.

4.3 Registers
-------------

All registers are 8 bits and sit in the ``clk_core`` domain. Unlisted
addresses read 0 and ignore writes. Every register is reset by
``rst_core_n`` alone. The table lists the register map.

========= ============ ==== ======= =========================================
Address   Name         Type Reset   Content
========= ============ ==== ======= =========================================
0x00      CTRL         W    0       bit 0 START, bit 1 STOP; reads 0
0x01      CONFIG       RW   0x00    bits [2:0] FRAMES, frames per chunk less 1
0x02      STATUS       R    0x00    bit 0 BUSY, bit 1 DONE, bit 2 DETECT (1.1)
0x03      THRESH       RW   0x00    detection threshold in quarters of the
                                    grid mean (1.1)
0x04      RES_DELAY0   R    0x00    winning delay, bits [7:0]
0x05      RES_DELAY1   R    0x00    winning delay, bits [12:8]
0x06      RES_BIN      R    0x00    winning bin, bits [3:0]
0x07      RES_PEAK0    R    0x00    winning grid value, bits [7:0]
0x08      RES_PEAK1    R    0x00    winning grid value, bits [15:8]
0x09      RES_MEAN0    R    0x00    grid mean, bits [7:0]
0x0A      RES_MEAN1    R    0x00    grid mean, bits [15:8]
0x0B      RES_RE0      R    0x00    real part, bits [7:0]
0x0C      RES_RE1      R    0x00    real part, bits [15:8]
0x0D      RES_RE2      R    0x00    real part, bits [17:16]
0x0E      RES_IM0      R    0x00    imaginary part, bits [7:0]
0x0F      RES_IM1      R    0x00    imaginary part, bits [15:8]
0x10      RES_IM2      R    0x00    imaginary part, bits [17:16]
0x40-0x7F UW           RW   0x00    unique word, address ``0x40+i`` holds bits ``[8i+7:8i]``
========= ============ ==== ======= =========================================

Unused bits of a register read 0.

Writing START = 1 starts an acquisition. If one is running, it is
abandoned and a new one starts. Writing STOP = 1 abandons a running
acquisition and parks the engine without a handoff. START and STOP
together act as START.

BUSY is 1 from a start until the handoff register is loaded or the
acquisition is stopped, and in release 1.1 for the detection compare that
follows a handoff (section 4.4). DONE is 1 from the end of that compare
until the next start. The RES registers are loaded with the handoff values
when the handoff register is loaded, and hold until the next handoff.

Symbol ``m`` of the unique word (0 to 255) is held in UW bits
``[2m+1:2m]``. Bit ``2m`` is the sign of its I component and bit ``2m+1``
the sign of its Q component, with 0 for +1 and 1 for -1. The engine reads
the UW register in every scoring cycle and CONFIG at each start. Software
writes the UW while the engine is parked. A CONFIG write while the engine
is busy applies from the next start.

4.4 Detection
-------------

Release 1.1 adds a detection flag, so that software can tell an
acquisition that found a signal from one over noise, which still hands
off its largest grid point. DETECT is 1 after a handoff whose peak is at
least THRESH quarters of the grid mean, rounded down:

.. code-block:: text

   DETECT = (4 * RES_PEAK >= THRESH * RES_MEAN)

RES_PEAK and RES_MEAN are the 16-bit values that the registers hold for
that handoff, and both products are exact and unsigned (18 and 24 bits).
RES_MEAN is the mean rounded down, so DETECT is 1 at every THRESH when
RES_MEAN is 0, as on an input within about one LSB of zero.
THRESH counts quarters of the mean, from 0 to 63.75. It is copied at each
start, as CONFIG is, so a write while the engine is busy applies from the
next start. With THRESH = 0 the condition always holds, so DETECT equals
DONE in every read, as release 1.0 software expects.

Let H be the ``clk_core`` edge that loads the handoff register and the RES
registers. The compare ends at edge H + 10, at which BUSY falls and DONE
and DETECT take their values together. A read returns the map as the
register bank samples it, at one ``clk_core`` edge after the request has
been synchronized (its register access). STATUS reads as in the table,
which gives the value that a read returns when its register access falls
between two edges.

============================== ==== ==== ======
Interval                       BUSY DONE DETECT
============================== ==== ==== ======
from a start to H              1    0    0
from H to H + 10 (compare)     1    0    0
from H + 10 to the next start  0    1    result
============================== ==== ==== ======

A read therefore never returns DONE = 1 with the DETECT of another
handoff. The RES registers read their new values from H, as in release
1.0. The handoff port and the engine are not affected by the compare:
``hof_valid`` keeps its timing, and a ``hof_lost`` request between H and
H + 10 restarts the engine as section 3.2 gives.

A start, from a START write or a ``hof_lost`` request, clears DONE and
DETECT at its edge and abandons a compare in progress. STOP abandons a
running acquisition before its handoff, so DONE and DETECT stay 0. STOP
on a parked engine, during a compare too, changes neither, as in release
1.0, and BUSY then stays 1 until H + 10. A start at edge H itself takes
priority over the handoff, as in release 1.0, so DONE stays 0 and no
compare begins. The handoff itself still takes place: ``hof_valid`` pulses
and the RES registers load. ``rst_core_n`` returns THRESH, DETECT and the
compare to their reset state.

5. Clocks
=========

``clk_trk`` is ``clk_core`` divided by two, and its rising edges coincide
with every second rising edge of ``clk_core``. The two are timed together
as one clock family, and the handoff between them uses no synchronizer.
``clk_ring`` is asynchronous to both. With ``test_mode`` at 1, every
register of the block is clocked by ``clk_scan``.

6. Resets
=========

6.1 Reset Lengths
-----------------

Each reset port is asynchronous. It is synchronized by two registers in
every domain that it clears, so it takes effect two or three cycles of
that domain after it is asserted and ends two or three cycles after it is
released. It must be held for at least the length in the table, with
every clock running, so that every domain and handshake that it clears
has seen it.

================ ====================== =======================================
Reset            Minimum length         Reason
================ ====================== =======================================
``rst_core_n``   40 ns                  four ``clk_ring`` cycles, for the ring
                                        side of the register handshake
``rst_trk_n``    8 ns                   four ``clk_trk`` cycles
``rst_ring_n``   40 ns                  four ``clk_ring`` cycles
================ ====================== =======================================

A reset can be asserted alone, in any cycle, and together with the
others.

6.2 Effects
-----------

The table gives what each reset does on its own. Values not listed keep
their state.

================ ===============================================================
Reset            Effect
================ ===============================================================
``rst_core_n``   The acquisition is abandoned and the engine parks. Every
                 register of the map returns to its reset value. A handoff
                 that ``clk_trk`` has not yet taken is presented either once
                 or not at all. Requests on ``hof_lost`` are dropped. The
                 sample bus is ignored. Ring requests addressed to this node
                 are rejected with ERROR = 1, and one in progress is either
                 completed or rejected. The ``hof_*`` outputs keep their
                 values.
``rst_trk_n``    ``hof_valid`` is 0 and the ``hof_*`` data outputs are 0
                 during the reset. A handoff that was loaded but not yet
                 presented is presented after the reset ends, once, with its
                 data. If more than one was loaded, only the last is
                 presented. ``hof_lost`` is ignored. The acquisition
                 continues.
``rst_ring_n``   ``ring_out_valid`` is 0 and ``ring_in`` is ignored during the
                 reset. A request that the node holds is discarded without a
                 response. A write whose last byte had arrived before the
                 reset is applied once or not at all. No other register
                 changes. The acquisition continues.
================ ===============================================================

After a reset ends, the first cycle may carry a transfer: a beat, a ring
byte or a ``hof_lost`` request is then taken as in any other cycle.

7. Ordering
===========

Where two requests meet on one resource, the outcome is as follows.

===================================== ===========================================
Case                                  Outcome
===================================== ===========================================
ring START during an acquisition      the acquisition restarts from chunk 0
ring START and ``hof_lost`` together  one acquisition starts
ring STOP in the cycle of handoff     the handoff stands: DONE is 1 (from
                                      H + 10 in release 1.1) and
                                      ``hof_valid`` pulses
``hof_lost`` in the cycle of handoff  as section 3.2
ring read of RES during handoff       old or new value of each byte; software
                                      reads after DONE is 1
two equal peaks                       the lower delay wins, then the lower bin
grid read and write of one word       never meet on one slice; the order is free
===================================== ===========================================

8. Revisions
============

The table lists what release 1.1 changes against release 1.0. Ports,
pins, clocks and the handoff port's timing are unchanged.

================================= ===========================================
Item                              Release 1.1
================================= ===========================================
THRESH, address 0x03              new, RW, reset 0x00; read 0 in release 1.0
STATUS bit 2                      DETECT; read 0 in release 1.0
STATUS BUSY and DONE after H      change at H + 10 in place of H
================================= ===========================================

With THRESH left at 0, a read returns what release 1.0 returns, except
that DONE rises 10 ``clk_core`` cycles later, and DETECT equals DONE.
