.. ===========================================================================
.. specification.rst : architecture, budgets and layout plan of the block
.. ===========================================================================

==============================================
Virtual-array assembler: design specification
==============================================

1 Design overview
=================

The virtual-array assembler (``vaa``) is the block of a four-transceiver
cascaded imaging radar processor that turns the range-Doppler samples of the
four devices into virtual-array vectors for the angle engine. Each detection
sample is corrected for calibration phase and gain, LO drift and TDM-MIMO
motion in one of two lanes, written into a reorder buffer of 32 detection
slots, and released as a 192-channel vector once every device has delivered
its 48 channels. The behaviour at the ports and registers is defined in
*Virtual-array assembler: interface*. This document gives the plan of the
implementation and derives its main sizes.

The block is built in IHP SG13G2 for a ``clk`` of 117.5 MHz. It was planned
at about 30,000 placed instances and 14 SRAM macros and is implemented flat,
as one level with no hard sub-blocks. The first synthesis gave 40,388 cells
with two lanes, and the plan's size is corrected to that figure (section
3.1). ``LANES`` stays at 2, because one lane cannot reach the vector period
and three lanes give 50,471 cells. Two revisions share one floorplan. The base
revision is the level ``vaa``. The final revision, the level ``vaa_final``,
tracks the drift per receiver (section 11).

The main figures of the base revision are listed below.

.. table:: Main figures

   ===========================  ==============================  ==========
   Figure                       Value                           Section
   ===========================  ==============================  ==========
   ``clk``                      117.5 MHz (8.5106 ns)           2
   Vector period at full load   96 cycles without references    3
   Vector rate at full load     1.22 million per second         3
   Head latency, worst case     13 cycles (limit 14)            5
   Reorder buffer               32 slots in 12 banks of 512     4
                                words
   SRAM macros                  12 two-port 512 x 32,           3
                                2 single-port 256 x 32
   Synthesized cells            40,388 (LANES = 2)              3.1
   Core outline                 2663.52 x 1334.34 um            10
   Standard-cell utilisation    50 % (final revision 54 %)      10, 11
   ===========================  ==============================  ==========

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two functional clocks. Both clock ports carry the tester clock
in shift mode.

.. table:: Clocks

   ============  ==============  ============  ===============================
   Clock         Frequency       Period        Relation
   ============  ==============  ============  ===============================
   ``clk``       117.5 MHz       8.5106 ns     datapath and feedthrough
   ``cfg_clk``   40 MHz          25 ns         asynchronous to ``clk``
   shift         25 MHz          40 ns         both ports, ``shift`` mode
   ============  ==============  ============  ===============================

Setup is closed at the slow corner (1.08 V, 125 C) with on-chip variation and
an uncertainty of 255 ps. Hold is closed at the slow and the fast corner with
an uncertainty of 50 ps.

Only the register bridge and the reset synchronisers cross between the two
clocks. The bridge uses a four-phase request and acknowledge handshake. Only
the request and the acknowledge pass through two-stage synchronisers
(``vaa_sync``). Address, write data and read data are held by the handshake
while the other side samples them, so they need none. A third reset
synchroniser, on ``cfg_clk``, follows ``rst_n`` so that the register port can
answer ``csr_err`` while the ``clk`` domain is in reset.

2.2 Resets
----------

Each reset port passes through its own synchroniser (``vaa_reset_sync``),
which asserts at once and releases on the second rising edge of its clock.

In the ``clk`` domain the synchroniser's output is used as a synchronous
reset, and only on control registers: valids, counters, state machines and
pointers. Data registers have no reset. Every SRAM enable, write and address
pin is therefore driven from registers that change only at clock edges, even
when ``rst_n`` asserts at an arbitrary time. This was chosen because an
address change inside an enabled SRAM's setup and hold window could disturb
stored words, and the calibration contents must survive ``rst_n``. The two
outputs that the neighbours act on, ``ingN_tready`` and ``egr_tvalid``, are
gated with the synchroniser's output and so fall as soon as ``rst_n`` asserts.

The ``cfg_clk`` domain uses an ordinary asynchronous reset. The bridge's
address and data registers have no reset, so a ``cfg_rst_n`` that asserts
during a transfer cannot change what the ``clk`` side is capturing. The
transfer is then done whole or not at all.

The feedthrough has no reset and no clock gate, so the capture bus keeps its
data and its two-cycle latency through a reset of the block.

After ``rst_n`` the datapath is stopped (``RUN`` = 0) and the ingress ports are
held until software has written ``START_SEQ`` and set ``RUN``. Every register
that the datapath uses sits in the ``clk`` domain behind the bridge, so the
register file can never read back a value that the datapath does not use.

2.3 Modes
---------

The block has one functional mode and one test mode.

.. table:: Modes

   =========  ===========  =============  ===========================================
   Mode       ``scan_en``  ``scan_mode``  Behaviour
   =========  ===========  =============  ===========================================
   func       0            0              normal operation at 117.5 and 40 MHz
   shift      1            1              chains shift at 25 MHz, every clock gate
                                          enabled, every reset synchroniser bypassed
   =========  ===========  =============  ===========================================

In shift mode ``scan_mode`` passes each raw reset port around its
synchroniser, so the tester drives the resets directly, and ``scan_en`` opens
every clock gate through its test enable.

3 Units and data flow
=====================

A detection sample enters through the ingress port of its device, is checked
and buffered, and waits for its lane. The lane reads the sample's calibration
word from its own calibration SRAM, corrects the sample and hands it to the
write stage of the reorder buffer, where the completion tracker counts it.
When the head slot is complete, the tracker reads it out beat by beat through
the egress. Reference samples leave the ingress for the drift estimator, whose
tables go back to the lanes.

The units are listed below in data-flow order, with their instance counts for
the default of two lanes. Every unit is instantiated at the top level.

.. table:: Units

   ====================  =========  ====================================================
   Unit                  Instances  Function
   ====================  =========  ====================================================
   ``vaa_ingress``       4          two-entry buffer, field decode, channel and window
                                    checks
   ``vaa_lane_arb``      LANES      round robin over the lane's ports, one sample a
                                    cycle
   ``vaa_cal_mem``       LANES      calibration SRAM (``RM_IHPSG13_1P_256x32``), shared
                                    by the lane and the register port
   ``vaa_lane``          LANES      phase sum, sine and cosine table
                                    (``vaa_sincos_rom``), complex multiply, gain,
                                    rounding and saturation
   ``vaa_drift``         1          four complex accumulators, iterative CORDIC
                                    (``vaa_cordic``), two drift tables
   ``vaa_rob_bank``      12         reorder-buffer bank (``RM_IHPSG13_2P_512x32``) and
                                    its read-data register with forwarding
   ``vaa_tracker``       1          arrival counts, window, in-order release, read
                                    issue, slot timeout
   ``vaa_egress``        1          bank select per device, four-entry output buffer
                                    with bypass, handshake
   ``vaa_csr``           1          register file on ``clk``, bridge from ``cfg_clk``
   ``vaa_feedthrough``   1          two register stages (``vaa_ft_stage``), each its own
                                    instance
   ====================  =========  ====================================================

SRAMs, clock gates and synchronisers appear only behind the wrappers below.
The macros' BIST inputs are tied inactive, and ``A_DLY`` and ``B_DLY`` are tied
to 1.

.. table:: Wrappers

   ========================  =========  ==========================================
   Wrapper                   Instances  Contents
   ========================  =========  ==========================================
   ``vaa_sram_2p_512x32``    12         ``RM_IHPSG13_2P_512x32``, port A writes,
                                        port B reads
   ``vaa_sram_sp_256x32``    LANES      ``RM_IHPSG13_1P_256x32``
   ``vaa_clock_gate``        one per    ``sg13g2_slgcp_1`` with test enable
                             group
   ``vaa_sync``              one per    request and acknowledge of the bridge
                             signal
   ``vaa_reset_sync``        3          ``rst_n`` on ``clk``, ``cfg_rst_n`` and
                                        ``rst_n`` on ``cfg_clk``
   ========================  =========  ==========================================

The top-level parameter ``LANES`` sets the number of lanes (1 to 3, default 2).
Device d is served by lane d mod ``LANES``, so with two lanes ports 0 and 2
share lane 0 and ports 1 and 3 share lane 1. With three lanes devices 0 and 3
share lane 0, and the throughput stays that of two lanes. That setting serves
only as an area trial.

Each lane takes one sample a cycle. A detection has 4 x 48 = 192 samples, so
two lanes at full load deliver one vector every 192 / 2 = 96 cycles, or 1.22
million vectors a second at 117.5 MHz, while no references arrive. Each port
then offers on average one sample every second cycle, which the round robin of
its lane matches. References take a port's cycles as well, and both ports of a
lane present a frame's references at its start, so each frame at full load
adds one cycle for each reference that a port receives (*Virtual-array
assembler: interface*, section 3.1). The egress needs 48 of the 96 cycles for
the vector's beats and can catch up after backpressure.

The calibration memory holds word 64 x device + ``chan`` for every device, so
each lane keeps a full copy of 256 words. A calibration write goes to every
copy in the same cycle, and a calibration access is served only while the block
is stopped (``IDLE`` = 1). The lanes never wait for the register port.

3.1 Size
--------

The plan put the block at about 30,000 placed instances. The first synthesis
of the complete RTL, with the slow library and the registers kept by name,
gave the counts below (run record *Virtual-array assembler: synthesis
record*). The lanes with their sine tables and the slot state of the tracker
account for more than half of the cells.

.. table:: Synthesis by number of lanes

   =====  =======  ======  ============  ====================================
   LANES  Cells    Macros  Area (mm2)    Vector period
   =====  =======  ======  ============  ====================================
   1      30,592   13      0.480         192 cycles, over the limit of 96
   2      40,388   14      0.600         96 cycles
   3      50,471   15      0.722         96 cycles (two lanes' throughput)
   =====  =======  ======  ============  ====================================

One lane comes nearest to 30,000 cells but misses the throughput that the
specification requires, so ``LANES`` = 2 is kept and the planned size is
corrected to about 40,000 synthesized cells. The layout adds scan, tie cells,
the clock tree and repair buffers, which brought the routed netlist of the
first full pass to about 56,000 to 60,000 instances and 0.80 to 0.85 mm2 of
standard cells. The outline is sized from that area.

4 Reorder buffer and completion tracker
=======================================

4.1 Slot mapping
----------------

The buffer holds one slot of 192 words for each of the 32 detections in the
window. That is 32 x 192 = 6,144 words, or 6,144 / 512 = 12 banks of 512 x 32.
Device d owns banks 3d to 3d+2, which hold its 32 x 48 = 1,536 words. Channel k
of device d of detection ``seq`` is placed as follows.

.. table:: Placement of a sample

   ===========  ===================================
   Quantity     Value
   ===========  ===================================
   slot         ``seq`` mod 32
   bank         3d + (k mod 3)
   address      16 x slot + (k div 3), 9 bits
   ===========  ===================================

Port A of each bank only writes and port B only reads, so lane writes never
wait for a read-out. Beat k of a vector reads one word from bank 3d + (k mod 3)
of every device, so the four reads of a beat fall on four different banks and
each device's three banks take turns. Each bank's read data is registered
beside the bank, and the egress selects one of the three registers of each
device.

4.2 Slot state
--------------

Each slot holds a 6-bit arrival count for each device, an incomplete flag and
the Doppler bin of its first counted sample, 34 bits in all, or 1,088
flip-flops for the 32 slots. The tracker also holds ``HEAD``, the read
sequencer and the slot timeout counter.

A corrected sample carries its ``seq`` through the lane. The tracker judges it
again at the write stage against the ``HEAD`` of that cycle, as given in
*Virtual-array assembler: interface*, section 3.4. A late sample does not
assert its bank's write enable and is not counted, so it can never land in a
slot that has been released and reused. A 49th sample of a device is written
but not counted, and sets the slot's incomplete flag.

4.3 Completion loop
-------------------

The loop that releases the head slot is kept within one cycle. In the cycle
before edge G+8 (section 5) the tracker increments the arrival count, compares
it against 48, ANDs the four devices' results, checks that the slot is the head
and issues the head read. At edge G+8 port A takes the last write, the count
register takes its new value and port B takes the first read of the slot.

The first read can therefore address the word that port A writes at the same
edge, which the macro does not return. The read-data register beside each bank
compares the two addresses and takes the write data instead of the macro's
output when they match.

4.4 Release and read-out
------------------------

Once the head slot is complete, or its timeout has expired, the read sequencer
issues its 48 reads in order, one a cycle while the output buffer has room. The
slot is cleared and ``HEAD`` advances one cycle after the last read is issued,
so the next detection's samples can be written into the slot from then on.

The egress drives the pins from the read-data registers through the 3:1 bank
select and the bypass of a four-entry output buffer. The buffer fills only
while ``egr_tready`` is 0, and the sequencer stops issuing when the beats in
flight would overfill it. With the read register in place a two-entry buffer
paused the sequencer once a vector, which gave 97 cycles a vector. Four entries
keep the period at 96 cycles.

4.5 Slot timeout
----------------

The timeout counter counts the cycles in which some slot in the window holds
a counted sample or some port is held ahead of the window. Both terms are
taken from the slot counts and ports of the same cycle, so a released slot
stops the count from the cycle after the advance. The counter is cleared when
``HEAD`` advances and held at 0 while ``RUN`` is 0, so no count of a stopped
run is left when ``RUN`` is set. An idle radar therefore never releases empty
slots, and ``HEAD`` cannot run past the next frame's first detection. Once the
counter is at or above ``SLOT_TIMEOUT`` the head slot is released with its
incomplete flag set.

4.6 Stop
--------

Clearing ``RUN`` starts the stop of *Virtual-array assembler: interface*,
section 3.7. The ingress ports stop accepting and empty their buffers, and the
register file then waits until the lanes, the tracker, the egress and the drift
estimator report that they hold nothing. It then clears every slot count,
incomplete flag and Doppler value and all estimator state in one cycle, and
sets ``IDLE``. A vector whose read-out has begun is sent whole before that.

4.7 Event counters
------------------

The seven event counters of *Virtual-array assembler: interface*, section 5,
are kept in the register file. Each cycle's events are registered there
before they are added, so a counter shows an event one cycle after it. The
tracker decides its late and extra events in the slot window, which spans the
south band, and these reached the counters' adders only at the end of the
cycle. A write to a counter clears it and also drops the events registered in
that cycle, so the write wins as section 6 of the interface states.

5 Lane pipeline and latency budget
==================================

The budget counts rising edges of ``clk`` from E0, the edge at which the head
detection's last sample is transferred at its ingress port. G is the edge at
which the lane grants that sample. The table gives the work of each stage in
the worst case, with both ports of the lane busy.

.. table:: Latency budget

   =======  ================================================================
   Edge     Work done at this edge
   =======  ================================================================
   E0       ingress handshake, sample in the port's buffer
   G        lane grant (E1 to E3), calibration SRAM address latched
   G+1      calibration word registered beside its SRAM (clock to output
            5.2 ns at slow), drift entry and motion step selected
   G+2      phase sum (``doppler`` x step + calibration phase + drift) in one
            carry-save sum, 12 bits
   G+3      sine and cosine from the quarter-wave table
   G+4      four 16 x 12 products
   G+5      complex sums, rounded to 17 bits
   G+6      gain products, 17 x 12
   G+7      rounded and saturated sample, ``seq``, bank and address registered
            at port A, arrival presented to the tracker
   G+8      SRAM write, count update, completion loop and head read latched at
            port B
   G+9      read data registered beside each bank (clock to output 6.6 ns at
            slow)
   G+10     first beat taken, pins driven from the read-data registers through
            the bank select and the output buffer's bypass
   =======  ================================================================

The grant comes at E1 at the earliest. In the worst case one older sample of
the same port is ahead of the last sample in the two-entry buffer, and the
round robin gives every second grant to the lane's other port. The older sample
is granted at E1 and the last one at E3. The first beat is then taken at E3 +
10 = E13, one cycle inside the limit of 14. The spare cycle can be spent on a
stage that placement calls for. The budget holds for every setting of
``LANES`` in which a lane serves at most two ports, that is 2 and 3. With one
lane the round robin serves all four ports, and a port's grants come up to
four cycles apart. The older sample is then granted at E3 and the last one at
E7, so the first beat is taken at E17, over the limit.

Several stages are shaped by timing. The calibration and bank read data are
registered next to their macros, because the 5.2 ns and 6.6 ns clock-to-output
times leave too little of the 8.51 ns period for a route across the block. The
motion product needs only its low 12 bits, so its partial products join the
calibration phase and the drift in one carry-save tree. Each 16 x 12 multiply
takes a large share of the period, so the products, their sums and the gain
each have a stage of their own. The rotation can raise a component by up to
1.414, so 17 bits are kept after the complex sum and the only saturation is
at the end.

6 Drift estimator
=================

The estimator follows *Virtual-array assembler: interface*, sections 3.5 and
3.6. It accumulates one complex sum of the references of each device, 24 bits
a component. At most 255 references of 16 bits enter a sum, and 255 x 32,768
is below 2^23, so the sums need no saturation. A frame closes when every
device has ``REF_COUNT`` references or when its cycle count is at or above
``FRAME_TIMEOUT``, so a value written at or below the count closes the frame
at once. The count stops at 2^20 - 1, the largest value. The four sums are
then turned into angles one after the other by a single iterative CORDIC of 27
bits, 18 cycles an angle, and the new table is formed relative to device 0, 73
cycles after the close when all four devices are complete. If device 0 did not
complete, every entry keeps its previous value and ``STATUS.KEPT`` is set.
While ``CTRL.DRIFT_HOLD`` is 1 the close takes device 0 as incomplete (section
12).

Each reference carries the sequence number of its frame's first detection. The
lanes hold two tables, the current one with its start number S and the
previous one, and select one for each sample at G+1 by comparing its ``seq``
with S. A table therefore takes effect exactly at the first detection of the
frame it was made for, whichever device runs ahead. A reference of a later
frame is held in its port's buffer, with every sample behind it, until the
open frame has closed and its table is computed, since a new frame opens only
then. The detections behind it are therefore corrected with the table made for
them. A device that sends no references keeps every frame open until
``FRAME_TIMEOUT``, as a device short of references keeps its frame open, and
the other ports stop at their next frame's first reference meanwhile
(*Virtual-array assembler: interface*, section 3.5).

7 Clock gating
==============

Clock gating is clustered. One gate (``vaa_clock_gate``) drives each group of
registers that share an enable, and its test enable is driven by ``scan_en``.
The gated groups are listed below. Control registers, pointers, counters and
the feedthrough are clocked without a gate.

.. table:: Clock-gated groups

   =======================  ============================================  ==================
   Group                    Enable                                        Gates
   =======================  ============================================  ==================
   lane stages              valid of the stage                            one per stage of
                                                                          each lane
   slot state               a count, flag or clear of the slot            one per slot
   drift accumulators       a reference of the device, or a clear         one per device
   register file            a write of the register                       one per register
   =======================  ============================================  ==================

8 Test
======

Every flip-flop is a scan flip-flop. The RTL carries the scan ports with
``scan_out`` tied low, and the layout flow swaps in the scan flip-flops after
the floorplan and stitches the chains by location after a first global
placement. The chains are assigned as follows.

.. table:: Scan chains

   =========  ===========  ================================================
   Chain      Clock        Contents
   =========  ===========  ================================================
   0 to 6     ``clk``      every ``clk`` flip-flop, balanced over the seven
   7          ``cfg_clk``  every ``cfg_clk`` flip-flop
   =========  ===========  ================================================

No chain mixes the two clocks. No chain ends on the first stage of a
synchroniser, because that stage must drive only its second stage to keep its
full resolution time. ``scan_en`` needs its own buffer tree. The SRAMs are not
tested through this block, since their BIST inputs are tied inactive.

9 Power and layers
==================

The layers are shared between signals and the supply grid as follows.

.. table:: Layer use

   =============  ===========================  ===========================
   Layer          Signals                      Supply
   =============  ===========================  ===========================
   Metal1         yes                          followpins
   Metal2 to 4    yes                          SRAM supply pins (Metal4)
   Metal5         yes, horizontal across       horizontal straps
                  bank rows
   TopMetal1      no                           vertical straps, block
                                               supply pins
   TopMetal2      no                           reserved for the chip
   =============  ===========================  ===========================

The Metal5 straps cross each SRAM's vertical Metal4 supply pins and connect
to them there. The block is fed only where the chip's TopMetal2 straps cross
its TopMetal1 pins. *Virtual-array assembler: integration notes* states the
feed assumed here, one VDD and one VSS strap every 150 um running west to
east. The static IR drop must stay within 3 % of the supply on each rail, and
sign-off computes it with exactly those crossings as sources.

10 Floorplan
============

The outline is a rectangle of about 2:1 with its long side west to east. It is
fixed at RTL freeze so that the base netlist sits at 50 % utilisation. The
core area is the macro area plus twice the standard-cell area.

.. table:: First estimate of the core

   =============================  ==========================================
   Quantity                       Value
   =============================  ==========================================
   Banks                          12 x 685.49 x 219.77 um = 1.808 mm2
   Calibration SRAMs              2 x 416.64 x 118.78 um = 0.099 mm2
   Macro area                     1.907 mm2
   Standard cells                 about 0.65 mm2
   Core                           1.907 + 2 x 0.65 = 3.2 mm2
   Outline                        about 2,530 x 1,270 um
   =============================  ==========================================

The banks sit in four rows of three. From north to south the rows belong to
devices 0, 2, 1 and 3, and the rows are paired face to face onto channel A
(devices 0 and 2) and channel B (devices 1 and 3). The backs of the device 2
and device 1 rows face the middle band. The four rows take 4 x 219.77 = 879 um
of the height, which leaves about 390 um for five bands. Three banks take
3 x 685.49 = 2,056 um of the width, which leaves about 470 um for the two
vertical gaps and the two margins. Those strips hold about a third of the
placeable area and are placement regions, not only wiring.

The bands and strips hold the logic as follows.

.. table:: Regions

   ==================  ======================================================
   Region              Contents
   ==================  ======================================================
   north band          calibration SRAMs in the north-west and north-east
                       corners, ingress pins between them in the order 0, 2,
                       1, 3, ingress buffers, arbiters, lane front ends, drift
                       estimator
   channels A and B    bank interfaces, lane write stage, read-data
                       registers, the device's part of the bank select
   middle band         tracker and read sequencer, inner hop of the
                       feedthrough
   south band          egress unit, register file and bridge, and the pins
                       of the egress, register port, scan and resets
   vertical gaps       north-south wiring, lane back ends, channel logic
   west, east margins  feedthrough stage 1 (west) and stage 2 (east) beside
                       their pins
   ==================  ======================================================

The SRAMs block Metal1 to Metal4, so a signal crosses a bank row only on
Metal5, running west to east, and north-south signals use the gaps. The
feedthrough, the lane writes into twelve banks and the read side's bank select
compete for Metal5 and for the channels between the rows. The inner hop of the
feedthrough runs west to east on Metal3 and Metal5 with repeaters, and the
stage beside each pin keeps the pin-side paths short. The band sizes are
derived in *Virtual-array assembler: floorplan*.

11 Final revision
=================

The final revision tracks the drift of every receiver. It differs from the base
revision as follows:

* 16 reference accumulators, one for each device and receiver, instead of 4
* a drift table of 16 entries relative to receiver 0 of device 0, which also
  decides ``STATUS.KEPT``
* a 16-way drift select in each lane at G+1, chosen by the device and the
  receiver (``chan`` mod 4) of the sample
* 16 read-only registers that return the entries of the current table
* 5,877 more synthesised cells (45,382 against 39,505), of which 1,118 are
  flip-flops of the accumulators, the three 16-entry tables and the counts

The plan expected about 2,500 instances and a utilisation near 54 %. The
synthesised standard-cell area grows by 15.6 %, and the routed standard
cells of the release 1.1 build take 0.929 mm2 against the base's 0.802 mm2,
that is 56.4 % of the core less the macros against the base's 48.7 %
(review row R23; 57.1 % and 48.9 % in the first layouts). The
requirements' 54 % is kept as the target of the own utilisation check,
which the final revision misses.

11.1 Drift estimator
--------------------

Entry e = 4 x device + receiver holds the sum of one receiver's references,
24 bits a component as in section 6. The receiver of a reference is
``tuser[11:10]``, and its device is the port it arrives on. ``REF_COUNT`` now
counts references per receiver and frame. A frame closes when all 16
receivers have ``REF_COUNT`` references in it, or when ``FRAME_TIMEOUT``
cycles have passed since it opened, as in the base revision. It also closes
once every device is complete or holds a reference of a later frame at the
head of its port's buffer (review row R20). A port delivers in order, so such
a device cannot complete the frame, and waiting for the timeout would stall
every port for up to ``FRAME_TIMEOUT`` cycles.

At the close the single CORDIC computes the angle a_e of each complete
receiver's sum, one entry after the other, and the table is formed as D[0] =
0 and D[e] = (a_0 - a_e) mod 4096. A receiver e above 0 that did not complete
keeps its previous entry and sets ``STATUS.PARTIAL``. If receiver 0 of device
0 did not complete, every entry keeps its previous value and ``STATUS.KEPT``
is set, which is review row R16 applied to that receiver.

Up to 16 angles are now computed before the next frame can open, 289 cycles
for a complete table against 73 for the base revision's four angles, so a
reference of the next frame is held for longer than in the base revision. At
full load a detection takes a port 96 cycles, so a frame of at least 4
detections (384 cycles) covers that time, and one of 3 detections (288 cycles)
does not (review row R22). Each port then receives 4 x ``REF_COUNT``
references a frame, which add up to 4 x ``REF_COUNT`` cycles to the frame at
full load (*Virtual-array assembler: interface*, section 7.1).

The current and previous tables and their start number S are kept and
selected as in the base revision, with 16 entries each. A stop and ``rst_n``
clear all 16 accumulators and both tables.

11.2 Lane
---------

At G+1 each lane selects entry 4 x device + (``chan`` mod 4) from each of the
two tables, a 16-way select in place of the base revision's 4-way select, and
then takes the current or the previous entry by ``seq``. The phase sum at G+2
is unchanged, so the lane latency and the latency budget of section 5 stay as
they are, with the head latency within the limit of 14 cycles.

11.3 Registers
--------------

``ID`` reads 0x5641_4112 (revision 2, change level 1). The registers ``DRIFT_RX0`` to
``DRIFT_RX15``, at word addresses 0x30 to 0x3F, return the 16 entries of the
current table, and ``DRIFT0`` to ``DRIFT3`` return entries 0, 4, 8 and 12,
receiver 0 of each device. The rest of the register map is unchanged.

11.4 Implementation
-------------------

The outline, the pins and their order, the macro placement and the feedthrough
are frozen at the base revision. The change is a patch in ``eco/`` that make
applies to a copy of the base RTL, which gives the level ``vaa_final``. The
final revision has its own sign-off configuration. Every difference at the
ports and registers is stated in *Virtual-array assembler: interface*,
section 7.

12 Change level 1
=================

Change level 1 lets software hold the drift correction through a known
disturbance on the board (*Virtual-array assembler: interface*, section
3.5.1), and sets ``ID`` bits [7:4] to 1 so that software can tell parts with
the change from those delivered before it. It is made in the RTL of both
revisions, and each revision is laid out from its RTL by its own flow.

12.1 RTL
--------

The change touches three units.

.. table:: RTL of change level 1

   ==================  =============================================================
   Unit                Change
   ==================  =============================================================
   ``vaa_regfile``     ``drift_hold`` register, written by every accepted write to
                       ``CTRL`` and cleared by ``rst_n`` alone. It reads back as
                       ``CTRL[1]``. A write with ``RUN`` = 1 is refused only during
                       a stop, and pulses ``start`` only when ``RUN`` was 0.
   ``vaa_drift``       At the close, entry 0 counts as complete only while
                       ``drift_hold`` is 0 (``full_close0``). The kept close, the
                       ``complete`` flags and the start of the computation follow
                       it; the close itself and the acceptance of references
                       follow the counts as before.
   ``vaa_csr_bridge``  ``ID_VALUE`` 0x5641_4111 in the base, 0x5641_4112 in the
                       final revision.
   ==================  =============================================================

Because a held close is a kept close, it needs no new state in the estimator
and no new path into the lanes. The register is synchronous to ``clk`` like
the rest of the register file, so a write and a close in one cycle meet in a
defined order (the close sees the old value).

12.2 Layout
-----------

Both revisions are laid out from their RTL in the held outline, with the
held pins, macros and feedthrough registers. ``drift_hold`` is then a scan
flip-flop on a chain like the other registers of the register file. Releases 1.4 and 1.5
carried the change in the base revision in metal and vias alone, on release
1.3's routed layout with ten of its spare cells and the register outside
the scan chains. The record of that change lists its spares, nets, layers
and timing.

