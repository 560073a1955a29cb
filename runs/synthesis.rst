.. ===========================================================================
.. synthesis.rst : first full synthesis of the block
.. ===========================================================================

=========================================
Virtual-array assembler: synthesis record
=========================================

1 Run
=====

The first netlist with every unit was synthesised from the RTL at commit
``b9f2ee8`` with ``LANES`` = 2, by ``make synth`` against the functional
constraints at the slow corner (1.08 V, 125 C), with 4 threads. It took 16 s.
Registers keep their names and polarity, no scan flip-flop was mapped and the
53 instantiated clock gates were kept. The netlist was then proved equal to
the RTL by ``make eqcheck`` in 30 s.

2 Results
=========

The figures below come from the synthesis report. Cells include the 14 SRAM
macros; the standard-cell area leaves them out.

.. table:: Synthesis results, LANES = 2

   ================================  ==============
   Figure                            Value
   ================================  ==============
   Cells                             40,388
   Cells without buffers             39,105
   Buffers                           1,283
   SRAM macros                       14
   Flip-flops                        5,721
   Clock gates                       53
   Standard-cell area                600,370 um2
   Total area with macros            2,507,149 um2
   Worst setup slack, no wires       -1.393 ns
   Total negative slack, no wires    -215.94 ns
   Worst slack, layout estimate      +0.05 ns
   ================================  ==============

3 Worst paths
=============

Synthesis reports two timings. Its layout estimate, by which it builds,
meets the clock with 0.05 ns to spare::

   Note: [FLOW-040] 40388 cells, 5721 of them registers, area 2507148.8;
   the clock of 8.51 ns is met with 0.05 ns to spare, by an estimate of the
   layout (wires, clock tree, buffers at the ports)

Its path report, with longer wires and no repair, misses the clock at the
endpoints below. All of them lie in the products of the correction lanes and
in the drift CORDIC.

.. table:: Worst endpoints at the slow corner

   ==============================================  ==========================  =========
   Endpoint                                        Start                       Slack ns
   ==============================================  ==========================  =========
   ``g_lane[0].u_lane.s5_q_sin[26]``               ``s4_sin[1]``               -1.393
   ``u_drift.u_cordic.y[26]``                      ``iteration[3]``            -1.380
   ``g_lane[1].u_lane.s7_prod_i[28]``              ``s6_gain[2]``              -1.354
   ``u_drift.u_cordic.x[26]``                      ``iteration[1]``            -1.328
   ``g_lane[0].u_lane.s5_q_sin[27]``               ``s4_sin[1]``               -1.325
   ``u_drift.u_cordic.y[24]``                      ``iteration[3]``            -1.257
   ``g_lane[1].u_lane.s5_q_cos[26]``               ``s4_cos[1]``               -1.233
   ``g_lane[0].u_lane.s7_prod_q[28]``              ``s6_gain[3]``              -1.232
   ==============================================  ==========================  =========

The worst path is the 16 x 12 product of stage 5, 34 cells deep with 9.41 ns
of arrival against 8.01 ns required. The CORDIC paths run from the iteration
counter through the shift of x and y into the 27-bit sums. The static timer,
reading the same netlist without wires, finds the worst ``clk`` path at
+0.86 ns, so the miss depends on the wire model. Placement will tell which
figure holds.

The functional constraints matched every crossing. The worst crossing paths
have 4.34 ns to spare against the 8.5 ns bound (register file motion table
from the bridge's held data), and the reset ports 6.29 ns.

4 Size by unit
==============

A hierarchical trial run with the same settings gave the cell counts below.
They add up to 41,802 cells, 3.5% above the flat netlist, because no
optimisation crosses the border of a unit.

.. table:: Cells by unit, LANES = 2

   ====================================  =======
   Unit                                  Cells
   ====================================  =======
   Lanes, two, with sine tables          15,064
   Completion tracker                    7,626
   Drift estimator with CORDIC           4,156
   Egress                                3,333
   Reorder-buffer banks, twelve          3,282
   Register file and bridge              2,565
   Ingress, four                         2,218
   Lane arbiters, two                    439
   Feedthrough                           288
   Top level, wrappers and the rest      2,831
   ====================================  =======

5 Number of lanes
=================

Quick runs at other values of ``LANES`` gave the counts below.

.. table:: Synthesis by number of lanes

   =====  =======  ===========  =======  ==========  ===========  ==============
   LANES  Cells    No buffers   Macros   Flip-flops  Area um2     Worst slack ns
   =====  =======  ===========  =======  ==========  ===========  ==============
   1      30,592   29,516       13       5,035       479,801      -2.038
   2      40,388   39,105       14       5,721       600,370      -1.393
   3      50,471   48,193       15       6,407       722,219      -1.312
   =====  =======  ===========  =======  ==========  ===========  ==============

Each lane costs about 10,000 cells. ``LANES`` = 1 comes nearest the 30,000
cells of the plan, but one lane takes one sample a cycle, so a 192-sample
vector needs 192 cycles against the 96 required, and the macro count falls
to 13. ``LANES`` = 2 is the only value that keeps both the throughput and the
14 macros, and it lands about 10,000 cells (33%) over the plan. The cell
limit of sign-off is 60,000. Placement will add repair buffers and ties.

6 Not checked
=============

Hold was not timed, since synthesis has no clock tree. The layout estimate
and the path report disagree by 1.4 ns, and neither is a sign-off figure. The
RTL check of sign-off was not run on this netlist. The shift constraints
were read on the netlist by the static timer without error, but with the
scan chains not yet stitched.
