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
   F4   -0.158    n/a         n/a         n/a         n/a                     n/a
   F5   +0.205    +0.105      n/a         n/a         0.176 ns                57.0 %
   F6   -0.023    +0.067      933         1,321       0.182 ns                56.2 %
   F7   +0.176    +0.109      1,353       1,824       0.172 ns                56.4 %
   ===  ========  ==========  ==========  ==========  ======================  =========

Runs F4 to F7 were made in working copies of commit ``6d60c40`` (the
crossings' zero-cycle hold relation of the flow) with the changes that
section 5 gives; F7 is that commit's flow as committed after them. F4 was
stopped in its last repair stage, so its setup figure is that stage's; its
register skew and utilisation were not measured. F5's global-route log was
overwritten by F6 in the same folder before its figures after the repair
rounds were read (its first global route had 1,164 gcells over capacity by
1,939 tracks, against 1,368 and 2,307 for F7).

Setup and hold are the flow's own reading at the final stage; the sign-off
figures are in the sign-off record. GR edges and tracks count the gcell
edges over their adjusted capacity after the repair rounds of global route.

2 Size and utilisation
======================

Synthesis gives 45,396 cells against the base's 39,505, and 15.6 % more
standard-cell area. The added logic is mostly the 1,118 added flip-flops of
the 16 accumulators, the three 16-entry drift tables and the reference
counts, with their enables and the selects. In the frozen outline the
layout's standard cells took 0.940 mm2 in runs F1 and F3, 57.1 % of the
core less the macros, and 0.929 mm2 (56.4 %) in run F7 and the release 1.1
build, against the 54 % that the requirements expect and the own check asks
for within 2 points. The check fails, and the miss is listed in the open
items of the sign-off configuration with three trials (section 5).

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
passes. In run F7 and the release 1.1 build the register skew reads
0.172 ns, and global route leaves 1,353 edges over capacity by 1,824
tracks; the detailed router again finished with no violation.

4 Frozen items
==============

The own target check compared the final layout with the frozen DEF: die
area, 767 signal pins (layer, shape and position), 14 macros and 288
feedthrough registers (master, location and orientation), and passed. The
sign-off command's frozen check (ports, pins, pin order, outline and the
placement of the frozen DEF's cells) passed as well. The feedthrough check
found every ``ftout_data`` bit two register stages from its ``ftin_data``
bit.

5 Hold in shift mode, and tie cells
==================================

The release 1.0 run of this revision failed on hold in shift mode at the
fast corner: 12 paths from the register port's held write data to the
register file (``bridge_wdata`` to ``cal_wdata``) missed by up to 0.019 ns.
The functional constraints leave the crossings between ``clk`` and
``cfg_clk`` without a hold check, and shift mode, which clocks both from one
tester clock, checks them at the same edge; the flow repaired hold in the
functional constraints only. Since commit ``6d60c40`` the flow (scan enable
free) holds the crossings to a minimum delay of 0 with the clock latencies
counted. Read on the release layout with that constraint, the worst of them
stood at -0.079 ns (placement parasitics), so the repair now sees them. Run
F7 is the layout of that flow; the sign-off figures are in the sign-off
record.

Three trials then aimed at the utilisation miss by sharing the tie cells of
the SRAMs' constant inputs (the unused port's data and masks and the test
inputs, one tie cell a pin; all 2,826 tie-low cells of the layout are
theirs), up to eight neighbouring pins of one macro a tie cell:

* F4, shared in the floorplan, before global placement. The changed netlist
  placed differently: the clock missed by 3.64 ns after the tree against
  2.73 ns for F7, the repair after the tree stopped at -0.288 ns with the worst
  paths from lane 1's calibration memory to the lane's stage 2 through a
  chain of eight inverters (the lane was placed far from its memory), and
  the first global route had 5,898 gcells over capacity. Stopped.
* F5, shared after global placement, before the first repair. The repair
  split them again (2,866 tie cells added back) and merged nothing more:
  57.0 %.
* F6, as F5 with the shared nets under ``dont_touch``, so that the repair
  keeps them whole (it warns on all 424 of them). The layout ended with
  364 tie-low and 1,314 tie-high cells against 2,826 and 1,718 in F7. But
  the later repairs added 729 more buffers, 363 more hold delay cells and 572 more inverters than F7, and
  the utilisation came out at 56.2 %, against 56.4 % for F7. The flow's
  worst setup path (-0.023 ns) ran from ``scan_en`` to the register port's
  read-data flops under the crossings' bound; sign-off holds ``scan_en``
  constant in both modes, so it would not have seen it.

None reached the 56 % that the target allows, so the option stays at one
tie cell a pin (``macro_tie_fanout`` in the block settings) in both
revisions. What remains of the miss is the RTL's added area (section 2).
Release 1.5 shares them by eight in the final revision, together with hold
repair moved after the routed tree repair (record of the final revision's
area).

6 Not checked
=============

The final revision was laid out with the base's settings only. No setting
was tuned for its own congestion or clock tree.
