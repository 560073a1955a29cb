.. ===========================================================================
.. integration.rst : what the chip must provide and receives
.. ===========================================================================

============================================
Virtual-array assembler: integration notes
============================================

The assembler is delivered as a hard block with 14 SRAM macros inside and a
144-bit feedthrough of the capture bus. These notes give what the chip must
provide to it and what the chip receives. The behaviour at the ports is defined
in *Virtual-array assembler: interface*, and the design in *Virtual-array
assembler: design specification*.

1 Clocks
========

The block needs the two clocks below. In shift mode both clock ports carry the
tester clock.

.. table:: Clocks required

   ============  ===========  ==========================================
   Clock         Frequency    Requirement
   ============  ===========  ==========================================
   ``clk``       117.5 MHz    datapath, egress, ingress, feedthrough
   ``cfg_clk``   40 MHz       register port, asynchronous to ``clk``
   tester        25 MHz       both clock ports in shift mode
   ============  ===========  ==========================================

The block's own clock trees are closed with an uncertainty of 255 ps for setup
and 50 ps for hold, at the slow corner (1.08 V, 125 C) with on-chip variation
and, for hold, at the fast corner as well. Jitter and skew that the chip adds
at the clock pins must fit within those figures. Port budgets (section 4) are
measured from the mean arrival of the clock at the block's registers.

1.1 Clock gates
---------------

The lanes' stage registers, the tracker's slots, the drift accumulators and
the register file's settings are clocked through the kit's latch-based
clock gate ``sg13g2_slgcp_1``, one cell for each gate of the RTL (53 in the
base revision, 65 in the final one). ``GATE`` takes the functional enable,
``SCE`` takes ``scan_en``, and ``GCLK`` clocks the gated registers. The
layout platform lists the cell as not to be used, and the kit's Liberty
views mark it ``dont_use`` and ``dont_touch``. Neither gives a reason, and
both only keep the tools from choosing or resizing the cell. Synthesis
keeps the instances, and the flow's own list of cells not to use leaves it
out.

The gate is sound here for the following reasons.

* Every enable is decoded from registers on ``clk``, the clock that the gate
  passes. The settings gate also decodes the bridge's held address and data
  from ``cfg_clk``, which are loaded only between requests while its write
  term is 0, and that crossing is bounded to one ``clk`` period.
* The latch is open while ``CLK`` is low and holds while it is high, and
  ``GCLK`` is ``CLK`` and the latched enable, so an enable that changes
  during the high phase can neither cut nor stretch a pulse. Only the
  enable's value at the rising edge counts, and that is what the setup and
  hold checks cover.
* ``SCE`` is ORed with ``GATE`` ahead of the latch. In shift mode
  ``scan_en`` = 1 passes the clock to every gated register.

The Liberty views (slow, typical and fast, revision 0.1.4 of the kit, and the
layout platform's copy, which sign-off reads) describe the cell as an
integrated clock gate (``latch_posedge_precontrol``) with the clock, enable,
test and output pins marked as such. The latch is a state table, ``GCLK``'s
function is ``CLK`` and the latch output, and the only delay arc runs from
``CLK`` to ``GCLK``. ``GATE`` and ``SCE`` have setup and hold constraints
against the rising edge of ``CLK``, and ``CLK`` has a minimum pulse width for
both phases. The views do not describe a delay from ``GATE`` or ``SCE`` to
``GCLK`` or through the latch, any time borrowing, or a pulse width at
``GCLK``. The timer therefore checks each enable as a register input
against ``CLK``, with the library's setup and hold times.

The worst enable slack of each check in the release 1.2 sign-off runs is
given below. ``SCE`` gets no timed path there, because both modes hold
``scan_en`` constant. The flow's routed repair times it with ``scan_en``
free against its 4.25 ns input budget. Timed that way on the base's views'
parasitics (release 1.2 database, not in the sign-off run), ``SCE`` reads
+0.436 ns for setup at slow and +0.436 ns for hold at fast, and ``GATE``
+0.335 ns and +0.443 ns. The final revision's ``SCE`` was not timed so.

.. table:: Clock gate enables in sign-off, release 1.2

   ======  ======  ======  ========  ==========  ===========  ================================
   Check   Pin     Corner  Mode      Base (ns)   Final (ns)   Worst gate of the base, from
   ======  ======  ======  ========  ==========  ===========  ================================
   setup   GATE    slow    func      +0.746      +1.239       ``u_tracker.g_slot[7]``, from the
                                                              register file's ``clear``
   setup   GATE    slow    shift     +22.153     +22.421      the same gate, from ``rst_n``
   hold    GATE    fast    func      +0.521      +0.398       ``g_lane[1].u_lane.g_gate[8]``,
                                                              from ``valid[7]``
   hold    GATE    fast    shift     +0.521      +0.398       the same
   ======  ======  ======  ========  ==========  ===========  ================================

2 Resets and start-up
=====================

Both resets are active low and may be asserted at any time and for any length
without regard to either clock. Each is synchronised inside the block and
releases its domain on the second rising edge of its own clock after the port
rises. The register port sees the ``clk`` domain's reset through a further
two-stage synchroniser on ``cfg_clk`` and serves the ``clk`` domain's
registers from the fifth rising edge of ``cfg_clk`` after ``rst_n`` rises
(*Virtual-array assembler: interface*, section 1.1). The two resets need no
order between them.

The ``clk`` domain is cleared at rising edges of ``clk``, so ``clk`` must run
while ``rst_n`` is asserted and when it is released. ``ingN_tready`` and
``egr_tvalid`` fall as soon as ``rst_n`` asserts. The ``cfg_clk`` domain is
cleared asynchronously. The calibration memory is undefined after power-up and
keeps its contents through both resets.

In shift mode (``scan_en`` = ``scan_mode`` = 1) the synchronisers are bypassed,
and the tester drives both resets directly. In functional use ``scan_en`` and
``scan_mode`` must be tied or driven to 0.

3 Power
=======

The block's supply pins are vertical TopMetal1 straps. Its grid uses Metal1
followpins, horizontal Metal5 straps and the TopMetal1 straps, and its signals
use Metal1 to Metal5 only. TopMetal2 is free above the whole block for the
chip's own grid and wiring.

The chip must feed the block from TopMetal2 only, through vias onto the
block's TopMetal1 pins. The block is fed only where the chip's TopMetal2
straps cross its TopMetal1 pins. Its static IR drop was planned for one VDD and one VSS strap every
150 um, running west to east across the block, with a via at every
crossing. The drop is computed with exactly those crossings as sources and must
stay within 3 % of the supply on each rail. A chip grid with a wider pitch, or
straps that do not cross the pins, leaves the drop unverified and needs a new
analysis.

4 Pins and I/O budgets
======================

The pins sit on the edges below. The layout flow writes a pin order file that
gives the order and position of every pin along its edge. From release 1.3
on, the outline, rows, pins (shape, layer, edge and order), macro places and
feedthrough register places of both revisions are those of the release 1.2
base, held in a committed abstract that the floorplan reads. A chip built
on the release 1.2 abstract therefore takes release 1.3 of either revision
without new top-level routing. Sign-off's frozen check compares the base
with the held abstract and the final revision with the base.

.. table:: Pin edges

   ==========  ==========================================================
   Edge        Pins
   ==========  ==========================================================
   north       ingress ports, in the order 0, 2, 1, 3 from west to east
   south       egress, register port, scan and reset pins
   west        ``ftin_data``
   east        ``ftout_data``
   ==========  ==========================================================

The clock pins are placed as the pin order file gives.

The chip may spend the share of each clock period given below outside the
block. The minimum external delay is 0 ns on every port. Every input is assumed
to be driven by an ``sg13g2_buf_4`` and every output to see a load of 10 fF.

.. table:: External delay budgets

   ==============================  ===========  ==========  ===========
   Ports                           Clock        Input       Output
   ==============================  ===========  ==========  ===========
   ``ingN_*``                      ``clk``      3.4 ns      3.4 ns
   ``egr_*``                       ``clk``      4.25 ns     4.25 ns
   ``ftin_data``, ``ftout_data``   ``clk``      4.7 ns      4.7 ns
   ``scan_en``, ``scan_in``,       ``clk``      4.25 ns     4.25 ns
   ``scan_out`` (func mode)
   ``csr_*``                       ``cfg_clk``  10 ns       10 ns
   every port (shift mode)         tester       10 ns       10 ns
   ==============================  ===========  ==========  ===========

The reset ports are not timed to an edge. The path from each to its
synchronisers inside the block is held within one ``clk`` period.

5 Feedthrough
=============

``ftout_data`` repeats ``ftin_data`` exactly two ``clk`` cycles later, in both
revisions. The two register stages have no reset and no clock gate, so the bus
passes through every state of the block, including ``rst_n`` and a stopped
datapath. Its output is undefined only during the first two cycles of ``clk``.
The neighbouring blocks see a registered interface at each edge, with the
budget of section 4.

6 Register port and software
============================

The register port is a request and acknowledge handshake on ``cfg_clk``. The
requester holds ``csr_req``, ``csr_we``, ``csr_addr`` and ``csr_wdata`` until
``csr_ack``, which lasts one cycle and carries ``csr_err`` and ``csr_rdata``.
An access takes 4 to 16 ``cfg_clk`` cycles, as given in *Virtual-array
assembler: interface*, section 2.3. Accesses while ``rst_n`` is asserted end
with ``csr_err`` = 1, except to ``ID``.

Software starts the block with the steps below. The block comes out of reset
stopped, with ``IDLE`` = 1.

.. table:: Start sequence

   ====  ==============================================================
   Step  Action
   ====  ==============================================================
   1     write ``CAL_ADDR`` = 0, then the 256 calibration words to
         ``CAL_DATA``
   2     write the 16 ``MOTION_STEP`` registers and, where the defaults
         do not suit, ``REF_COUNT``, ``SLOT_TIMEOUT`` and ``FRAME_TIMEOUT``
   3     write ``START_SEQ`` with the first detection's sequence number
   4     set ``CTRL.RUN``
   ====  ==============================================================

To stop, software clears ``CTRL.RUN`` and waits until ``STATUS.IDLE`` reads 1.
The block then holds no samples, and a vector whose read-out had begun has been
sent whole. Calibration and motion steps can be reloaded only while ``IDLE`` is
1. A calibration access at any other time ends with ``csr_err`` = 1.

To hold the drift correction through a known disturbance, software writes
``CTRL`` = 0x3 during the run and 0x1 once the disturbance is over. Every
frame close in between keeps the table and sets ``STATUS.KEPT``, and the
first close after the release forms a new table from that frame's
references. ``ID`` bits [7:4] read 1 on parts that have this control and 0
on those delivered before it (0x5641_4101).

7 Hand-off views
================

Make builds the views below for each revision from the committed sources,
the base level ``vaa`` in ``build/vaa/views`` and the final level
``vaa_final`` in ``build/vaa_final/views``. No view is committed. Every view
comes from the routed database of its revision's final stage.

.. table:: Hand-off views

   ============================  ====================================================
   File                          Contents and how it is made
   ============================  ====================================================
   ``vaa.gds``                   the block's layout with the cell and SRAM layouts
                                 merged in by KLayout from the routed DEF
   ``vaa.v``                     gate-level Verilog of the routed block, with the
                                 scan chains, fill cells left out
   ``vaa.lef``                   abstract: outline, pins on their edges, obstructions
                                 of Metal1 to Metal5, TopMetal1 supply pins
   ``vaa_slow.lib``,             timing of the block at its ports, one corner a
   ``vaa_typ.lib``,              session, each from that corner's cell views and
   ``vaa_fast.lib``              parasitics, timed from an SDC without driving
                                 cells; with several corners loaded in one session
                                 the fast view would take the slow clock-to-output.
                                 Read on the release 1.1 build: ``egr_tvalid``
                                 leaves 3.648, 2.149 and 1.310 ns after ``clk`` at
                                 the smallest load in the base's slow, typical and
                                 fast views
   ``vaa_slow.spef``,            parasitics of the corner: the extraction with the
   ``vaa_typ.spef``,             kit's nominal rules, scaled by the ratios of the
   ``vaa_fast.spef``             kit's maximum and minimum rule files (resistance
                                 1.206 and 0.794, capacitance 1.189 and 0.811):
                                 maximum RC at slow, nominal at typical, minimum RC
                                 at fast (section 7.1)
   ``vaa_func.sdc``,             the block's constraints of the functional and shift
   ``vaa_shift.sdc``             modes
   ``timing_MODE_CORNER.rpt``    worst and total setup and hold slack and the worst
                                 paths of each mode (func, shift) at each corner
                                 (slow, typ, fast), on that corner's parasitics
   ``ir.rpt``                    static drop of VDD and VSS at the typical corner,
                                 fed by a 150 um grid of sources, the pitch of the
                                 chip's straps
   ``vaa_pins.txt``              pin order: every pin with its edge, its order along
                                 the edge, its layer and its position
   ============================  ====================================================

In release 1.6 the views of both revisions changed, since both were laid
out again. The LEF, pins and pin order are those of the held abstract, as
before. The worst setup at slow is +0.132 ns in the base and +0.096 ns in
the final revision, both on paths from the banks' read-data registers to
``egr_tdata``, and the worst hold at fast +0.099 ns and +0.084 ns. A top
that budgeted on earlier views should time these ports again.

7.1 RC corners
--------------

Sign-off and the views start from the same nominal extraction, made with
the flow platform's rules file, which equals the kit's
``IHP_rcx_patterns.rules`` (generated with a reference extractor). The
corners differ as the table shows.

.. table:: RC corners

   ====================  ========================  ========================  ======================
   Use                   Slow corner               Fast corner               Typical corner
   ====================  ========================  ========================  ======================
   Sign-off              C x 1.12, R nominal       C x 0.88, R nominal       nominal
   Views and the flow's  R x 1.206, C x 1.189      R x 0.794, C x 0.811      nominal
   routed repair
   ====================  ========================  ========================  ======================

The views' factors are the mean ratios of the kit's maximum and minimum
Magic-derived rules files (``ihp-sg13g2.max.magic.rules``,
``ihp-sg13g2.min.magic.rules``) to its nominal one, so the views are the
harsher of the two at both corners. The flow's repair on the routed block
times setup at slow and hold at fast on the views' parasitics.

The Magic-derived files are not used directly, because they count every
neighbour's coupling twice. In each row of the rules tables the extractor
takes the coupling entry once for each neighbour and the fringe entry once
for each side of the wire. Two probe files (every fringe entry, then every
coupling entry, set to 0.1 fF/um) read back as 0.200 fF/um to ground and at
most 0.19 fF/um of coupling on Metal1 to Metal5. The reference file follows
that convention and agrees with the kit's layer stack. In the Magic-derived
files every coupling entry is 1.89 to 2.10 times the sidewall coupling of
Magic's own extraction rules, and those are themselves about twice the
first-order value. The table below gives a minimum-width wire with a
neighbour on each side at minimum spacing, per um.

.. table:: Rules files against the layer stack, minimum width and spacing

   ======  ===================  =============  ==============  ==============
   Layer   Source               R (Ohm/um)     C (fF/um)       Coupling to
                                                               one neighbour
                                                               (fF/um)
   ======  ===================  =============  ==============  ==============
   Metal2  layer stack          0.440          0.293           0.088
   Metal2  reference file       0.440          0.270           0.117
   Metal2  nominal Magic file   0.444          0.965           0.460
   Metal5  layer stack          0.440          0.294           0.090
   Metal5  reference file       0.440          0.269           0.118
   Metal5  nominal Magic file   0.444          0.980           0.467
   ======  ===================  =============  ==============  ==============

The layer-stack values take R as the sheet resistance over the width and C
from the Sakurai-Tamaru formulas with the stack's heights and a relative
permittivity of 4.1. Resistance is not at fault. On the routed base block
of the release 1.1 build, fitted over all 54,912 signal nets, the nominal
Magic file gives 2.35 to 2.83 times the reference file's capacitance per um
on Metal2 to Metal5 (its coupling 3.4 to 3.7 times) and the same resistance
within 1 %. One long net (``net10411``, 1,640 of its 1,654 um on Metal5)
reads 234 fF with the reference file and 649 fF with the nominal Magic
file. Worst setup slack at slow moves from +0.217 ns to -5.840 ns (nominal),
-7.389 ns (maximum) and -4.455 ns (minimum), and on the final revision
by 7.3 to 10.6 ns. Copies with the coupling column halved still read 1.35 to
1.66 times the reference capacitance (-1.175 ns at nominal), so the files
cannot serve once read correctly either. The double count scales the three
files alike and leaves the ratios that the views take from them unchanged.
``make rc-compare`` makes these figures; its report on the release 1.1
database is kept in ``runs/rc_compare_base.txt``.

7.2 Layout checks
-----------------

The GDS has no metal fill. The kit's full DRC deck, run on the release
1.1 GDS of both revisions, marks only the minimum-density rules of Metal1 to
Metal5, TopMetal1 and TopMetal2 and the Metal5 coverage rule (M5Fil.h, 18
windows of 800 um) for that reason, and 512 Metal1 pin shapes off the 5 nm
grid inside the kit's single-port SRAM layout. The chip adds fill over the
block. The kit's extra-rule deck, run in windows, kept no marker
(*Virtual-array assembler: sign-off record*, section 8.5).

The IR report of the views approximates the feed by a regular grid. The
sign-off IR check, which gives the figures of the README, uses the exact
crossings of section 3.

The two revisions have the same pins, pin order, outline, macro placement
and feedthrough registers, so the chip takes either abstract in the same
place. The final revision differs only in its registers, as listed in
*Virtual-array assembler: interface*, section 7: ``ID`` reads 0x5641_4102,
``REF_COUNT`` counts references per receiver, and ``DRIFT_RX0`` to
``DRIFT_RX15`` at 0x30 to 0x3F return the 16 entries of the current drift
table.

8 Spare cells and metal-only changes
====================================

Both revisions carry spare cells in their base layers for a later change in
metal. The clusters stand in every standard-cell region, the channels
between the bank rows and the column gaps included, so that every logic cell
has a cluster within 150 um. The places and cells of every cluster are
listed in ``runs/spares_vaa.rst`` and ``runs/spares_vaa_final.rst``, and
marked in ``runs/vaa_spares.png`` and ``runs/vaa_final_spares.png``.

The mix of one cluster follows the changes that the block most likely
needs, as below.

.. table:: Spare cells of a cluster

   =====================  ==========================================================
   Cell                   Change it serves
   =====================  ==========================================================
   ``sg13g2_sdfrbpq_1``   a register bit, or the state of a counter bit (a pipeline
                          stage, a flag, a held enable)
   ``sg13g2_xor2_1``      a compare bit, or the sum of a counter bit
   ``sg13g2_mux2_1``      a select (a new source for a field or a bypass)
   ``sg13g2_nand2_1``     a control term, or a counter bit's carry with the nor
   ``sg13g2_nor2_1``      a control term (an extra qualifier of an enable or a
                          clear)
   =====================  ==========================================================

Inverting inputs are made with the nand or nor. The flip-flop is the design's
own scan flip-flop with asynchronous reset. Its clock pin is a sink of the
``clk`` tree, so a new register costs no clock routing. Its ``RESET_B`` is
tied high through the cluster's ``sg13g2_tiehi`` and can be moved to the
reset net in metal. Every other input of the cluster is tied low through
one of its two ``sg13g2_tielo`` cells, which drive up to eight inputs each,
and every output is left open. ``D``, ``SCD`` and ``SCE`` are tied low, so
the spare flip-flops are outside the eight scan chains and hold 0 in both
modes. A register added in metal can join a chain by moving its ``SCD``
and ``SCE`` to the chain and its ``Q`` to the next flip-flop's ``SCD``, or
stay outside it and be tested functionally. The ``cfg_clk`` domain has no
spare flip-flop of its own.

Every spare cell and tie net is named ``spare_cNNN_*`` and is dont-touch in
the layout database, so no repair removes, resizes or rebuffers it. No
sign-off check names them. The flow's floorplan check fails if a spare
flip-flop's ``D``, ``SCD`` or ``SCE`` is on anything but a tie-low cell or if
it is on a chain, and the spare check fails if a logic cell of the routed
block lies more than 150 um from its nearest cluster.

8.1 Metal-only procedure
------------------------

A change in metal starts from the routed layout of the release whose base
layers are fixed, rebuilt by that release's commit in a tree of its own and
held to the digest of its routed DEF. The change is a script of a metal-only
stage, which reconnects pins of placed cells (``eco_connect``), names
existing nets through the pins that drive them (``eco_pin_net``), creates
new ones (``eco_new_net``) and lists every net it touches. The stage refuses
a change that adds, moves, resizes or removes any cell, fill included. The
router rips up and moves neighbouring wires when it repairs its own routes,
so the stage holds every other net as a special net made of its routed
shapes, routes only the listed nets around them, and splices their wires
into the start's DEF, refusing a moved cell and any net that is not listed
but differs. Sign-off then judges the result by a frozen check against the
start (base layers, ports, pins and their order, outline, and the layers
whose shapes must not change), and its rtl and equiv checks prove the
changed netlist against the changed RTL.

The stage made change level 1 in the base for releases 1.4 and 1.5, from
release 1.3's routed layout. Its scripts (``flow/lib/eco_metal.tcl``,
``eco_metal_final.tcl``, ``scripts/def_splice.py``,
``scripts/metal_record.py`` and the change ``eco/drift_hold.tcl``, with
``eco/metal_example.tcl``, a change of no function) stay in the tree, but
from release 1.6 both revisions are laid out from their RTL and the build
runs no metal-only stage. A later change in metal starts from release 1.6's
routed layouts, whose spare cells are all unused.

8.2 Change level 1 in metal
---------------------------

Change level 1 (*Virtual-array assembler: design specification*, section
12), made in metal in releases 1.4 and 1.5, used ten spare cells of seven clusters: the flip-flop of cluster
``c044`` as the ``drift_hold`` register, seven multiplexers, a NAND2 with one
input on the tie-high as an inverter, and an XOR2 with one input on the
tie-low as a buffer. The register's clock pin was a sink of the ``clk`` tree
already. Its synchronous reset comes through a multiplexer from the register
file's reset term, as for the other registers of the register file, and its
``RESET_B`` stays on the cluster's tie-high. ``SCD`` and ``SCE`` stay tied
low, so the register is outside the scan chains. Its ``D`` follows the scan
data during shift, so a test pattern must clear it or mask what it reaches;
the bench tests it functionally. The record of the change
(``runs/change_level1.rst``) lists the cells, nets, layers and timing, and
what it costs in scan coverage.

The change taught the following for the next one.

* The multiplexer is the cell a change needs most, because it makes an AND
  or OR with a tie and a select with nothing else. Seven of the ten cells
  were multiplexers, one a cluster, so seven clusters were needed for one
  register bit. A cluster with two multiplexers would have halved that.
* The spares have drive 1. The register's output could not drive 1.3 mm
  to the drift estimator and the read-back, so an XOR2 was spent as a
  buffer. A spare buffer of drive 4 in some clusters would serve long nets.
* Every net the change touches is routed again whole, so existing nets with
  wires on Metal5 changed Metal5 and Via4 although the new wires needed only
  Metal4 and below. The next change should keep the wires of nets that only
  gain a pin and route the new branch alone, which would leave Via4 and
  Metal5 as they are.
* The script names gates of the release 1.3 synthesis (``_40701_`` and the
  like). That is safe only because the start is rebuilt to a fixed digest;
  the proof against the changed RTL is what shows each gate's function.
* No ``cfg_clk`` register was needed. A change that needs one has no spare
  flip-flop in that domain.

9 Known limits
==============

The limits below are part of the design and cannot be worked around at the
chip level.

* A duplicate sample that replaces a lost one cannot be detected by counting.
  The vector is released as complete, with an undefined word in the lost
  channel.
* Detections that arrive before any reference of their frame, and detections
  of a device that sends no references, are corrected with the drift table in
  force for their sequence numbers.
* A device that sends no references keeps every frame open until
  ``FRAME_TIMEOUT``, as does a device short of references in the base
  revision. Every other port stops at its first reference of the next frame
  until then, for ever while ``FRAME_TIMEOUT`` is 0, and the waiting vectors
  can be released incomplete by the slot timeout (*Virtual-array assembler:
  interface*, section 3.5).
* The SRAMs' BIST inputs are tied inactive, so the memories cannot be tested
  through the block's pins.
