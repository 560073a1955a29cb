.. ===========================================================================
.. outline.rst : run K, the outline frozen for the base revision
.. ===========================================================================

==========================================
Virtual-array assembler: outline record
==========================================

1 Cause
=======

The first outline was sized for the estimate of 0.65 mm2 of synthesized
cells. The specification sizes the core for the standard cells of the base
netlist, fill and decap excluded, and the routed netlist of runs G to J held
0.80 to 0.82 mm2 with scan flip-flops, tie cells, clock tree and repair. On the
first outline those cells stood near 62 % of the core less the macros, the
global router left about 6,000 gcells over capacity, and every run missed
setup at global route by 0.2 to 0.6 ns in the channels east of the centre.

2 Fix
=====

The cell area of the outline (setting ``cell_area_um2``) was set to 0.82 mm2
in commit ``dd7ada7``. The core then follows from 1.907 mm2 of macros plus
twice that area, at 2:1. Every other setting of the floorplan, the fences of
the bank registers, the sign-off aim and the shared tie cells of runs G to J
were kept. The same netlist (synthesized at ``9aa7743``) was taken through the
flow with 4 threads, in a folder of its own, and judged by
``signoff run signoff/vaa.toml -D final=build/vaa-outline --only
slack,electrical,clocks``.

3 Results
=========

The table compares run I, the best on the first outline, with run K.

.. table:: Runs I and K

   ==============================  =================  =================
   Figure                          Run I              Run K
   ==============================  =================  =================
   Die (um)                        2542.56 x 1273.86  2673.12 x 1341.90
   Gcells over capacity            6,058              598
   Setup at global route (ns)      -0.304             +0.297
   Setup, sign-off (ns)            +0.237             +0.325
   Hold, sign-off (ns)             +0.051             +0.091
   Layout cells, fill excluded     54,390             54,142
   Cell area (mm2)                 0.810              0.805
   Utilisation (cells over core    62 %               48.9 %
   less macros)
   ==============================  =================  =================

Sign-off's three timing checks passed on run K::

   PASS  electrical   19 of 19 items passed, 149 s
   PASS  slack        42 of 42 items passed, 150 s
   PASS  clocks       16 of 16 items passed, 405 s
   figures: period_ns=8.5106 setup_slack_ns=0.32466 hold_slack_ns=0.090707

The floorplan check passed its six checks on the routed DEF, with seven
chains of 804 or 805 flip-flops on ``clk`` and one of 88 on ``cfg_clk``. The
outline is frozen from this run. The full sign-off of run K was not part of
this record.
