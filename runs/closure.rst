.. ===========================================================================
.. closure.rst : register skew and global-route overflow of the base
.. ===========================================================================

=====================================================================
Virtual-array assembler: closure record of register skew and overflow
=====================================================================

The base layout K signed off, but its register skew on ``clk`` read 0.225 ns
against the flow's aim of 0.170 ns (2 % of the period), and it entered
detailed routing with 598 gcells over capacity. The rebuild from a fresh
clone (commit ``d522009``) read 0.220 ns and 1,425 gcells. The runs below
looked for the causes. Each started from the synthesized netlist of the RTL
with the register port's synchroniser (commit ``de06a3e``), ran 8 threads
and was judged at global route, and at the final stage where it was routed.
Runs L to R used the working tree between commits ``1115ce8`` and
``a7eb370``. Trials X1, X2 and T1 to T5 set their changes in a trial
settings file on top of run R's scripts.

1 Register skew
===============

1.1 Where the skew came from
----------------------------

The clock report of the rebuild was read sink by sink, with the sinks of
every clock gate traced through the tree. The tree builder's own estimate at
the tree stage was 0.089 ns. After routing, groups in the north of the block
(ingress, lane 1 stage 1, drift accumulators, banks 2 and 8) arrived 0.03 to
0.06 ns earlier than estimated, and groups in the south (tracker slots, banks
3, 4, 9 and 10, lane 1 stage 6) 0.02 to 0.06 ns later. The routed clock
wires lay 41 % on Metal5, 26 % on Metal4, 19 % on Metal3 and 13 % on Metal2,
while the builder priced them at one resistance. The gated branches of the
lane stages had sinks up to 2.5 mm apart (lane 1's stage-2 gate drove
registers from x = 91 to x = 2638), so a gated subtree's wire, and the error
in its price, was long.

.. table:: Register arrival on clk of the rebuild, in ns

   ===========  =====  =====  =====  =====
   Group        Sinks  Min    Max    Skew
   ===========  =====  =====  =====  =====
   free         2753   2.143  2.357  0.214
   gated        2880   2.143  2.363  0.220
   registers    5633   2.143  2.363  0.220
   ===========  =====  =====  =====  =====

1.2 Attempts
------------

Attempt 1 (run M) built the tree with no skew spent on data paths, a limit of
0.12 ns that includes the builder's reserve for routing, and copies of clock
gates allowed. The builder made no copy and reported 0.104 ns at the tree
stage. Routed, the registers read 0.226 ns, so the limit at the tree stage
does not hold through routing.

Attempt 2 evened out the routed tree with the router's own clock repair,
which reroutes and extracts each round and keeps a round only if it lowers
skew. On run M's routed database it lowered the register skew from 0.226 to
0.179 ns in three rounds judged by skew, and to 0.207 ns in four rounds that
ignored the data paths. The first form became a step of the detailed-route
stage.

Run R, with that step, the tree settings of attempt 1 and the floorplan
changes of section 2, read 0.167 ns at the final stage, inside the aim. The
router's own measure fell from 0.227 to 0.215 ns in that step. The same step
gave 0.156 ns on run S (routability-driven placement, section 2) but 0.173 ns
on run S2, whose netlist differs from S only by the register file's fix of
review row R19. The step therefore lands within about 0.01 ns of the aim, and
its result moves by that much with small netlist changes.

Attempt 3 first tried to slow the early leaves by hand in the repair stage:
every leaf buffer driving a register more than 0.160 ns ahead of the latest
one was made one size smaller (22 buffers on S2). The skew grew to 0.200 ns,
because the smaller buffers unloaded their parents, so that the sibling
leaves arrived earlier (the earliest register moved from 2.181 to 2.156 ns).
That step was taken out. A second pass of the router's clock repair, from
the tree of the first pass, with a limit of 0.10 ns and five rounds, took S2
from 0.173 to 0.168 ns. In the flow, both passes run in the detailed-route
stage. Run V, the current base, reads 0.168 ns. The release build, in which the
feedthrough repeaters take their supplies at placement, reads 0.185 ns with
the same clock steps, so the result moves by about 0.02 ns with small
placement changes (sign-off record, section 7).

.. table:: Register arrival on clk by run, final stage, in ns

   ======================================  =====  =====  =====
   Run                                     Min    Max    Skew
   ======================================  =====  =====  =====
   Rebuild of d522009                      2.143  2.363  0.220
   M (attempt 1)                           2.017  2.243  0.226
   M with clock repair, by skew            2.217  2.396  0.179
   M with clock repair, without timing     2.231  2.438  0.207
   R (attempt 2 in the flow)               2.094  2.260  0.167
   S (R with routability placement)        n/a    n/a    0.156
   S2 (S with the register file fix)       2.181  2.355  0.173
   S2 with leaves made smaller             2.156  2.356  0.200
   S2 with a second clock pass             2.197  2.366  0.168
   V (both passes in the flow)             2.197  2.366  0.168
   Release 1.1 build (5910845)             2.152  2.344  0.192
   ======================================  =====  =====  =====

The release 1.1 build adds the flow's zero-cycle hold relation on the
crossings between ``clk`` and ``cfg_clk``. With it the routed clock repair
treats the two trees as joined (its log reports the skew between them with
that of ``clk``): it kept two rounds of the first pass (256 to 228 ps by its
own measure) and none of the second, and the register skew reads 0.192 ns.

2 Global-route overflow
=======================

2.1 Where the overflow sat
--------------------------

The rebuild's congestion report was binned in 50 um squares. Horizontal
overflow sat in the middle band (y = 600 to 650) at x = 150 to 200, 700 to
800, 950 to 1150 and 1500 to 1750, that is where the band meets the column
gaps. The nets named in those gcells were mostly the feedthrough's inner hop
(900 of the band's entries), clock nets, both lanes, and the register file's
settings. The hop's pins were placed in scrambled order, and repair had put
its repeaters into the middle band, so all 144 bits ran through a band 52 um
tall.

2.2 Runs
--------

.. table:: Global route by run: gcells over capacity at the first pass, and
   edges and tracks over capacity after the repair rounds

   ====  ===================================================  ======  ======  ======
   Run   Change                                               Gcells  Edges   Tracks
   ====  ===================================================  ======  ======  ======
   K     layout K, for reference                              598     n/a     n/a
   reb.  rebuild of d522009                                   1425    1161    2202
   L     middle band 80, clock trunks on Metal4 and Metal5     2083    2834    4619
   M     feedthrough pins in bit order, same height both      690     1020    1278
         sides
   N     M with the hop's repeaters placed in the gaps        956     1042    1374
   O     N with the hop split above and below the band        1355    1294    2409
   P     O with side margins of 100 and gaps of 203.5         669     702     1123
   Q     P with the band's rows filled to 40 %                1361    1521    1881
   R     P with the routed clock repair (the new base)        669     620     916
   X1    R, side margins 125, band filled to 60 %             2257    n/a     n/a
   X2    R, band 70, south band 78, band filled to 60 %       n/a     5371    9572
   T1    R, register file guided into the south band          6202    n/a     n/a
   T2    R, band 72, channels A and B 60                      763     945     1306
   T3    R, routability-driven global placement               624     392     519
   T4    T3, placement density 0.50 in place of 0.60          803     1103    1725
   T5    T3, routability judged on global routes              624     392     519
   T6    T3, the router's layer adjustments in placement      820     769     1254
   S2    T3 with the register file fix (RTL of R19)           n/a     416     542
   T7    S2, side margins 115                                 n/a     906     1428
   T8    S2, feedthrough regions 40 wide                      n/a     1302    2733
   V     S2 with the second clock pass (the new base)         n/a     393     515
   ====  ===================================================  ======  ======  ======

Run L widened the band at the south band's cost and put clock trunks on the
upper layers. Vertical overflow rose in the gaps and the narrower south band,
so both changes were taken back. Aligning the feedthrough pins (M) halved the
excess. Run O took the hop out of the band, as its congestion report shows,
but the band still overflowed with its own logic. Wider column gaps (P) gave
the lanes' north-south traffic the room that the side margins did not use.
Every trial that filled the band partly (Q, X1, X2) moved cells into the side
margins and channels and overflowed there. Guiding the register file to its
pins in the south band (T1) sent its settings to both lanes across the block
and overflowed everywhere. Routability-driven placement (T3) spread the cells
of the gap mouths and gave the lowest figures.
Lower placement density (T4), or the router's own layer adjustments given to
the placer (T6), made it worse, and judging routability on global routes
(T5) changed nothing. Narrower feedthrough regions (T8) and wider side
margins (T7) overflowed in the margins and gaps.

2.3 Result
----------

The base enters detailed routing with 393 gcell edges over their adjusted
capacity by 515 tracks in all, against 1,161 edges and 2,202 tracks for the
rebuild of ``d522009``. It is not free of overflow. What remains lies where
the middle band meets column gap 1 (x = 700 to 1000) and at the west end of
the band, where lane 0's stage 2, the register file and the bridge are
placed, and vertically in gap 2 and the east margin around the feedthrough's
second stage. Every trial that moved cells out of those places made another
place overflow more. The detailed router finishes every run with no
violation, and sign-off's routing and DRC checks pass. The final revision
adds about 15 % to the standard-cell area in the same outline, and its
global route overflows more (section 3 of the final revision's record).

3 Not checked
=============

Each run was made once, with the thread count pinned, and the flow repeats
exactly for equal inputs (runs T3 and S gave equal global-route figures).
The spread between seeds of one setting was not measured. Trials X1 to T8
were stopped after global route.

