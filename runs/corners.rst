.. ===========================================================================
.. corners.rst : closure at the hand-off views' corners
.. ===========================================================================

=============================================================
Virtual-array assembler: closure at the hand-off RC corners
=============================================================

Release 1.1 signed off on sign-off's own corners, which scale the nominal
extraction's capacitance by 1.12 and 0.88. Its hand-off views scale
resistance and capacitance by the kit's maximum and minimum rule ratios
(1.206 and 1.189 at slow, 0.794 and 0.811 at fast), and at those the views'
own timing reports showed negative setup slack at slow in the functional
mode on both revisions. This record covers the cause, the changes and their
cost, up to the release 1.2 build.

1 The views of release 1.1
==========================

The views' worst slacks of the release 1.1 build (clean checkout of
``4a1d8be``, second machine) are listed below, with hold and the shift mode
passing.

.. table:: Release 1.1 views, worst setup at slow in func

   ========  =========  ===============================================================
   Revision  Slack      Path
   ========  =========  ===============================================================
   base      -0.065 ns  ``g_lane[1].u_lane.out_wr[51]`` to ``u_csr.u_regfile.counter[59]``,
                        30 cells, launch clock 2.646 ns, capture clock 2.227 ns
   final     -0.004 ns  ``u_tracker.head[1]`` to ``u_egress.issued_beat[17]``
   ========  =========  ===============================================================

The base's path was read in full. Its launch register is one of lane 1's
output registers (``out_wr[51]`` is ``seq[4]``), on the gated branch of
``g_lane[1].u_lane.g_gate[8]``, which hangs below a leaf of the ``clk``
tree with three levels of its own. The capture register is one of the
register file's event counters, at the end of an eleven-level free branch.
The two branches part at the tree's second level, so only 0.6 ns of the
latency is common, and the 5 % derates on the remaining 2 ns account for
about 0.2 ns of the 0.42 ns between launch and capture. The rest is the
spread of the tree itself (the gated group ends 0.18 ns later than the
earliest free register on the nominal extraction).

The counters sit in the register file at (835, 779) um. The path leaves
lane 1 at (1772, 442) um, passes a hold buffer of 0.42 ns that serves the
reorder buffer's address pins on the same net, crosses the tracker's slot
window as far west as x = 88 um along the south band, and only then turns
north into the counters' saturating adders. The tracker decides its late and
extra events from every slot of the window, which spans the band, so the
distance is inherent in the tracker. The counters need those events only
for counting.

2 Changes
=========

**Register file.** Each cycle's events are registered before the counters
add them, so a counter shows an event one cycle later, and a write to a
counter drops the events registered in that cycle so that the write still
wins (*Virtual-array assembler: design specification*, section 4.7). The
locked bench passes on both revisions. On the base's release 1.2 views the
event path (``g_lane[1].u_lane.out_wr[50]`` to ``increment_q[9]``) reads
+0.327 ns at slow and the counters +1.008 ns.

**Corner parasitics in the routed repair.** The repair on the routed block
now reads the nominal extraction scaled to the views' maximum RC for the
slow corner and their minimum RC for the fast one, and the final stage
reports on the same. Setup is repaired at slow and hold at fast. Because
this stage reads setup about 0.2 ns below the views' tables, the setup
margin went from 0.25 to 0.05 ns. Nets that the repair changes are
estimated at nominal RC until the next extraction.

**Shift-mode hold in the routed repair.** The layout flow times the
functional SDC with ``scan_en`` free. Scan shift also times both resets and
every scan port against ``clk`` (one tester clock drives both clock ports),
so it checks removal at the reset synchronisers and hold on chain 7's ports,
where the ``cfg_clk`` tree comes later than ``clk``'s mean. The routed repair
now adds those relations for its hold repair.

The kit's own corner rule files were examined as well (*Virtual-array
assembler: integration notes*, section 7.1, and ``rc_compare_base.txt``).
They count each neighbour's coupling twice and cannot serve, so the views
keep the scaled nominal extraction.

3 Trials
========

Each trial is a full layout of both revisions in the working tree, judged
by the views' worst slack over both modes and all three corners.

.. table:: Trials at the views' corners

   =====  ==========================================  ===========  ===========  ===========  ===========
   Trial  Change                                      Base setup   Base hold    Final setup  Final hold
   =====  ==========================================  ===========  ===========  ===========  ===========
   C1     register file, corner RC in the repair      +0.101       +0.038       +0.207       -0.114
   C2     C1, reset removal in the flow's SDC         +0.002       +0.091       +0.099       -0.082
   C3     C2, chain 7's relation in the flow's SDC    -0.224       +0.085       not run      not run
   C4     C1, both relations in the routed repair     +0.101       +0.098       +0.207       +0.076
   =====  ==========================================  ===========  ===========  ===========  ===========

C1's final revision failed shift-mode hold at fast on ``rst_n`` to
``u_rst_clk_in_cfg.stage1`` (removal), which the functional SDC cuts as a
false path. C2 gave the resets a hold relation for the whole flow, which
moved every stage from the floorplan on. The base's worst setup then fell to
+0.002 ns on an egress output, and the final revision failed on
``scan_in[7]`` to ``u_rst_cfg.stage1`` (-0.082 ns at fast), because the
functional SDC times chain 7's ports against ``cfg_clk``. C3 added that
relation too, and its placement built a ``clk`` tree of 16 levels with 2.64
to 2.74 ns of latency, which left an egress output at -0.224 ns. It was
stopped after the base. C4 keeps the flow's SDC as it was and adds both
relations in the routed repair only, so every stage up to detailed routing
equals C1's. It became the release 1.2 flow.

4 Cost
======

The table compares the release 1.1 and release 1.2 builds, each from a
clean checkout with an empty ``build/``. Sign-off figures come from the
release runs, the views' from their timing reports, utilisation and skew
from ``scripts/check_targets.py``, and overflow from the last global route
before detailed routing.

.. table:: Before and after

   =================================  ==============  ==============  ==============  ==============
   Figure                             Base 1.1        Base 1.2        Final 1.1       Final 1.2
   =================================  ==============  ==============  ==============  ==============
   Sign-off setup, slow (ns)          +0.229          +0.211          +0.263          +0.331
   Sign-off hold, fast (ns)           +0.092          +0.091          +0.099          +0.110
   Views' worst setup (ns)            -0.065          +0.101          -0.004          +0.207
   Views' worst hold (ns)             +0.086          +0.098          +0.072          +0.076
   Cell area (um2)                    802,600         810,190         928,890         938,430
   Power (mW)                         44.19           44.42           48.36           48.82
   Utilisation (own check)            48.7 %          49.2 %          56.4 %          57.0 %
   Wire length (m)                    4.362           4.351           4.730           4.729
   Global-route overflow, edges       421             1,346           1,353           666
   Global-route overflow, tracks      554             1,972           1,824           1,063
   Register skew on clk (ns)          0.192           0.181           0.172           0.182
   =================================  ==============  ==============  ==============  ==============

The routed repair at the views' corners added 769 hold buffers on the base
and 782 on the final revision, whose utilisation rose from 56.4 % to
57.0 %. The base's overflow rose because its new netlist placed differently
(the same flow placed the final revision with half its earlier overflow);
the detailed router ended with no violation on both. Register skew still
misses the aim of 0.170 ns on both revisions.

5 Not done
==========

The release 1.2 base places its pins and feedthrough registers anew. The
own frozen check, run on the release 1.2 base's frozen DEF against that of a
rebuild of ``4a1d8be`` (release 1.1), found 449 of 767 signal pins and 286
of 288 feedthrough registers moved, and the die area, the 14 macros and
the feedthrough pins unchanged. The floorplan does not read back the pins
of an earlier release.

Nets that the routed repair changes are timed at nominal RC until the final
stage extracts them again, so the views are judged only after the flow.
The gated branches' share of the tree's spread was read on the one path
and not changed.
