.. ===========================================================================
.. base_layers.rst : held abstract, spare cells and global-route overflow
.. ===========================================================================

==============================================================
Virtual-array assembler: base layers fit for a metal change
==============================================================

Release 1.3 prepares the base layers of both revisions to be fixed and later
changed in metal only. The floorplan reads the release 1.2 base's abstract
instead of placing pins and feedthrough registers, both revisions carry
spare cells, and the global-route overflow that both revisions took into
detailed routing was traced to its causes and cut by about nine tenths.
No function changed: the RTL, the locked testbench, its model and the final
revision's patches are those of release 1.2.

1 Held abstract
===============

The release 1.2 base placed its signal pins within their edge spans and its
feedthrough registers within their guides after global placement, so a
netlist change moved them. ``scripts/held_abstract.py`` now writes
``flow/vaa/abstract.def`` from the frozen DEF of the release 1.2 build
(``build/vaa/frozen.def`` of the clean checkout of ``3b76f9d``, sha256
``872c7fd3...``, named in the file's header). It contains the die, the
rows, the 14 macros, the 288 feedthrough registers, the 767 signal pins and
the two supply pins, and nothing else. ``make held-abstract
RELEASE_FROZEN_DEF=...`` writes it again. The floorplan of both revisions
applies it after the scan swap, which fixes the registers from the start,
and places no pin of its own.

Sign-off's base configuration has a ``[frozen]`` section on the abstract
(ports, pins, pin order, outline, placement). On the release 1.2 build it
reported 0 changes, and the own frozen check, which make now runs against
the abstract for the base, failed on release 1.1's placement (286 registers
and 449 pins off). The final revision keeps its frozen check against the
base's own frozen DEF. In the release 1.3 runs both checks report 0
changes on both revisions (section 6).

2 Spare cells
=============

After global placement a greedy cover of the logic cells picks cluster
centres on a 20 um grid with a radius of 140 um, inside the rows and clear
of macros, halos and guides (*Virtual-array assembler: floorplan*, section
8). Each cluster holds a scan flip-flop on the ``clk`` tree, a mux, an xor,
a nand and a nor, with two tie-low cells and a tie-high cell (132.4 um2).
The mix and its use are given in *Virtual-array assembler: integration
notes*, section 8. A first draw that also had an a21oi and an inverter in
each cluster came to 2.2 % to 3.0 % of the cell area at radii of 150 to
130 um on a copy of the placed base, and was cut to the present mix. The
spare cells of the release build are given below.

.. table:: Spare cells of the routed revisions

   =====================================  ======  ======
   Figure                                 Base    Final
   =====================================  ======  ======
   Clusters                               101     105
   Cells                                  808     840
   Flip-flops                             101     105
   Tie cells                              303     315
   Area (um2)                             13,378  13,907
   Share of the cell area                 1.61 %  1.45 %
   Largest distance of a logic cell (um)  141.4   140.7
   =====================================  ======  ======


The cells are named ``spare_*``, fixed after legalisation and dont-touch.
The tree builder refuses a dont-touch sink (ODB-0370), so the flip-flops
are released for its call and for the routed clock repair alone. The
tables ``runs/spares_vaa.rst`` and ``runs/spares_vaa_final.rst`` and the
pictures ``runs/vaa_spares.png`` and ``runs/vaa_final_spares.png`` are
generated from the release build's routed DEFs.

3 Global-route overflow
=======================

3.1 Causes
----------

``scripts/congestion_map.py`` sums the excess of the congestion report by
floorplan region and classes the nets through the overflowing gcells. On
the release 1.2 base, half the excess (1,008 of 1,972 tracks, horizontal)
lay in the middle band and its mouths, and a quarter (462, vertical) in the
east margin. Cell density was not the cause, since the hot spots held 29 %
to 47 % of their rows against a block mean of 51 %. SRAM pin access was not
the cause either. Each bank brings 376 Metal2 pins along its pin edge (0.55
per um), and the pin-edge strips held 5 vertical tracks of excess. The
report gives no layer, so horizontal excess lies on Metal3 and Metal5 and
vertical excess on Metal2 and Metal4.

* **Middle band.** Timing-driven global placement had put an inverter pair
  on each of the 144 feedthrough bits while each was still one 2.6 mm net.
  The hop repeaters were added behind the pair, and legalisation dropped
  the inverters into the middle band (107 of them at global route), so the
  bus ran in and out of the band. Feedthrough nets were 38 % of the net
  passes there.
* **East margin.** Each ``ftout_data`` bit ran from its fixed stage-2
  register through a port buffer and 1.5 hold buffers on average (210 in
  the pin spans) to its pin, because the east registers are clocked 0.16 ns
  before the ports' reference at the fast corner. The margin is 100 um
  wide, and under each TopMetal1 strap the grid's via stacks, as wide as
  the strap, left no vertical track on Metal2 to Metal5.
* **Placement.** The placer judged its routes against the router's full
  capacity, while global route holds back 65 % of Metal2, 50 % of Metal3
  and 15 % above, so it swelled no cells where global route overflowed.

3.2 Attempts
------------

Each attempt was judged at global route on the base, on top of the one
before. The table gives the first global route of the stage (before repair)
and the last one (after repair and hold buffering), which is taken into
detailed routing. The pictures in ``runs/congestion/`` show the worst region
of each step, horizontal excess in reds and vertical in blues.

.. table:: Global-route overflow of the base, edges / tracks

   ====  =============================================  =============  =============  =====================================  ==========================
   Step  Change                                         First route    Last route     Worst region (tracks)                  Picture in runs/congestion
   ====  =============================================  =============  =============  =====================================  ==========================
   1.2   release 1.2 build (clean checkout of 3b76f9d)  1,483 / 2,425  1,346 / 1,972  middle band 1,008, east margin 462     base_r12_middle_band.png
   0a    held abstract alone                            996 / 1,511    1,083 / 1,568
   0b    held abstract and spare cells (3992a07)        1,072 / 1,694  914 / 1,424    middle band 736, east margin 271       base_a0.png
   1     hop nets held through placement (08dfc93)      365 / 473      470 / 656      east margin 532                        base_a1.png
   2     delay cell as ftout port buffer (19bb705)      789 / 1,179    482 / 606      east margin 267, column gap 2 119      base_a2.png
   3     placer holds back capacity (5fed916)           346 / 451      333 / 411      east margin 216                        base_a3.png
   4     eight-cut rail via stacks (c952cf7)            205 / 304      154 / 186      channel A, middle column east end 130  base_a4.png
   5     channel ends filled to 55 % (not kept)         810 / 1,558    847 / 1,449    channel ends, middle column 1,415      base_a5.png
   ====  =============================================  =============  =============  =====================================  ==========================

Step 1 emptied the middle band (736 tracks to none). Step 2 halved the east
margin. Its first route rose because the placement changed, but its last
route fell. Step 3 raised setup at global route from +0.147 to +0.347 ns.
Step 4 took the east margin from 216 tracks to 3. Step 5 pushed cells out
of the channels' last 120 um next to the column gaps, and the banks'
wiring then crossed those ends from further away, so it was dropped. The
release build repeats step 4 exactly (154 edges, 186 tracks).

The remaining excess of the base is horizontal and lies where channel A
and its two pin edges meet column gap 2 at the middle column's east end
(130 tracks, ``runs/congestion/base_a4.png``, and the whole block in
``base_a4_block.png``), with bank logic and the banks' A-port writes
turning into the gap. The final revision ends with 211 edges and 230
tracks (first route 199 and 239; release 1.2: 666 and 1,063), 70 of them
horizontal in the south band at x = 600 to 720 um beside the register
port's pins and 33 in the middle band (``runs/congestion/final_block.png``,
``final_south_band.png``). Both revisions therefore still enter detailed
routing with overflow, after four kept attempts. The detailed router ends
with no violation on both.

4 Metal-only change
===================

``make eco-metal ECO_SCRIPT=eco/metal_example.tcl`` was run on the routed
base of the working build at ``2e5e2c5`` (the release flow). The example
moves input B of ``spare_c000_nand2_0`` from its tie-low to its tie-high
net. The stage rerouted the two nets in under a minute, with no DRC marker
and no antenna violation, and the views' RC corners gave the same worst
setup and hold as before (+0.062 ns and +0.081 ns). Sign-off's frozen check,
with ``base_layers``, ports, pins, pin order and outline kept against that
build's ``build/vaa/final.def``, passed with 0 changes (cells added,
removed, resized and moved 0, nets rerouted 2). A script that moved the
spare NAND by one site stopped the stage with an error.

5 Cost
======

The table compares the release 1.2 and release 1.3 builds, each from a
clean checkout with an empty ``build/``. Sign-off figures come from the
release runs, the views' from their timing reports, utilisation and
skew from ``scripts/check_targets.py``, the spares from
``scripts/spare_table.py``, and overflow from the last global route before
detailed routing.

.. table:: Before and after

   ==============================  ========  ==========  =========  ==========
   Figure                          Base 1.2  Base 1.3    Final 1.2  Final 1.3
   ==============================  ========  ==========  =========  ==========
   Sign-off setup, slow (ns)       +0.211    +0.317      +0.331     +0.362
   Sign-off hold, fast (ns)        +0.091    +0.075      +0.110     +0.082
   Views' worst setup (ns)         +0.101    +0.143      +0.207     +0.206
   Views' worst hold (ns)          +0.098    +0.081      +0.076     +0.107
   Cell area (um2)                 810,190   830,736     938,430    957,521
   Cell area without spares (um2)  810,190   817,358     938,430    943,613
   Power (mW)                      44.42     44.58       48.82      48.62
   Utilisation (own check)         49.2 %    50.4 %      57.0 %     58.1 %
   Spares' share of utilisation    none      0.8 points  none       0.8 points
   Wire length (m)                 4.351     4.166       4.729      4.590
   Global-route overflow, edges    1,346     154         666        211
   Global-route overflow, tracks   1,972     186         1,063      230
   Register skew on clk (ns)       0.181     0.156       0.182      0.197
   Static IR drop, worst rail      1.15 %    2.11 %      1.07 %     2.03 %
   ==============================  ========  ==========  =========  ==========

The spare cells take 0.8 points of utilisation in each revision, and the
final revision's utilisation rose from 57.0 % to 58.1 %. The narrower via
stacks raised the worst static drop from 1.15 % to 2.11 % (base) and from
1.07 % to 2.03 % (final revision), within the 3 % that the specification
allows. Wire length fell by about 4 % on the base and 3 % on the final
revision. The base's register skew now meets the aim of 0.170 ns, and the
final revision's misses it by more than before.

6 Release runs
==============

The release 1.3 build was made in a clean checkout of ``2e5e2c5`` with an
empty ``build/`` by one ``make signoff SIGNOFF_FLAGS=--record``, and judged
by ``signoff run --release`` at ``a16493a`` (the record commit). Both
revisions ended SIGNOFF PASS in both runs: 30 passed each in ``make
signoff``, 31 each in the release runs, with the frozen check at 0 changes
(the base against the held abstract, the final revision against the base)
and the locked bench passing (14 of 14 runs on the base, 16 of 16 on the
final revision). The views show no negative slack at any mode and corner.
The own checks pass on the base; on the final revision utilisation and
register skew miss as before (``signoff/pending``). The runs are listed in
*Virtual-array assembler: sign-off record*, section 10.

7 Not done
==========

Global-route overflow is not zero on either revision (section 3.2). The
remaining excess of the base sits where channel A meets column gap 2, and
no attempt on it was kept. The via stacks were narrowed only for the
rails' connection to TopMetal1, and their count was not tuned against the
IR drop. The spare cells give no ``cfg_clk`` flip-flop, and a change in
metal was exercised only with a change of no function. The kit's
extra-rule deck ran in 24 windows on the release 1.3 GDS of both revisions
with no marker kept (*Virtual-array assembler: sign-off record*, section
10.3), but its full deck with the density tables was not run on it.
