.. ===========================================================================
.. final.rst : layout and sign-off of the final revision
.. ===========================================================================

===============================================================
Virtual-array assembler: record of the final revision's layout
===============================================================

The final revision ``vaa_final`` is the base RTL with the patches of
``eco/`` (per-receiver drift), laid out by the base's flow in the base's
frozen floorplan. Its floorplan stage takes the die area, the 767 signal
pins, the 14 SRAMs and the 288 feedthrough registers from the frozen DEF
that the base's placed stage writes, and stops if any of them cannot be
matched. The feedthrough registers keep the base's places and sizes to the
end of the flow. Everything else is synthesised, scanned, placed, clocked
and routed again.

1 Runs
======

Run F1 was the first complete layout of the final RTL in the frozen
floorplan, made before the reset delay of the base flow's repair stage. Run
F3 is the layout of the current flow, and the one signed off. The two differ
only by that step and the rerouting it caused.

.. table:: Runs of the final revision

   ===  ========  ==========  ==========  ==========  ======================  =========
   Run  Setup ns  Hold ns     GR edges    GR tracks   Register skew on clk    Util.
   ===  ========  ==========  ==========  ==========  ======================  =========
   F1   +0.181    +0.105      1,345       1,880       0.189 ns                57.1 %
   F3   +0.181    +0.105      1,345       1,880       0.214 ns                57.1 %
   ===  ========  ==========  ==========  ==========  ======================  =========

Setup and hold are the flow's own reading at the final stage; the sign-off
figures are in the sign-off record. GR edges and tracks count the gcell
edges over their adjusted capacity after the repair rounds of global route.

2 Size and utilisation
======================

Synthesis gives 45,396 cells against the base's 39,505, and 15.6 % more
standard-cell area. The added logic is mostly the 1,118 added flip-flops of
the 16 accumulators, the three 16-entry drift tables and the reference
counts, with their enables and the selects. In the frozen outline the
layout's standard cells take 0.940 mm2, 57.1 % of the core less the macros,
against the 54 % that the requirements expect and the own check asks for
within 2 points. The check fails, and the miss is listed in the open items
of the sign-off configuration.

3 Congestion and clock tree
===========================

Global route enters detailed routing with 1,345 gcell edges over their
adjusted capacity by 1,880 tracks, against the base's 393 and 515. The added
logic sits in the same gaps and bands, at the same hot spots as in the base.
The detailed router finished with no violation.

The register skew on ``clk`` reads 0.214 ns in run F3 against the aim of
0.170 ns. Both passes of the routed clock repair kept no round on this
layout (the repair's own measure stayed at 0.256 ns), so the tree stays as
the tree builder left it after routing. The miss is listed in the open
items. Sign-off's clock check, which bounds the registers on port paths,
passes.

4 Frozen items
==============

The own target check compared the final layout with the frozen DEF: die
area, 767 signal pins (layer, shape and position), 14 macros and 288
feedthrough registers (master, location and orientation), and passed. The
sign-off command's frozen check (ports, pins, pin order, outline and the
placement of the frozen DEF's cells) passed as well. The feedthrough check
found every ``ftout_data`` bit two register stages from its ``ftin_data``
bit.

5 Not checked
=============

The final revision was laid out with the base's settings only. No setting
was tuned for its own congestion or clock tree.
