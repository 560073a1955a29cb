.. ===========================================================================
.. route.rst : clock tree, routing and hand-off of the block
.. ===========================================================================

==========================================
Virtual-array assembler: routing record
==========================================

1 Runs
======

The first full netlist (``build/synth/vaa.v`` of 16:44, ``LANES`` = 2,
40,388 cells, synthesised from the RTL before the tracker change of
``9aa7743``) was taken from the floorplan to GDS four times. Every run used
the committed floorplan and placement settings, 4 threads, the slow and fast
corners from the clock tree on, and a copy of the netlist so that a new
synthesis could not change it mid-run. Timing between layouts was judged by
``signoff run signoff/vaa.toml --only slack,electrical,clocks``.

.. table:: Runs of the first netlist

   ===  ========  =====================================================
   Run  Commit    Change
   ===  ========  =====================================================
   A    4d144ea   first run: tree, global route with repair, route
   B    120bf5d   technology LEF of the flow platform
   C    297771e   port buffers, cfg_clk tree delayed to match clk
   D    dfaf59e   one round of repair on the extracted routes
   E    012e23c   that repair with 20 % limit margins and 0.35 ns setup
   ===  ========  =====================================================

2 Causes and fixes
==================

Run A routed clean, but sign-off could not read its DEF. The kit's own
technology LEF names the TopMetal1 via rule ``viaTop1Array``, while sign-off
reads the flow platform's copy, which calls it ``viagen56`` and also differs
in the TopMetal1 pitch. The layout now reads the platform's technology and
cell LEF, and so does the GDS merge::

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   [ERROR ODB-0421] DEF parser returns an error!

Run B was the first that sign-off timed. Clocks passed. Three faults were
found. No port had a buffer of its own (121 ports), the shift mode failed
hold by 0.93 ns, and setup missed by 0.61 ns at the slow corner. The shift
mode runs ``clk`` and ``cfg_clk`` from one tester clock and times the
crossings, where the ``cfg_clk`` tree (0.73 ns) was 1.7 ns shorter than the
``clk`` tree. Run C buffers every switching port (``buffer_ports``, and
``scan_mode`` by hand since case analysis hides it) and adds two delay cells
at the ``cfg_clk`` root, which leave the two trees 0.08 ns apart::

   cfg_clk behind clk by 1.677 ns
   cfg_clk behind clk by 0.669 ns
   cfg_clk behind clk by 0.079 ns

Run C passed every hold check and the port buffers, but setup at the slow
corner fell to -1.11 ns and five pins broke the 2.5 ns slew limit. The worst
paths run from the tracker's ``head`` pointer and the lanes' ``out_wr`` into
the tracker's slot counters. The tracker is spread over the east half of the
block, and after detailed routing a few weak gates drive 0.19 to 0.26 pF::

   4    0.260    2.404    2.135    6.201 v _40541_/Y (sg13g2_nand2_1)
   3    0.191    1.474    1.845    8.046 ^ _40542_/Y (sg13g2_nor2_2)

The global routes had shown these nets far lighter, so repair at global
route did not see them. Run D adds one round of repair on the extracted
routes (``repair_design``, setup, hold), followed by an incremental global
and detailed route of the touched nets. On run C's routes that round took the
flow's own extracted slack from -0.659 to +0.072 ns with hold at +0.060 ns
and no router violation. Sign-off then read -0.22 ns at the slow corner on
112 endpoints, and two outputs 5 % over the 300 fF load limit. Both come from
sign-off's maximum RC, about 11 % over the flow's nominal extraction, so run
E keeps 20 % of the slew and load limits and 0.35 ns of setup in hand in that
round. The flow's extracted slack rose only from +0.071 to +0.108 ns, since
the round ends where resizing stops gaining.

Run E passed every electrical limit and every hold check, and missed setup
by 0.148 ns on 57 endpoints (3.07 ns in all). Its worst path runs from lane
0's ``out_wr`` to a tracker slot, across the block, through a
``sg13g2_nand4_1`` that drives 91 fF with 1.64 ns of slew::

   1   90.9152    1.6423    1.5016    6.4245 v _35555_/Y (sg13g2_nand4_1)
   6  150.8303    0.4876    0.8861    9.5798 ^ rebuffer30805/X (sg13g2_buf_2)
                                      -0.1480   slack (VIOLATED)

Holding 60 % of the slew limit back in the same round buffered 351 more nets
and gave only +0.088 ns in the flow, so it was not taken and not judged by
sign-off.

A slew limit of 0.5 ns from the clock tree on, with 0.25 ns of setup margin
at global route, was tried and dropped. It left 1,249 gcell edges short of
tracks against 113, global route slack at -0.43 ns with hold at -0.06 ns,
and the detailed router still at 9,893 violations after 31 minutes, when the
run was stopped.

3 Results
=========

The figures below are the flow's own, at the slow and fast corners with the
functional constraints and scan enable left free. Placement and tree figures
use estimated wires, global route figures the global routes, and the final
figures the extraction with the platform's nominal rules. Cells leave out
fill and the SRAMs.

.. table:: Stage results, run D (run E differs only from the route repair)

   ==============  ========  ========  ========  ===========  =====  ======  ========  =======
   Stage           WNS ns    TNS ns    Hold ns   Short edges  DRC    Cells   Area um2  Minutes
   ==============  ========  ========  ========  ===========  =====  ======  ========  =======
   Placement       -3.977    -2379.5   n/a       n/a          n/a    56,309  810,170   0.5
   Clock tree      -0.011    -0.018    +0.050    n/a          n/a    57,409  825,577   1.3
   Global route    -0.544    -11.500   +0.074    113          n/a    59,032  841,150   1.3
   Detailed route  -0.659    -15.527   n/a       n/a          0      59,032  841,150   2.0
   Route repair    +0.072    0.000     +0.060    n/a          0      59,614  846,009   0.5
   Final           +0.071    0.000     +0.060    n/a          0      59,614  846,009   0.2
   Final, run E    +0.108    0.000     +0.063    n/a          0      59,631  847,176   0.2
   ==============  ========  ========  ========  ===========  =====  ======  ========  =======

Short edges are the global router's count of gcell edges with more wires
than free tracks. Its congestion report, taken against the capacity that the
layer adjustments leave, lists about 8,000 gcells over it, mostly in the
channels and the column gaps east of the centre. The detailed router cleared
every run in 1 to 2 minutes.

.. table:: Sign-off timing by run, setup at the slow corner and worst hold over modes

   ===  ==========  ==========  ============  ==========  ======
   Run  Setup ns    Hold ns     Port buffers  Slew, cap   Clocks
   ===  ==========  ==========  ============  ==========  ======
   A    not read    not read    not read      not read    not read
   B    -0.609      -0.931      121 missing   pass        pass
   C    -1.114      pass        pass          5 and 2     pass
   D    -0.224      +0.012      pass          2 loads       pass
   E    -0.148      +0.011      pass          pass        pass
   ===  ==========  ==========  ============  ==========  ======

4 Clock trees
=============

Both trees are built with clusters of at most 8 sinks within 100 um, a skew
bound of 0.15 ns and ``sg13g2_buf_16`` at the root. The SRAM clock pins stay
on the register tree and the clock gates' branches are balanced with the
free ones. The figures below are the mean of early and late arrival at each
clock pin, at the slow corner, on the final extraction of run D
(``make clock-report CLOCK_STAGE=7_final``).

.. table:: Clock insertion delay and skew, run D

   ========  ====================  =====  ========  ========  ========  ========
   Clock     Sinks                 Count  Min ns    Mean ns   Max ns    Skew ns
   ========  ====================  =====  ========  ========  ========  ========
   clk       registers             5,633  2.285     2.398     2.630     0.345
   clk       behind a clock gate   2,880  2.285     2.404     2.630     0.345
   clk       free                  2,753  2.306     2.391     2.479     0.173
   clk       SRAM clock pins       26     2.339     2.397     2.452     0.112
   clk       feedthrough, west     144    2.382     2.407     2.425     0.043
   clk       feedthrough, east     144    2.443     2.453     2.463     0.020
   cfg_clk   registers             88     2.188     2.198     2.206     0.018
   ========  ====================  =====  ========  ========  ========  ========

The tree builder reported 109 ps of skew on its own estimate, 1,371 buffers
for the 5,659 ``clk`` sinks and 11 to 13 levels, since the fanout limit of 8
and the 2.5 mm width both add levels. On the extracted routes the skew grew
to 0.35 ns, almost all of it in gated branches. The feedthrough's two stages,
at the west and east edges, stay within 0.06 ns of the register mean, and
``cfg_clk`` arrives 0.2 ns ahead of ``clk``. Hold repair added 1,895 buffers
over the three stages, 581 of them in the repair on the extracted routes.

5 Hand-off
==========

The final files are written by ``make final gds views`` and read by sign-off
from the paths below.

.. table:: Hand-off files

   ===================================  ===============================================
   File                                 Contents
   ===================================  ===============================================
   ``build/vaa/final.def``              routed layout with fill and supply pins
   ``build/vaa/final.gds``              that layout with the kit's cell and SRAM layouts
   ``build/vaa/final.v``                netlist with scan, without fill
   ``build/vaa/final_pins.txt``         edge, order, layer and place of every pin
   ``build/vaa/views/vaa.lef``          abstract of the block
   ``build/vaa/views/vaa_CORNER.lib``   timing view for slow, typ and fast
   ``build/vaa/views/vaa_CORNER.spef``  parasitics for each of those corners
   ``build/vaa/views/vaa_*.sdc``        copies of the two mode constraints
   ===================================  ===============================================

The timing views are written one corner to a session, from the functional
constraints without the driving cell.

6 Not checked
=============

The sign-off figures come from ``signoff run signoff/vaa.toml --only
slack,electrical,clocks``, run once a layout (6 to 8 minutes). On run E,
``--only placement,macros,grid,routing,antenna`` also passed in 6 minutes,
with no router marker, open or short. DRC, LVS, power and drop were not run
on any of these layouts, and the GDS was only checked for a layout in every
placed cell. The flow's own
extraction has one set of rules, so each corner's SPEF and timing view is
built on nominal wires, while sign-off times the slow corner on maximum RC.
The netlist is older than the tracker change of ``9aa7743``. The 60,000
cells of the limits file are the specification's planned size, not a bar on
the layout. Sign-off's only size bar is on the synthesised netlist, at 1.5
times that figure (90,000 cells), which the 40,388 cells meet. Hold buffers
(1,900) are the largest part of what the layout adds to the 59,631 cells
after repair.

7 Current netlist
=================

7.1 Runs
--------

The netlist of the current RTL (``build/synth/vaa.v`` of 18:27, 39,565
cells, after the tracker change of ``9aa7743``) was laid out five times from
one copy, with 4 threads. Runs F to J continue the letters of the first
netlist.

.. table:: Runs of the current netlist

   ===  ========  =====================================================
   Run  Commit    Change
   ===  ========  =====================================================
   F    f98ab01   flow of run E, taken to global route only
   G    d0accc3   sign-off aim in every stage, shared tie cells
   H    5708323   ports buffered in both directions under the aim
   I    fced635   bank registers fenced beside their SRAM pins
   J    9fc8054   scan enable nets renamed, hand-off
   ===  ========  =====================================================

7.2 Causes and fixes
--------------------

The tracker change removed the slot counter paths that run E missed. On run
F the worst path at global route ran from the tracker's ``head`` pointer into
the register file's event counters (-0.594 ns, 37 cells), and the bank read
paths followed.

The router can time every stage as sign-off reads it (``set_signoff_aim``).
With its default coupling factor it read run E at -7.483 ns, where sign-off
had read -0.148 ns, because it more than doubled the delay of the weak cells
on the register bridge's crossing paths. Without coupling the aim came close
to sign-off, as the table shows, so every stage now takes it after its
constraints with 1 % on late data. The timing views are written without it.

.. table:: Setup at the slow corner of run E, by reading

   ===================================  ========
   Reading                              WNS ns
   ===================================  ========
   flow, nominal extraction             +0.108
   aim, default (share 1.04)            -7.483
   aim, share 1.04, no coupling         -0.482
   aim, share 1.01, no coupling         -0.248
   sign-off, maximum RC                 -0.148
   ===================================  ========

The floorplan split the tie cells to one per load with a separation of 1 um,
which also keeps repair from merging them again. Without the separation
repair lets nearby loads share one, and tie cells fell from 9,010 to 4,141.
Timed by one script under the aim, global route moved from -0.793 ns on run
F to -0.232 ns on run G.

Sign-off failed run G on two counts. Under the aim ``buffer_ports`` leaves
out the ports whose delay and driver the constraints give, and 64 ports had
no buffer. Setup missed by 0.189 ns on three ends, where a weak buffer on the
tracker's slot summary drove 202 fF at maximum RC (183 fF in the flow)::

   fail setup/func/slow_1p08V_125C: -0.18905 ns (at least 0),
     u_tracker.g_slot[11].slot_count[20]$_SDFFE_PP0P_/Q to u_tracker.timer_run$_SDFF_PP0_/D

Run H names both directions to ``buffer_ports`` and passed every electrical
item. Its setup missed by 0.091 ns on 37 ends, all of them read paths of
banks 0 and 6. Their registers had been placed at x = 1,487 to 1,772 um,
while bank 0 spans 124 to 809 um, and the SRAM clock arrived 0.28 ns after
the register clock. The flow's reading of the worst one::

   2.365  g_bank[0].u_bank.u_sram.u_macro/B_CLK (clock network delay)
   7.049  9.415 ^ g_bank[0].u_bank.u_sram.u_macro/B_DOUT[0]
   0.116  0.110  9.524 v rebuffer22735/Y (sg13g2_inv_8)
   0.161  0.110  9.634 ^ rebuffer22736/Y (sg13g2_inv_16)
   2.090  g_bank[0].u_bank.rdata[0]$_DFFE_PP_/CLK (clock network delay)
         -0.158   slack (VIOLATED)

Run I fences the registers of each bank into the three rows just outside its
pin edge. A region is closed to every other cell, and a fence of half the
channel left the rest of the block short of rows::

   [ERROR GPL-0301] Utilization 100.303 % exceeds 100% in region top-level.

Three rows hold the 66 registers of a bank at about 57 % of their length.
With the fences sign-off passed slack, electrical and clocks. The global
router's overflow also fell, from 17,066 to 14,028 tracks.

The full sign-off of run I stopped in its netlist checks, because each buffer
of the scan enable tree had the name of the net it drove::

   ERROR: Cannot add cell `\scan_en_tree_0_0' because a signal with the same
   name was already created

The nets now end in ``_net``. Run J starts from the floorplan of run I and
gave the same placement, routes and figures.

7.3 Results
-----------

The flow's figures below are read under the aim, so they run about 1 % late
against the tables. Area is that of the standard cells, and cells leave out
fill and the SRAMs.

.. table:: Stage results, run J

   ==============  ========  ========  ========  ==========  =====  ======  ========
   Stage           WNS ns    TNS ns    Hold ns   Overflow    DRC    Cells   Area um2
   ==============  ========  ========  ========  ==========  =====  ======  ========
   Placement       -4.664    -2221.0   n/a       n/a         n/a    n/a     n/a
   Clock tree      +0.066    0.000     +0.050    n/a         n/a    n/a     n/a
   Global route    -0.304    -0.321    +0.057    6,058       n/a    53,547  n/a
   Final           +0.151    0.000     +0.087    n/a         0      54,390  810,173
   ==============  ========  ========  ========  ==========  =====  ======  ========

Overflow counts the gcells over capacity in the congestion report. The one
path left at global route ran from lane 0's calibration memory into
``s2_step`` and was mended by the repair on the extracted routes.

.. table:: Sign-off timing by run (slack, electrical and clocks)

   ===  ==========  ==========  ============  ==========  ======
   Run  Setup ns    Hold ns     Port buffers  Slew, cap   Clocks
   ===  ==========  ==========  ============  ==========  ======
   G    -0.189      not read    64 missing    pass        not read
   H    -0.091      pass        pass          pass        not read
   I    +0.237      +0.051      pass          pass        pass
   ===  ==========  ==========  ============  ==========  ======

On run I the worst hold is in shift mode at the fast corner, the clock skew
is 0.343 ns and the skew between port paths 0.167 ns. The hand-off files of
section 5 now hold run J, and the full sign-off run on them is recorded in
the sign-off record.

7.4 Not checked
---------------

Run J was not timed by itself, since its DEF differs from run I's only in the
names of the scan enable nets. Runs F to I were each made once, so the spread
between placements of one setting is unknown. The ECO stage was not needed
and was not run on these layouts.
