.. ===========================================================================
.. area.rst : area of the final revision, where it goes and its recovery
.. ===========================================================================

============================================================
Virtual-array assembler: record of the final revision's area
============================================================

The final revision ``vaa_final`` filled 58.7 % of the frozen outline in
release 1.4 (standard cells, spares included, over the core less the
SRAMs), against the 54 % that the requirements expect for the per-receiver
drift, which the project's own check holds to within 2 points (at most
56.0 %). This record splits that area by class and unit, gives the causes,
and the layout trials that recovered it. The base revision was not touched:
its layout is release 1.3's with change level 1 in metal, and its build
stops unless the routed DEF keeps release 1.4's digest.

1 Where the area goes
=====================

1.1 Builds read
---------------

The tables come from a rebuild of commit ``17e2786`` (the release 1.4 flow,
``make signoff`` on an empty ``build/``), whose sign-off figures equal
release 1.4's (base setup +0.317 ns, hold +0.075 ns; final setup
+0.221 ns, hold +0.087 ns, both SIGNOFF PASS). ``scripts/area_classes.py``
reads the hand-off DEF and the synthesised netlist, and classes each cell
by the name that the flow gives it. The logic by unit comes from the
``area-units`` target, which synthesises both revisions again with their
units kept whole (703,467 um2 for the final revision against 692,936 um2
flat). A utilisation point is 1 % of the core less the SRAMs
(1,648,700 um2). The tables themselves are in the generated file
``area_tables.rst`` beside this record.

.. include:: area_tables.rst

1.2 Findings
------------

The four suspected causes read as follows in the release 1.4 layout of the
final revision.

Clock tree and hold cells (confirmed). The tree stage built 1,889 buffers
for the 6,913 sinks of ``clk`` (registers, clock gates and SRAM clock
pins), 5.3 sinks a leaf against the fanout limit of 8, 13 to 16 levels
deep, with a latency of 2.56 to 2.68 ns and 0.118 ns of skew on the
placement estimate. On the global routes the same tree spreads the
registers' late arrivals over 0.48 ns (2.69 to 3.17 ns), and the hold
repair there added 1,297 cells in one round. The routed tree repair later
brings the spread down to 0.195 ns, but the hold cells stay. The layout
ends with 2,667 hold cells (22,281 um2, 1.35 points): 720 of their ends
are scan inputs, 541 data inputs, 61 SRAM data inputs and 56 ports. The
tree itself holds 1,911 cells (24,788 um2, 1.50 points).

Tie cells (confirmed for the SRAMs). 3,292 tie cells drive one SRAM input
each (23,892 um2, 1.45 points). The other 1,268 are tie-high cells on the
reset pins of 6,856 flip-flops without a reset, already shared by about
five loads each (9,203 um2).

Drift logic (confirmed in size, refuted in cause). The estimator takes
150,521 um2 of the kept-unit synthesis (21.4 %), 90,409 um2 more than the
base's. 54,969 um2 of the growth is flip-flops (1,118 more: 16 pairs of
24-bit sums, 16 reference counts and three tables of 16 12-bit entries,
each of the widths that the specification's sums need), 35,070 um2 is
logic, and the lanes' 16-way selects add 3,447 um2. The RTL already has
one adder pair per port, the receiver's sum read through a 4-way select,
so there are 4 pairs of 24-bit adders, not 16. No RTL change was made.

Repair cells (confirmed). Setup repair accounts for 10,580 cells
(81,120 um2, 4.92 points). 6,712 of them (53,285 um2) are the buffers and
inverters that timing-driven global placement inserts and keeps; the
repair after the tree then starts from a worst slack of -6.2 ns on the
register port's read-back path (bridge address to read data, bounded at
8.5 ns), takes out 3,180 buffers and adds 5,444.

2 Recovery
==========

2.1 Trials
----------

Each trial was a working copy of ``17e2786`` with the changes named below,
laid out from synthesis in a build folder of its own, and judged after
placement, the tree and global routing. The three that were kept were
also taken through detailed routing, the repair on the extracted routes
and the final stage. Utilisation counts the layout's standard cells as the
own check does. Setup is the flow's worst slack at the slow corner with
OCV and uncertainty as sign-off reads them (at the final stage on the
views' RC corners, where it reads about 0.2 ns below sign-off). Register
skew is the spread of the registers' late clock arrivals on ``clk`` at the
slow corner, read on placement estimates after the tree and on global
routes, and on the extracted routes at the final stage by the clock report
of the own check.

.. table:: Trials of the final revision (rows also in the table of runs)

   =====  ===================  =====  =====  =====  ======  =====  =====  =====  ============  =====  =====
   Trial  Changes              Place  Tree   GR     GR      GR     Tree   GR     GR overflow   Final  Final
                               %      %      %      setup   hold   skew   skew   edges/tracks  %      skew
   =====  ===================  =====  =====  =====  ======  =====  =====  =====  ============  =====  =====
   R      release 1.4 flow     54.59  57.44  58.46  +0.143  1,788  0.124  0.481  255/302       58.70  0.195
   T1     A1                   53.89  56.52  57.34  -0.062  1,531  0.152  0.379  725/1,100     -      -
   T2     A2                   53.33  55.28  56.43  +0.134  2,336  0.143  0.342  674/1,074     -      -
   T3     A1, A2               52.63  55.47  56.79  +0.091  2,128  0.114  0.470  1,841/2,913   -      -
   T4     A1, A2, A4           52.63  55.47  56.52  +0.076  2,301  0.114  0.466  1,787/2,835   -      -
   T5     A2, A3               53.33  54.99  55.04  +0.046  193    0.143  0.342  238/296       55.71  0.212
   T6     A2, A3, A4, C1       53.33  54.73  54.46  +0.163  31     0.165  0.339  263/321       55.40  0.272
   T7     A2, A3, A4           53.33  54.99  54.72  +0.111  193    0.143  0.340  241/307       55.34  0.223
   T9     A2, A3, A4 at 0.10   53.33  54.99  54.88  +0.141  193    0.143  0.340  252/320       55.48  0.212
   =====  ===================  =====  =====  =====  ======  =====  =====  =====  ============  =====  =====

The changes are A1, the placer's own repair not kept; A2, SRAM ties shared
eight to a cell; A3, hold repaired only on the extracted routes after the
routed tree repair; A4, slack beyond the setup margin given back as smaller
cells after setup repair on the global routes; and C1, tree leaves aimed at
150 ps of slew. Setup and skew are in ns. Hold cells are counted after
global routing, before the repair on the extracted routes adds its own.
T9's settings are the ones committed (``21b9e0c``); section 2.2 gives the
hand-off views' reading that set them apart from T7's.

2.2 Reading of the trials
-------------------------

A2 shares the SRAM ties eight to a cell, in pin order along each macro's
edge. In T2 it took the tie cells from 4,560 to 1,694 (33,095 to 12,294
um2) and the layout at global routing from 58.46 to 56.43 %. The earlier
trials of this setting lost the gain to other cells. Here the hold cells at
global routing rose by 548 (4,754 um2) and the setup repair fell, so the
gain held. Kept.

A1 leaves out the repair that timing-driven global placement keeps. In T1
its 6,712 cells went, but the repair after placement and the tree put most
of them back as fanout, slew and setup buffers, and global routing
overflowed more (725 edges over by 1,100 tracks). On top of A2 (T3) it
lost 0.36 points against T2 and overflowed 1,841 edges by 2,913 tracks.
Dropped.

A3 answers the clock tree's cause. The tree is balanced on placement
estimates, and on the global routes its registers spread by 0.34 to
0.48 ns, against 0.11 to 0.17 ns on the estimates. Hold repair there
padded paths for skew that the routed tree repair then takes out. With
hold repaired only on the extracted routes after that repair (T5), the
layout reached 55.04 % at global routing with 193 hold cells there and
1,698 at the end (against 2,667), and global routing overflowed less than
in release 1.4 (238 edges over by 296 tracks). Hold at global routing is
then left negative (-0.009 ns) for the repair after routing. Kept.

A4 gives back, after setup repair on the global routes, the slack beyond a
margin as smaller cells. On A1 and A2 (T4) it took 4,478 um2, and on A2
and A3 (T7), with the repair's own margin of 0.05 ns, 5,272 um2 at global
routing and 6,135 um2 at the end. But T7's hand-off views read -0.030 ns
of setup at slow in functional mode, on egress port paths from the banks'
read-data registers to ``egr_tdata`` (T5's views, without A4, read
+0.144 ns). A repair margin of 0.10 ns on the extracted routes on T7's
layout brought the views to +0.021 ns (55.43 %). Keeping 0.10 ns of slack
in A4 itself (T9) brought them to +0.147 ns at 55.48 %. Kept as T9.

The tree builder's own settings were tried at the tree stage alone, from
T2's placement. Leaves aimed at 150 ps of slew at the slow corner
(sign-off's limit is 150 ps at the typical corner) took the tree from
27,243 to 23,968 um2, and a 200 um cluster span with it to 23,021 um2, but
the leaves still averaged 5.3 sinks and the tree kept 12 to 14 levels.
Taken to the end on A2, A3 and A4 (T6), the slower leaves left a register
skew of 0.272 ns. Dropped. Evening out the tree on the global routes'
estimate before hold repair was undone by the tree repair in its first
round (371 ps before, 384 ps after). Dropped. A third pass of the routed
tree repair on T7 ended at the same 271 ps of the repair's own measure,
every further round undone. Dropped.

2.3 What limits the rest
------------------------

Register skew. With A3 the routed register skew reads 0.212 to 0.223 ns
against 0.195 ns in release 1.4 (0.212 ns in T9). The tree comes out of the tree stage 12
to 16 levels deep and 2.1 to 2.7 ns long in every trial, and its routed
repair takes the spread from about 0.34 ns down to 0.20 to 0.22 ns but no
further. The aim of 0.170 ns stays missed and listed as pending.

Flip-flops. 437,044 um2 (26.5 points) are scan flip-flops, 1,118 of them
for the drift sums, counts and tables that the specification asks for.

3 The final revision, closed
============================

The settings of T9 were built in a clean checkout of ``21b9e0c`` with an
empty ``build/`` (release 1.5, *Virtual-array assembler: sign-off record*,
section 12). Its final DEF equals the working build's from which the
record commit ``ccf8b49`` took the figures. The table sets them beside
release 1.4's.

.. table:: Final revision, release 1.4 and release 1.5

   =======================================  ==============  ==============
   Figure                                   Release 1.4     Release 1.5
   =======================================  ==============  ==============
   Utilisation, own check                   58.7 %          55.5 %
   Standard-cell area, um2                  967,739         914,666
   Setup at sign-off, ns                    +0.221          +0.252
   Hold at sign-off, ns                     +0.087          +0.083
   Views, worst setup and hold, ns          +0.206, +0.107  +0.147, +0.062
   Register skew on ``clk``, ns             0.195           0.212
   Global-route overflow, edges and tracks  226, 302        230, 320
   Power, mW                                48.74           47.82
   IR drop                                  2.15 %          1.94 %
   Tree cells                               1,911           1,853
   Hold cells                               2,667           1,927
   Tie cells                                4,560           1,694
   Spare clusters and cells                 106, 848        107, 856
   Spare reach, Manhattan, um               188.5           188.3
   Coverage of lines and branches, %        99.94, 99.69    99.94, 99.69
   Mutants caught                           30 of 30        30 of 30
   =======================================  ==============  ==============

Four figures got worse. The register skew (0.212 ns) is the routed tree
repair's end point on this placement (section 2.3). The views' worst setup
(+0.147 ns, on egress port paths) and hold (+0.062 ns at fast, on the
feedthrough's input stage) and sign-off's hold (+0.083 ns) follow from it,
from the cells given back by A4 and from hold being repaired once, after
routing, and they stay positive at every mode and corner. Global routing
overflows 4 edges and 18 tracks more, at the same places as in release 1.4
(channel B, the mouth of its second column gap and the pin edges of rows 3
and 4), with fewer cells; the detailed router ends with no violation.
Power fell by 0.9 mW with the cells.

4 Records
=========

The generated tables (``area_tables.rst``) hold both revisions by class
for release 1.4 and this build, and the units. The layout picture is
``vaa_final_routed.png`` and the global-route congestion map
``congestion/final_r15.png``. Rows of every trial are in the table of runs.
