.. ===========================================================================
.. floorplan.rst : vaa floorplan, grid and scan plan
.. ===========================================================================

==========================================
Virtual-array assembler: floorplan
==========================================

The block is a 2:1 rectangle whose 14 SRAMs follow the data flow. The twelve
reorder-buffer banks stand in four rows of three, one row per device. Rows are
paired face to face, so that the pins of two devices open onto one shared
horizontal channel where their lane writes and the egress reads. The
calibration memories sit in the two north corners under the ingress pins. The
vertical gaps between bank columns and the two side margins carry the
north-south wiring, and the band between the two pairs holds the completion
tracker and the middle hop of the feedthrough. All sizes below are in um and
come from the settings of the layout flow (block settings file, section Size),
so one changed setting moves every figure.

1 Outline
=========

The core is sized so that the standard cells of the routed base netlist,
fill and decap excluded, take 50 % of the core area less the macro area. That
area includes the scan flip-flops, tie cells, clock tree and repair buffers,
so it is taken from the first full pass rather than from synthesis. The macro
area is fixed by the kit.

.. table:: Macro area

   ==================================  =====  ================  ==============
   Macro                               Count  Size              Area (mm2)
   ==================================  =====  ================  ==============
   RM_IHPSG13_2P_512x32_c2_bm_bist     12     685.49 x 219.77   1.808
   RM_IHPSG13_1P_256x32_c2_bm_bist     2      416.64 x 118.78   0.099
   Total                                                        1.907
   ==================================  =====  ================  ==============

With a cell area A, the core area is 1.907 + A / 0.5 mm2, and the core width
is the square root of twice that area. The width is rounded up to the site
width (0.48) and the height to the row height (3.78). The die adds 4.8 at the
west and east and 3.78 at the south and north, so that the core's origin lies
on both the site grid and the 0.42 track grid. A is the setting
``cell_area_um2``.

The first full pass of the base netlist (synthesized area 0.594 mm2) routed
with 0.80 to 0.85 mm2 of standard cells. A is therefore set to 0.82 mm2, which
gives the outline below. The outline is frozen from here on.

.. table:: Outline

   ======================  =====================
   Figure                  Value
   ======================  =====================
   Cell area A             0.820 mm2
   Core area               3.554 mm2
   Core                    2663.52 x 1334.34
   Die                     2673.12 x 1341.90
   Die area                3.587 mm2
   Rows                    353
   Free area (core less    1.647 mm2
   macros)
   ======================  =====================

The first outline, sized on an estimate of 0.65 mm2 for the synthesized cells,
was 2542.56 x 1273.86. On it the routed netlist stood at about 65 %, and the
global router found 6,058 gcells over capacity, against 598 on the outline
above.

2 Macro placement
=================

2.1 Rows and channels
---------------------

Bank b belongs to device b div 3 and stands in column b mod 3, west to east.
The rows run north to south for devices 0, 2, 1 and 3. Every SRAM has its
signal pins on its bottom edge on Metal2, so rows of devices 0 and 1 are placed
unrotated (pins facing south) and rows of devices 2 and 3 are mirrored about
the x axis (pins facing north). Devices 0 and 2 then face channel A, devices 1
and 3 face channel B, and the backs of the device 2 and device 1 rows face the
middle band. Every macro edge is snapped down to the row grid.

The bands from north to south are listed below.

.. table:: Horizontal bands

   ===================  ==========  ==========  =========================================
   Band                 Setting     Height      Contents
   ===================  ==========  ==========  =========================================
   North                (macro)     118.78      calibration memories, ingress logic
   Calibration gap      40          41.05       calibration pins, ingress to lanes
   Device 0 row         (macro)     219.77      banks 0, 1, 2, pins south
   Channel A            70          71.29       lane 0 writes, device 0 and 2 reads
   Device 2 row         (macro)     219.77      banks 6, 7, 8, pins north
   Middle band          50          52.39       tracker, feedthrough middle hop
   Device 1 row         (macro)     219.77      banks 3, 4, 5, pins south
   Channel B            70          71.29       lane 1 writes, device 1 and 3 reads
   Device 3 row         (macro)     219.77      banks 9, 10, 11, pins north
   South band           remainder   98.28       egress, register port
   ===================  ==========  ==========  =========================================

The south band takes what is left, and the floorplan stops when it falls
below 30. The side margins are 100 wide, and the two gaps between the bank
columns share the rest of the width beside three banks: (2663.52 - 2 x 100 -
3 x 685.49) / 2 = 203.5. The gaps carry the lanes' writes and the banks'
reads from north to south, and with equal gaps and margins of 152.7 their
mouths on the middle band overflowed at global route (*Virtual-array
assembler: closure record of register skew and overflow*).

2.2 Calibration memories
------------------------

Lane 0's memory is placed in the north-west corner and lane 1's in the
north-east corner, both unrotated with their pins facing south, flush with
the core's north and side edges. The ingress ports use the north edge between
them.

2.3 Keep-outs
-------------

Rows are cut 10 around every macro, so no cell is placed within 10 of an SRAM
edge, and row pieces shorter than 20 are removed so that no sliver is left
beside a macro. A channel of 71 therefore holds 51 of rows, and the
calibration gap 21.

3 Pins
======

Signal pins go on Metal2 and Metal4 on the north and south edges and on Metal3
and Metal5 on the west and east edges, at least two tracks apart. From
release 1.3 on, the pins are not placed by the flow. Both revisions take
every pin, with the die, rows, macros and feedthrough registers, from the
held abstract (``flow/vaa/abstract.def``), which
``scripts/held_abstract.py`` wrote from the frozen DEF of the release 1.2
base build. The table gives the placement rules that release 1.2 followed. Signals are
routed on Metal1 to Metal5 only. TopMetal1 holds the grid and TopMetal2
belongs to the chip.

.. table:: Pin edges

   ================================  ======  =============================================
   Ports                             Edge    Position
   ================================  ======  =============================================
   ``ing0_*``, ``ing2_*``,           north   four equal spans between the calibration
   ``ing1_*``, ``ing3_*``                    memories, in that order from west to east
   ``ftin_data``                     west    bit order from the south, 72 bits in 120
                                             below the middle band and 72 above it,
                                             each half 20 clear of the band
   ``ftout_data``                    east    as ``ftin_data``, bit k at the height of
                                             ``ftin_data`` bit k
   ``csr_*``, ``cfg_clk``,           south   4 % to 20 % of the width
   ``cfg_rst_n``
   ``scan_in[7]``, ``scan_out[7]``   south   22 % of the width, beside the register port
   ``egr_*``                         south   26 % to 74 % of the width
   ``clk``, ``rst_n``, ``scan_en``,  south   at the centre, 1.92 apart
   ``scan_mode``
   ``scan_in[i]``, ``scan_out[i]``   south   centre of strip i of seven equal strips
   (i = 0 to 6)
   ``VDD``, ``VSS``                  top     every TopMetal1 strap
   ================================  ======  =============================================

4 Feedthrough
=============

The two register stages of the capture bus are held in placement regions at
the side edges, 60 wide and 360 tall and centred on the middle band. Stage 1
is placed in the west region next to ``ftin_data`` and stage 2 in the east
region next to ``ftout_data``. Bit k enters and leaves at one height, so its
hop runs straight on one Metal5 track over a bank row. Each hop gets one
``sg13g2_buf_4`` repeater 10 east of the west region and one in each column
gap, at its height, placed by the flow and kept from later repair. Repair
left alone put the repeaters into the middle band, and all 144 bits then
crossed the block in that band. Timing-driven global placement also
buffers a long net, so the hop nets are kept from it until the repeaters
are in. Each ``ftout_data`` port is driven through an
``sg13g2_dlygate4sd3_1``, which meets the output's hold alone, because the
east registers are clocked about 0.16 before the ports' reference at the
fast corner. The feedthrough registers are placed and fixed by the held
abstract, in place and size. Other cells may also use the regions.

5 Power grid
============

The chip feeds the block only where its TopMetal2 straps cross the block's
TopMetal1 pins. Those straps run west to east, one VDD and one VSS strap in
every 150, so every TopMetal1 strap gets a feed point every 150 of its
length. The grid is built as follows.

.. table:: Grid layers

   =============  ==========  =======  ======  ===================================
   Layer          Direction   Width    Pitch   Use
   =============  ==========  =======  ======  ===================================
   Metal1         horizontal  0.44     3.78    rails along the rows
   Metal5         horizontal  2.0      30      over each SRAM, VDD and VSS 15 apart
   TopMetal1      vertical    10.0     150     VDD and VSS 75 apart, block pins
   =============  ==========  =======  ======  ===================================

The SRAMs bring VDD!, VDDARRAY! and VSS! out as upright Metal4 stripes over
their full height (VDD! over the 47 next to the pin edge). Metal5 straps over
each SRAM, starting 5 from its lower edge, cross every stripe, and TopMetal1
crosses the Metal5 straps. VDD! and VDDARRAY! join VDD. Metal5 straps are not
used over the standard cells. They run parallel to the rails, and the grid
generator then left rails next to them without a via stack to TopMetal1. The
rails connect to TopMetal1 directly through stacked vias of eight cuts
across the strap (3.3 of its 10). A stack as wide as the strap took every
vertical track under it from Metal2 to Metal5, which overflowed the side
margins in global routing.

The grid is sized for 200 mW at 1.2 V (167 mA), about twice the 85 mW that a
placed early netlist showed at the typical corner with an activity of 0.2.
The drop budget is 3 % of the supply (36 mV) per rail.

.. table:: Estimated static drop per rail at 167 mA

   ===============================================  =========
   Path                                             Drop (mV)
   ===============================================  =========
   TopMetal1, 150 between feed points               0.05
   Metal1 rail, 150 between straps, cells 3x dense  0.5
   Via stack from a rail to TopMetal1               0.8
   Metal5 and vias from an SRAM (6.7 mA) to         0.3
   TopMetal1
   Total                                            1.7
   ===============================================  =========

The exact feed points for sign-off are printed from the DEF by the flow's
power-sources target, one TopMetal1 point at each crossing of a strap of the
same net.

The estimate is for stacks as wide as the strap. Sign-off's drop at the
exact feed points was 1.15 % of the supply with those (release 1.2 base)
and 2.11 % with the eight-cut stacks (release 1.3 base), within the
budget.

6 Scan
======

Every flip-flop is replaced by its scan twin after the floorplan
(``sg13g2_dfrbp_N`` by ``sg13g2_sdfrbp_N``, ``sg13g2_dfrbpq_N`` by
``sg13g2_sdfrbpq_N``). After a first global placement the flops are stitched by
location into eight chains.

.. table:: Scan chains

   ======  ===========  ==================================================
   Chain   Clock        Order
   ======  ===========  ==================================================
   0 to 6  ``clk``      equal shares of the ``clk`` flops by x, west to
                        east; in each strip the west half runs north and
                        the east half returns south, in bands of 30
   7       ``cfg_clk``  nearest neighbour from ``scan_in[7]``
   ======  ===========  ==================================================

A flop's clock is found by tracing its clock pin back through buffers and
clock gates to a port. A chain never ends on the first stage of a
synchroniser, because the crossing check at sign-off fails a first stage that
drives an output port. The flow moves such a flop one place up the chain. Scan enable
reaches every flop and clock gate through a buffer tree of its own. Loads are
taken in a serpentine over bands of 20 and grouped by eight, each group
driven by a buffer at its centre, and the buffers are grouped again with
bands four times as tall until at most eight remain on the port
(``sg13g2_buf_2`` at the leaves, then ``buf_4``, ``buf_8`` and ``buf_16``). The RTL's constant ``scan_out`` drivers are removed
when the ports are joined to the last flop of each chain.

7 Placement
===========

Global placement runs timing-driven and routability-driven at a target
density of 0.60 with one site of padding on each side of every cell. The
routability mode swells cells where global routes crowd, which spread the
cells at the mouths of the column gaps and halved the global-route excess.
Global placement and global routing both hold back 65 % of Metal2, 50 % of
Metal3 and 15 % of Metal4 and Metal5, which keeps Metal2 free for pin
access, so the placer judges its routes against the capacity that global
routing will have. Placement is repeated incrementally after stitching. The
spare cells of section 8 are added next, followed by electrical repair,
legalisation and an estimate of timing at the slow corner (1.08 V, 125 C)
with the functional constraints and scan enable left free.
Each stage saves a database and a DEF, so a change reruns only that stage and
those after it.

The floorplan gives every constant input its own tie cell, and the first
electrical repair merges the ties of neighbouring flip-flops' reset pins.
The ties of SRAM inputs (the unused port's data and mask inputs and the test
inputs) are not merged by the repair, which leaves one tie cell a pin. The
flow can share them (``macro_tie_fanout``: up to that many neighbouring pins
of one macro that carry the same constant take one tie cell, after global
placement, kept whole by ``dont_touch``, since the repair would otherwise
split them again). The base keeps one tie cell a pin, its setting since release
1.3. From release 1.5 the final revision shares them by eight, which takes
its tie cells from 4,560 to 1,694 (33,095 to 12,294 um2).

In the final revision two more settings serve its area (record of the final
revision's area). Hold is repaired only on the extracted routes, after the
routed tree has been evened out (``early_hold_repair``), since the tree is
balanced on placement estimates and its registers spread by 0.34 to 0.48 ns
more on the global routes, so hold cells placed there paid for skew that
the routed tree repair takes out. After setup repair on the global routes,
slack beyond 0.10 ns is given back as smaller cells (``recover_area``,
``recover_setup_margin``). The base keeps both at their release 1.3 values.

The layout flow times the functional constraints with scan enable left free.
The crossings between ``clk`` and ``cfg_clk`` have no hold check in the
functional mode, but scan shift runs both clocks from one tester clock and
checks them at the same edge. The flow therefore holds them to a zero-cycle
hold relation (a minimum delay of 0 with the clock latencies counted), so
that their hold is repaired with the rest at both corners; sign-off's
functional mode keeps them without a hold check.

8 Spare cells
=============

Spare cells are placed with the logic after global placement, in clusters
that a greedy cover of the placed logic cells chooses on a 20 grid with a
radius of 140. A cluster centre lies in a standard-cell row, clear of the
macros, their halos and the guide regions, with room for the cluster in the
50 square around it. The radius leaves 10 for cells that repair and
legalisation move later,
so that every logic cell of the routed block has a cluster within 150. Each
cluster holds the cells below, legalised with the rest and then fixed.

.. table:: Cells of one cluster

   ======================  =====  ==========  ==========================================
   Cell                    Count  Area (um2)  Inputs
   ======================  =====  ==========  ==========================================
   ``sg13g2_sdfrbpq_1``    1      63.5        ``D``, ``SCD``, ``SCE`` low, ``RESET_B``
                                              high, ``CLK`` on the ``clk`` tree
   ``sg13g2_mux2_1``       1      18.1        low
   ``sg13g2_xor2_1``       1      14.5        low
   ``sg13g2_nand2_1``      1      7.3         low
   ``sg13g2_nor2_1``       1      7.3         low
   ``sg13g2_tielo``        2      14.5        drives up to eight inputs each
   ``sg13g2_tiehi``        1      7.3         drives ``RESET_B``
   Total                   8      132.4
   ======================  =====  ==========  ==========================================

Every spare cell and tie net is named ``spare_cNNN_*``, with clusters
numbered from south to north, and is dont-touch, so no repair removes, resizes or rebuffers
it. The flip-flops are released only for the calls of the clock tree
builder and of the routed clock repair, which connect and move their clock
pins. The cluster table and a picture of each revision are generated into
``runs/`` (``make runs/spares_vaa.rst runs/vaa_spares.png``, and
``make final-picture``).

