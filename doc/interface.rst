.. ===========================================================================
.. interface.rst : ports, registers and behaviour seen at the boundary
.. ===========================================================================

==========================================
Virtual-array assembler: interface
==========================================

The virtual-array assembler (``vaa``) receives range-Doppler samples from four
cascaded transceivers, corrects each sample for calibration phase and gain, LO
drift and TDM-MIMO motion, collects the 192 samples of each detection and sends
the completed vectors to the angle engine in sequence order. This document
states everything that can be observed at the block's ports and registers. A
testbench and a reference model can be written from it alone.

1 Clocks and resets
===================

The block has two clock domains. The reset of one domain leaves the other
domain running.

.. table:: Clocks and resets

   =============  ===========================  ============================================
   Port           Property                     Domain contents
   =============  ===========================  ============================================
   ``clk``        117.5 MHz (8.5106 ns)        ingress, lanes, drift estimator, reorder
                                               buffer, tracker, egress, feedthrough, every
                                               register of section 5 except ``ID``
   ``cfg_clk``    40 MHz, asynchronous         register port and ``ID``
   ``rst_n``      active low                   ``clk`` domain
   ``cfg_rst_n``  active low                   ``cfg_clk`` domain
   =============  ===========================  ============================================

Both resets may be asserted at any time. Each is synchronised to its own clock
before it releases the logic, which therefore leaves reset on the second rising
edge of its clock after the port is deasserted. Registers of the ``clk`` domain
are cleared at the first rising edge of ``clk`` after ``rst_n`` is asserted,
never between edges, so that no SRAM enable, write or address pin changes
outside its clock's timing window. The ``clk`` domain's outputs
(``ingN_tready``, ``egr_tvalid``) are forced low as soon as ``rst_n`` is
asserted.

1.1 Reset of the ``clk`` domain alone
-------------------------------------

While ``rst_n`` is asserted, and until its synchroniser releases:

* every ``ingN_tready`` and ``egr_tvalid`` is 0;
* an access to any register but ``ID`` ends with ``csr_err`` = 1 and has no
  effect. An access in flight when ``rst_n`` asserts ends with ``csr_ack`` =
  1 and ``csr_err`` = 1, unless the ``clk`` domain had already performed it
  (see below). A calibration write in such an access may or may not have been
  done;
* the feedthrough goes on (section 4).

The register port sees the ``clk`` domain's reset through a reset
synchroniser of its own on ``cfg_clk``, followed by a two-stage synchroniser,
so that its access logic never samples ``rst_n`` directly. The view asserts
within two rising edges of ``cfg_clk`` after ``rst_n`` is asserted, and
releases on the fourth rising edge of ``cfg_clk`` after ``rst_n`` is
deasserted. An access sampled at that edge or earlier ends with ``csr_err`` =
1, and one sampled at a later edge is served normally, because the ``clk``
domain has left reset two ``clk`` edges after ``rst_n`` rose. An access in
flight ends with ``csr_err`` = 1 if the view asserts before the ``clk``
domain's acknowledge has been seen. An access that the ``clk`` domain
performed and acknowledged before ``rst_n`` asserted can instead end normally
(``csr_err`` = 0); a read then returns the value from before the reset, and a
write was done before the reset cleared it. These rules hold for an
``rst_n`` pulse of any length. After its own release the ``clk`` domain
serves a request only once it has seen the request low for 10 ``clk`` cycles
in a row, so an access that the register port raised after a short pulse,
before its view asserted, is not performed.

After release the block is in the state of table 5 with ``RUN`` = 0 and
``IDLE`` = 1. Every setting holds its reset value, the drift tables are zero and
the counters are zero. The calibration SRAMs keep their contents. Software sets
``START_SEQ`` and then ``RUN`` to restart.

1.2 Reset of the ``cfg_clk`` domain alone
-----------------------------------------

While ``cfg_rst_n`` is asserted ``csr_ack`` is 0 and requests are ignored. The
datapath and every ``clk``-domain register run on unchanged. An access in
flight when ``cfg_rst_n`` asserts is either done whole, with its own address
and data, or not done at all; its acknowledge is lost. After release the first
request may have to wait until the ``clk`` side has finished the interrupted
access, and is then served normally.

1.3 Modes
---------

The mode ``func`` is normal operation with ``scan_en`` = 0 and ``scan_mode``
= 0. The mode ``shift`` loads and unloads the scan chains: both clock ports carry
the 25 MHz tester clock, ``scan_en`` = ``scan_mode`` = 1, every clock gate is
enabled and every reset synchroniser passes its raw reset port.

2 Ports
=======

Ports are grouped by interface. Every signal is active high unless its name
ends in ``_n``.

.. table:: Port list

   =====================  =====  =====  ===========  =========================================
   Port                   Dir    Width  Clock        Function
   =====================  =====  =====  ===========  =========================================
   ``ingN_tvalid``        in     1      ``clk``      ingress N (N = 0 to 3), AXI4-Stream
   ``ingN_tready``        out    1      ``clk``
   ``ingN_tdata``         in     32     ``clk``      Q in bits 31:16, I in bits 15:0
   ``ingN_tuser``         in     24     ``clk``      table 2
   ``egr_tvalid``         out    1      ``clk``      egress to the angle engine, AXI4-Stream
   ``egr_tready``         in     1      ``clk``
   ``egr_tdata``          out    128    ``clk``      device d in bits 32d+31:32d
   ``egr_tlast``          out    1      ``clk``      last beat (beat 47) of a vector
   ``egr_tuser``          out    18     ``clk``      {incomplete, seq[7:0], doppler[8:0]}
   ``ftin_data``          in     144    ``clk``      feedthrough from the capture interface
   ``ftout_data``         out    144    ``clk``      feedthrough to the DSP cluster
   ``csr_req``            in     1      ``cfg_clk``  register port request
   ``csr_we``             in     1      ``cfg_clk``  1 for a write
   ``csr_addr``           in     8      ``cfg_clk``  word address
   ``csr_wdata``          in     32     ``cfg_clk``
   ``csr_ack``            out    1      ``cfg_clk``  one-cycle acknowledge
   ``csr_err``            out    1      ``cfg_clk``  valid with ``csr_ack``
   ``csr_rdata``          out    32     ``cfg_clk``  valid with ``csr_ack``
   ``scan_en``            in     1      shift        scan enable
   ``scan_mode``          in     1      shift        test mode (clock gates on, reset bypass)
   ``scan_in``            in     8      shift        chain inputs
   ``scan_out``           out    8      shift        chain outputs (0 in the RTL)
   ``clk``, ``rst_n``     in     1                   section 1
   ``cfg_clk``            in     1                   section 1
   ``cfg_rst_n``          in     1                   section 1
   =====================  =====  =====  ===========  =========================================

2.1 Ingress sample
------------------

Each ingress port belongs to one device: port N carries device N. A sample is
transferred at a rising edge of ``clk`` where ``ingN_tvalid`` and
``ingN_tready`` are both 1. The sender holds ``tvalid``, ``tdata`` and
``tuser`` until the transfer, as AXI4-Stream requires. The I and Q components
are 16-bit two's complement. The fields of ``tuser`` are listed below.

.. table:: Ingress TUSER fields

   ======  ===========  ==============================================  ==========================================
   Bits    Field        Detection sample (``ref`` = 0)                  Reference sample (``ref`` = 1)
   ======  ===========  ==============================================  ==========================================
   23:16   ``seq``      detection sequence number, modulo 256           frame number, modulo 256
   15:10   ``chan``     4 x transmitter + receiver, 0 to 47             receiver in bits 11:10, bits 15:12 unused
   9:1     ``doppler``  Doppler bin, two's complement                   bits 8:1: ``seq`` of the frame's first
                                                                        detection; bit 9 unused
   0       ``ref``      0                                               1
   ======  ===========  ==============================================  ==========================================

The virtual channel of a detection sample is (transmitter, 4 x device +
receiver), so one detection has 4 x 48 = 192 samples.

2.2 Egress vector
-----------------

A vector is 48 beats. Beat k (0 to 47) carries channel k (receiver k mod 4 of
transmitter k div 4) of every device, device d in ``egr_tdata[32d+31:32d]`` as
{Q, I}. ``egr_tlast`` is 1 on beat 47. ``egr_tuser`` holds, on every beat,
``seq`` of the detection, and ``doppler`` of the first sample that was counted
into the detection's slot (0 when none was). Bit 17 (incomplete) is valid on
the ``egr_tlast`` beat and is 0 on the other beats. ``egr_tvalid`` stays 1
once raised until the beat is taken, and the beat does not change meanwhile.

2.3 Register port
-----------------

The register port is synchronous to ``cfg_clk`` and serves one access at a
time. The requester raises ``csr_req`` with ``csr_we``, ``csr_addr`` and
``csr_wdata`` and holds all four until ``csr_ack`` is 1. ``csr_ack`` is 1 for
exactly one cycle, with ``csr_err`` and, for a read, ``csr_rdata``. The port
samples the next request at the first rising edge after the ``csr_ack`` cycle,
so ``csr_req`` is either dropped or carries the next access from that cycle
on. An access takes from 4 to 16 ``cfg_clk`` cycles, from the edge that samples
the request to the edge that raises ``csr_ack``. ``csr_rdata`` is 0 for a write
and for an access that ends with ``csr_err`` = 1.

An access ends with ``csr_err`` = 1 and has no effect when:

* the address is not in table 5, or a write goes to a read-only register;
* it needs the ``clk`` domain (every address but ``ID``) while that domain is
  in reset (section 1.1);
* it is a write to a register marked *idle* in table 5, or any access to
  ``CAL_DATA``, while ``IDLE`` = 0;
* it writes ``RUN`` = 1 during a stop, that is while ``RUN`` = 0 and
  ``IDLE`` = 0.

2.4 Feedthrough
---------------

``ftout_data`` is ``ftin_data`` delayed by exactly two rising edges of ``clk``:
the value present at edge n appears at the output after edge n+2. The two
register stages have no functional reset and no clock gate, so the bus is
carried through every state of the block, including ``rst_n`` and a stopped
datapath. It is undefined only during the first two cycles of ``clk``.

3 Processing
============

3.1 Normal operation
--------------------

Software loads the calibration memory and the motion steps, sets
``START_SEQ`` to the first detection's sequence number and sets ``RUN``. The
tracker's head (``HEAD``), the oldest detection not yet released, starts at
``START_SEQ``. Each detection sample is corrected (section 3.3) and stored in
the slot ``seq`` mod 32. When a slot has 48 counted samples from each of the
four devices and is the head, it is released as a vector, and ``HEAD``
advances by one. Vectors leave strictly in sequence order. Reference samples
are not stored; they feed the drift estimator (section 3.5).

Two lanes serve the four ports, ports 0 and 2 on lane 0 and ports 1 and 3 on
lane 1, each lane taking one sample a cycle in round robin over its ports with
a queued detection. At full load, while no references arrive, a 192-sample
vector leaves every 96 cycles.

A port takes one sample a cycle, references included, and a lane has no
detection to take while both of its ports present references. At full load the
ports present a frame's references together at its start, so they add up to
one cycle for each reference that a port receives in the frame, that is
``REF_COUNT`` cycles a frame. A frame of n detections at full load therefore
leaves a vector every 96 + ``REF_COUNT`` / n cycles at most, on average over
the frame. Section 7.1 gives the figure of the final revision.

3.2 Ingress checks
------------------

Each port has a two-entry buffer. ``ingN_tready`` is 0 only while ``RUN`` = 0,
while the buffer holds two samples and while the ``clk`` domain is in reset.
The sample at the head of a port's buffer is handled as follows, with
``dist`` = (``seq`` - ``HEAD``) mod 256.

.. table:: Ingress handling of a detection sample

   ==============================  ===================================================
   Condition                       Outcome
   ==============================  ===================================================
   ``chan`` above 47               dropped, ``CNT_BAD_CHAN`` + 1
   ``dist`` below 32               in the window: sent to the port's lane
   ``dist`` from 32 to 127         ahead of the window: held in the buffer (the port
                                   stalls) until ``HEAD`` comes within 31 of it
   ``dist`` from 128 to 255        stale: dropped, ``CNT_STALE`` + 1
   ==============================  ===================================================

The channel check comes first. A held sample blocks only its own port; the
other port of the lane keeps flowing. When ``RUN`` is cleared, the samples
still in the ingress buffers are discarded without being counted.

3.3 Correction
--------------

The calibration word of a detection sample is word 64 x device + ``chan`` of
the calibration memory (table 6). The correction phase, in units of a full turn
over 4096, is

    theta = (cal_phase + drift + (doppler x step)) mod 4096

where ``doppler`` is the 9-bit signed field, ``step`` is ``MOTION_STEP[t]`` for
the word's transmit slot t, and ``drift`` is the device's entry of the drift
table selected by ``seq`` (section 3.5). The sample is rotated by
exp(j x 2 pi x theta / 4096) with the sine table T below, then scaled by the
gain G (12-bit unsigned, 2048 = 1.0).

The sine table holds, for i = 0 to 1024, T[i] = round(2047 x sin(2 pi i /
4096)), rounding halves away from zero. With theta = 1024 q + i (q = 0 to 3, i
= 0 to 1023):

.. table:: Sine and cosine from the quarter-wave table

   ====  =============  =============
   q     sin(theta)     cos(theta)
   ====  =============  =============
   0     T[i]           T[1024 - i]
   1     T[1024 - i]    -T[i]
   2     -T[i]          -T[1024 - i]
   3     -T[1024 - i]   T[i]
   ====  =============  =============

With ``>>>`` an arithmetic shift to the right (rounding towards minus infinity),
the corrected sample is

    rI = (I x cos - Q x sin + 1024) >>> 11        (17 bits, never overflows)

    rQ = (I x sin + Q x cos + 1024) >>> 11

    oI = sat16((rI x G + 1024) >>> 11)

    oQ = sat16((rQ x G + 1024) >>> 11)

where sat16 limits to -32768 to 32767. The stored word is {oQ, oI}. The
rotated components keep 17 bits, so a sample of full amplitude rotated by 45
degrees is not wrapped before the gain is applied.

3.4 Slot state and release
--------------------------

Every slot holds a 6-bit arrival count for each device, an incomplete flag and
the ``doppler`` of its first counted sample. A corrected sample reaches the
slot about eight cycles after it left the ingress buffer. ``HEAD`` may have
moved meanwhile, so the window is checked again there:

.. table:: Outcome of a corrected sample at its slot

   ================================================  =========================================
   Condition                                         Outcome
   ================================================  =========================================
   (``seq`` - ``HEAD``) mod 256 32 or more, or       late: not written, not counted,
   ``seq`` = ``HEAD`` and the head's read-out has    ``CNT_LATE`` + 1
   begun
   the device's count is 48                          written to its own word, not counted, the
                                                     slot's incomplete flag set,
                                                     ``CNT_EXTRA`` + 1
   otherwise                                         written and counted
   ================================================  =========================================

The head slot is released when all four counts are 48. It is also released when
the slot timeout (``SLOT_TIMEOUT`` cycles, 0 turns it off) expires. The timeout
counter counts the cycles in which some slot in the window holds a counted
sample or some port is held ahead of the window. It restarts from 0 whenever
``HEAD`` advances, stays at 0 while ``RUN`` = 0, so a run starts with no count,
and stands still while ``SLOT_TIMEOUT`` is 0. The head is released once the
count reaches ``SLOT_TIMEOUT``. A write of ``SLOT_TIMEOUT`` to the cycles
already counted or fewer, other than 0, takes effect at once, and the head is
released. An idle radar therefore never releases empty vectors. A vector
released by the timeout has its incomplete flag set, and the words of its
missing channels are not defined. A vector's incomplete flag is also set by a
49th sample (table above) counted before its release.

A duplicate sample that stands in for a sample that is lost, or that has not
arrived yet, cannot be detected by counting: the count reaches 48 and the
vector is released as complete, with the duplicate's word in its own channel
and an undefined word in the missing channel. If the missing sample then
arrives after the read-out has begun, it is counted as late; if it arrives
before, it is a 49th sample and sets the incomplete flag.

Once a slot's read-out begins, its 48 beats follow in order. The slot is
cleared and ``HEAD`` advances one cycle after its last read is issued, so the
next detection's samples may be written into it from then on.
``CNT_VECTORS`` counts released vectors and ``CNT_TIMEOUT`` those released by
the timeout.

From the rising edge at which the last sample of the head detection is
transferred at ingress to the rising edge at which the vector's first beat is
taken is at most 14 cycles while ``egr_tready`` is 1 and the lanes are at full
load. This holds for the block as delivered, with two lanes (parameter
``LANES`` = 2) of two ports each. A block built with one lane (``LANES`` = 1)
shares the lane's round robin among all four ports, and the figure is then 17
cycles (*Virtual-array assembler: specification*, section 5). With
``egr_tready`` at 0 the block buffers up to four beats and then stops reading;
lanes keep writing other slots, and ports stall once the window is full.

3.5 Drift estimator
-------------------

Each device sends, at the start of every frame and ahead of the frame's
detections, ``REF_COUNT`` reference samples. A reference carries the frame
number in ``seq`` and the sequence number of the frame's first detection in
``tuser[8:1]``. References do not pass the window check and are not stored.

The estimator accumulates one complex sum per device in 24 bits a component.
At most 255 references of 16 bits enter a sum, so it can neither overflow nor
wrap. A frame opens when its first reference is accepted; that reference also
gives the frame's first-detection number s. The frame closes when every device
has ``REF_COUNT`` references in it, or when ``FRAME_TIMEOUT`` cycles (0 turns
it off) have passed since it opened. A value written to ``FRAME_TIMEOUT``
while a frame is open applies to that frame. A write of ``FRAME_TIMEOUT`` to
the cycles already counted or fewer, other than 0, takes effect at once, and
the frame closes. At the close the estimator computes the angle a_d
of each complete device's sum (section 3.6) and forms the table

    D[0] = 0,    D[d] = (a_0 - a_d) mod 4096 for a complete device d

Devices above 0 that did not complete keep their previous entry and set
``STATUS.PARTIAL``. If device 0 did not complete, every entry is kept and
``STATUS.KEPT`` is set. Both bits are set when the table is formed, not in the
cycle of the close: with the close when every entry is kept, and after the last
angle otherwise, up to 73 cycles after the close (289 in the final revision,
section 7.1).

The lanes hold two tables: the current one with its start number S, and the
previous one. A detection with (``seq`` - S) mod 256 below 128 takes the
current table, any other the previous one. When the first reference of a new
frame with first-detection number s is accepted, and a frame has closed since
the last change of tables, the table of that frame becomes current with S = s,
and the current one becomes previous.
The table computed from frame f therefore corrects the detections of frame
f+1, from that frame's first detection on. A frame may hold at most 128
detections, because a detection with (``seq`` - S) mod 256 of 128 or more
takes the previous table. A frame without detections carries
the same first-detection number as the next one, so its table is replaced
correctly. After ``RUN`` is set both tables are zero and S = ``START_SEQ``.

A reference is handled as below, with F the open frame, or the frame that
closed last when none is open, and r = (``seq`` - F) mod 256.

.. table:: Handling of a reference sample

   =================================================  ===========================================
   Condition                                          Outcome
   =================================================  ===========================================
   ``REF_COUNT`` = 0                                  dropped, ``CNT_REF_DROP`` + 1
   no frame has been opened since ``RUN`` was set     opens frame ``seq`` (once the estimator is
                                                      free) and is accumulated
   frame F open, r = 0, device below ``REF_COUNT``    accumulated
   frame F open, r = 0, device has ``REF_COUNT``      dropped, ``CNT_REF_DROP`` + 1
   r from 1 to 127                                    held until F has closed and its table is
                                                      computed, then opens frame ``seq``
   frame F closed and r = 0, or r from 128 to 255     dropped, ``CNT_REF_DROP`` + 1
   =================================================  ===========================================

Because a frame opens only once the previous frame's table is computed, the
detections that follow a frame's references on a port are corrected with the
table made for them. They wait for that table only behind a held reference,
which keeps every sample behind it in its port until the table is formed. A
device that sends no references is corrected with the table in force for its
sequence numbers. It also keeps each frame open until ``FRAME_TIMEOUT``, as
does a device short of references in the base revision, and every other port
stops at its first reference of the next frame until then (for ever while
``FRAME_TIMEOUT`` is 0). The device without references goes on with its
detections meanwhile. While ``FRAME_TIMEOUT`` is above ``SLOT_TIMEOUT``, as
after reset, their vectors are therefore released incomplete by the slot
timeout, and the held ports' samples of those detections later arrive stale
or late.

3.5.1 Holding the table
^^^^^^^^^^^^^^^^^^^^^^^

While ``CTRL.DRIFT_HOLD`` = 1, the close of a frame is handled as one in which
device 0 did not complete: every entry keeps its previous value and
``STATUS.KEPT`` is set, and devices above 0 that did not complete set
``STATUS.PARTIAL`` as at any close. Everything else goes on as before: frames
open and close as they would, references are accepted, dropped and counted by
the rules above, and the sums are cleared at the close. A held close takes no
angle, so the next frame can open at once.

The close judges ``DRIFT_HOLD`` as it stands in the cycle of the close. A write
that the block performs in the same cycle as a close takes effect from the
next close, so a close is either held or not, never in part. After a write of
0, the first close that is not held forms its table from that frame's
references; entries of devices that did not complete in that frame keep the
held values.

When the next frame's first reference is accepted, the tables switch as after
any close: the held table becomes current with S = s, the frame's
first-detection number, and the current one becomes previous, with the same
entries. ``DRIFT_START`` therefore moves to s in a held frame as in any other.
S keeps naming the first detection of the frame that the current table
serves, so the choice between the current and the previous table by ``seq``
is the same whether the hold is on or off, and the first table computed after
the hold is released takes effect exactly at the first detection of the next
frame. ``STATUS.KEPT`` is set at each held close because the table was kept:
software that reads ``KEPT`` to learn whether the last close moved the table
reads the truth. A held close of a frame whose device 0 also did not complete
looks the same, and software tells them apart by the hold that it set.

3.6 Angle of a sum
------------------

The angle of a sum (X, Y) is computed by a CORDIC in vectoring mode, in 16-bit
units of a turn. If X < 0, start with (-X, -Y) and z = 32768, otherwise with
(X, Y) and z = 0. Then for i = 0 to 15, with A[i] = round(65536 x atan(2^-i) /
(2 pi)):

* if Y >= 0: X, Y = X + (Y >>> i), Y - (X >>> i), and z = z + A[i];
* otherwise: X, Y = X - (Y >>> i), Y + (X >>> i), and z = z - A[i].

z is kept modulo 65536, and the angle is ((z + 8) >> 4) mod 4096. The sums
need 27 bits signed during the iterations.

3.7 Stopping
------------

Writing ``RUN`` = 0 stops the block in this order: every ingress port stops
accepting and its buffer is emptied, the lanes finish the samples they hold
(which are written or rejected as usual), a vector whose read-out has begun is
sent whole, and then every slot count, incomplete flag and Doppler value, the
accumulators, the frame state and both drift tables are cleared. The slot
timeout count is cleared when ``RUN`` falls. ``IDLE`` is then set. The
calibration memory and the idle-only registers can be accessed only while
``IDLE`` = 1, and ``RUN`` can be raised from 0 to 1 only then. A stop
therefore never leaves old arrivals that a later run would count.

4 Feedthrough
=============

The 144-bit capture bus passes from ``ftin_data`` (west edge) to
``ftout_data`` (east edge) through two register stages on ``clk``, with
exactly two cycles of latency (section 2.4). It takes no part in any other
function of the block.

5 Registers
===========

Addresses are word addresses on ``csr_addr``. Bits not listed read 0 and
ignore writes. The access types are RO (read only), RW, W1C (write 1 to clear)
and WC (any write clears). *Idle* marks a register that can be written only
while ``IDLE`` = 1 (section 2.3).

.. table:: Register map

   =======  =================  ======  =====  ================  =====================================
   Address  Name               Access  Idle   Reset             Fields
   =======  =================  ======  =====  ================  =====================================
   0x00     ``ID``             RO      no     0x5641_4111       [31:8] block code, [7:4] change
                                                                level, [3:0] revision
   0x01     ``CTRL``           RW      no     0                 [0] ``RUN``, [1] ``DRIFT_HOLD``
   0x02     ``STATUS``         mixed   no     0x1               [0] ``IDLE`` (RO), [1] ``PARTIAL``
                                                                (W1C), [2] ``KEPT`` (W1C)
   0x03     ``START_SEQ``      RW      yes    0                 [7:0] first detection of a run
   0x04     ``SLOT_TIMEOUT``   RW      no     0x0_4000          [19:0] cycles, 0 = off
   0x05     ``REF_COUNT``      RW      yes    8                 [7:0] references per device and frame
   0x06     ``FRAME_TIMEOUT``  RW      no     0x1_0000          [19:0] cycles, 0 = off
   0x07     ``CAL_ADDR``       RW      no     0                 [7:0] calibration word address
   0x08     ``CAL_DATA``       RW      yes    (memory)          [31:0] word at ``CAL_ADDR``
   0x09     ``HEAD``           RO      no     0                 [7:0] oldest unreleased detection
   0x10     ``CNT_BAD_CHAN``   WC      no     0                 [15:0] saturating counter
   0x11     ``CNT_STALE``      WC      no     0                 [15:0]
   0x12     ``CNT_LATE``       WC      no     0                 [15:0]
   0x13     ``CNT_EXTRA``      WC      no     0                 [15:0]
   0x14     ``CNT_REF_DROP``   WC      no     0                 [15:0]
   0x15     ``CNT_TIMEOUT``    WC      no     0                 [15:0]
   0x16     ``CNT_VECTORS``    WC      no     0                 [15:0]
   0x18-1B  ``DRIFT0``-``3``   RO      no     0                 [11:0] current drift table
   0x1C     ``DRIFT_START``    RO      no     0                 [7:0] S of the current table
   0x20-2F  ``MOTION_STEP``    RW      yes    0                 [11:0] phase step of transmit slot
                                                                0 to 15 per Doppler bin
   =======  =================  ======  =====  ================  =====================================

A read or write of ``CAL_DATA`` accesses the word at ``CAL_ADDR`` and then
increments ``CAL_ADDR`` (modulo 256). A write goes to every lane's copy in the
same cycle; a read returns lane 0's copy. ``HEAD`` reads ``START_SEQ`` once
``RUN`` is set. After a stop ``HEAD`` keeps its last value and ``DRIFT_START``
reads the stopped run's ``START_SEQ`` until ``RUN`` is set, also when
``START_SEQ`` is written meanwhile. A write to ``STATUS`` clears the W1C bits
given as 1. Counters stop at 0xFFFF and clear on any write. A write to ``CTRL``
with ``RUN`` = 0 is accepted at any time; ``IDLE`` rises when the stop of
section 3.7 has ended, and falls in the cycle ``RUN`` is set.

Every accepted write to ``CTRL`` gives both fields the written values, and
neither field acts on the other's bit. A write with ``RUN`` = 1 starts a run
while ``IDLE`` = 1; while a run goes on (``RUN`` = 1) it is accepted and the
run goes on undisturbed, with no new start, so that ``DRIFT_HOLD`` can be
changed during a run by writing it with ``RUN`` = 1. During a stop (``RUN`` = 0
and ``IDLE`` = 0) a write with ``RUN`` = 1 ends with ``csr_err`` = 1 and
changes neither field. ``DRIFT_HOLD`` (section 3.5.1) is cleared by ``rst_n``
alone; a stop and a start leave it as it is.

``ID`` bits [7:4] give the change level of the block: 1 for the level that
adds ``DRIFT_HOLD``. Parts delivered before it read 0 there (0x5641_4101,
and 0x5641_4102 for the final revision). Bits [3:0] give the revision.

The calibration word has the fields below.

.. table:: Calibration word

   ======  ================  ========================================
   Bits    Field             Meaning
   ======  ================  ========================================
   11:0    ``cal_phase``     phase, 4096 units a turn
   23:12   ``gain``          unsigned, 2048 = 1.0
   27:24   ``tx_slot``       transmit slot, selects ``MOTION_STEP``
   31:28                     stored and read back, not used
   ======  ================  ========================================

6 Ordering where requests meet
==============================

The table lists every case where two requests can meet on one resource, with
its outcome.

.. table:: Meeting requests

   ===============================================  ==================================================
   Case                                             Outcome
   ===============================================  ==================================================
   two ports of one lane with queued detections     round robin, one sample a cycle; the order of
                                                    samples between ports is free
   a sample and a ``HEAD`` advance in one cycle     the sample is judged against the old ``HEAD`` at
                                                    ingress and again at its slot (section 3.4),
                                                    so it is either counted in its own detection or
                                                    counted as late, never written into another
   the last write of a slot and its first read      the read returns the written word (forwarded)
   a reference and the close of its frame           the close takes effect first; the reference is
                                                    then handled as for a closed frame
   calibration access and the lanes                 cannot meet: accesses need ``IDLE`` = 1
   ``RUN`` = 0 written during a read-out            the vector is sent whole, then the block clears
   register access and ``rst_n``                    ``csr_err`` = 1 (section 1.1)
   register access and ``cfg_rst_n``                done whole or not at all (section 1.2)
   egress backpressure                              beats wait; the lanes and ingress go on until the
                                                    window is full
   a ``STATUS`` bit cleared by a write and set for  the set wins, and the bit reads 1. A closed
   a closed frame, in one cycle                     frame sets its bits when its table is formed
                                                    (section 3.5), not in the cycle of the close
   a write to a counter and an event that it        the write wins; the counter reads 0 and that
   counts, in one cycle                             event is not counted
   a write to ``DRIFT_HOLD`` and the close of a     the close uses the old value; the written one
   frame, in one cycle                              holds from the next close (section 3.5.1)
   both lanes count a slot's first samples at one   the slot keeps the Doppler bin of lane 0's
   edge                                             sample
   two ports offer a new frame's first reference    the lower port's reference opens the frame and
   in one cycle                                     gives s; references of the same frame on other
                                                    ports are accepted with it, and the others are
                                                    then handled against the new frame
   ===============================================  ==================================================

7 Final revision
================

The final revision of the block (the level ``vaa_final``) tracks the LO drift
of each receiver instead of each device. Its ports, clocks, resets, feedthrough
and ingress and egress protocols are those of sections 1 to 4. Every rule of
sections 1 to 6 that this section does not change holds for it as well.

7.1 Drift per receiver
----------------------

The estimator keeps one complex sum for each of the 16 receivers, 24 bits a
component, in entry e = 4 x device + receiver. The device of a reference is
the port it arrives on, and its receiver is ``tuser[11:10]`` (table *Ingress
TUSER fields*). Each receiver sends ``REF_COUNT`` references at the start of
every frame, so a device sends 4 x ``REF_COUNT``, in any order of receivers.

A frame closes when every device either has ``REF_COUNT`` references of each of
its four receivers in it, or holds a reference of a later frame (r from 1 to
127, section 7.2) at the head of its port's buffer. It also closes when
``FRAME_TIMEOUT`` cycles (0 turns it off) have passed since it opened, as in
section 3.5. Because a port delivers its samples in order, a device that holds
a later reference cannot complete the frame, so the frame closes without
waiting for the timeout. A device that sends no references keeps the frame open
until the timeout, and every other port stops at its first reference of the
next frame meanwhile (section 3.5). At the close the angle a_e of each complete
receiver's sum is computed as in section 3.6, and the table is formed as

    D[0] = 0,    D[e] = (a_0 - a_e) mod 4096 for a complete receiver e

A receiver e above 0 that did not complete keeps its previous entry, which is
0 if it has completed no frame since ``RUN`` was set. If receiver 0 of device
0 did not complete, every entry keeps its previous value.
Entry 0 is always 0, so only ``STATUS.KEPT`` reports receiver 0 of device 0,
and the status bits are set as below. They are set when the table is formed,
not in the cycle of the close: with the close when every entry is kept, and
after the last angle otherwise, up to 289 cycles after the close.

.. table:: Status bits set for a closed frame

   ==============================================  ==================  ==================
   Receivers without ``REF_COUNT`` references      ``STATUS.KEPT``     ``STATUS.PARTIAL``
   ==============================================  ==================  ==================
   none                                            unchanged           unchanged
   receiver 0 of device 0 alone                    set                 unchanged
   receivers above 0 only                          unchanged           set
   receiver 0 of device 0 and receivers above 0    set                 set
   ==============================================  ==================  ==================

The angles of the complete receivers are computed one after the other. With
all 16 complete the table is formed 289 cycles after the close, and only
then can the next frame open. A reference of the next frame waits meanwhile
(section 7.2), and so do the samples behind it on its port. At full load each
detection takes a port 96 cycles, so a frame must hold at least 4 detections
(384 cycles) for the next frame's references to find its table formed. A frame
of 3 detections (288 cycles) is shorter than the table's 289 cycles. A port
receives 4 x ``REF_COUNT`` references a frame, so a frame of n detections, n of
4 or more, leaves a vector every 96 + 4 x ``REF_COUNT`` / n cycles at most at
full load (section 3.1).

7.2 Reference handling
----------------------

The lanes hold the current table with its start number S and the previous
table, each of 16 entries, and switch them as in section 3.5. A reference is
handled as below, with F the open frame, or the frame that closed last when
none is open, and r = (``seq`` - F) mod 256.

.. table:: Handling of a reference sample in the final revision

   =================================================  ===========================================
   Condition                                          Outcome
   =================================================  ===========================================
   ``REF_COUNT`` = 0                                  dropped, ``CNT_REF_DROP`` + 1
   no frame has been opened since ``RUN`` was set     opens frame ``seq`` (once the estimator is
                                                      free) and is accumulated
   frame F open, r = 0, receiver below ``REF_COUNT``  accumulated
   frame F open, r = 0, receiver has ``REF_COUNT``    dropped, ``CNT_REF_DROP`` + 1
   r from 1 to 127                                    held until F has closed and its table is
                                                      computed, then opens frame ``seq``
   frame F closed and r = 0, or r from 128 to 255     dropped, ``CNT_REF_DROP`` + 1
   =================================================  ===========================================

A held reference stays at the head of its port's buffer and holds up every
sample behind it. A receiver whose reference of the next frame comes before
the last references of the current frame from other receivers of the same
device therefore keeps those references back. The frame closes without them
(section 7.1), those receivers keep their entries, and their references are
dropped as old once the next frame has opened. A receiver that runs ahead of
receivers of other devices delays only its own port.

7.3 Correction
--------------

The correction phase of a detection sample is

    theta = (cal_phase + drift + (doppler x step)) mod 4096

as in section 3.3, where ``drift`` is entry 4 x device + (``chan`` mod 4) of
the table selected by ``seq``, that is the entry of the sample's own receiver.
The release latency of section 3.4 and the vector period of section 3.1
without references are unchanged.

7.4 Registers
-------------

The registers that differ from section 5 are listed below. ``DRIFT_RX0`` to
``DRIFT_RX15`` are unmapped in the base revision.

.. table:: Registers of the final revision that differ from the base

   ==========  =====================  ======  =====  ============  =====================================
   Address     Name                   Access  Idle   Reset         Fields
   ==========  =====================  ======  =====  ============  =====================================
   0x00        ``ID``                 RO      no     0x5641_4112   block code, change level 1 and
                                                                   revision 2
   0x05        ``REF_COUNT``          RW      yes    8             [7:0] references per receiver and
                                                                   frame
   0x18-1B     ``DRIFT0``-``3``       RO      no     0             [11:0] entry 4 x N of the current
                                                                   table (receiver 0 of device N)
   0x30-3F     ``DRIFT_RX0``-``15``   RO      no     0             [11:0] entry N of the current table
   ==========  =====================  ======  =====  ============  =====================================

A write to ``DRIFT_RX0`` to ``DRIFT_RX15`` ends with ``csr_err`` = 1, as for
every read-only register. ``STATUS``, ``DRIFT_START``, ``CTRL`` and every other
register behave as in section 5. ``DRIFT_HOLD`` holds all 16 entries: a held
close is handled as one in which receiver 0 of device 0 did not complete
(section 7.1), so every entry keeps its value, ``STATUS.KEPT`` is set, and
receivers above 0 that did not complete set ``STATUS.PARTIAL``. The 16
entries are read one access at a time, so a read of the whole table can
straddle a change of tables. Software reads the table while no frame
closes, or reads it twice and compares.

7.5 Stop and reset
------------------

A stop (section 3.7) and ``rst_n`` clear all 16 accumulators, the reference
counts, the frame state and both tables. After ``RUN`` is set every entry is
zero, S = ``START_SEQ``, and the first accepted reference opens a frame
whatever its frame number.
