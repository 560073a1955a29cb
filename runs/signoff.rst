.. ===========================================================================
.. signoff.rst : full sign-off run of the routed block
.. ===========================================================================

==========================================
Virtual-array assembler: sign-off record
==========================================

1 Run
=====

Layout J, the routed layout of run I with the scan enable nets renamed
(routing record, section 7), was judged by one full sign-off run. The run
started at 19:05 with ``signoff run signoff/vaa.toml --out build/signoff/vaa``
and took 22 minutes. It read the hand-off files
in ``build/vaa``, the synthesised netlist ``build/synth/vaa.v`` and the
configuration of commit ``23e38ad``, in which DRC runs the kit's main rules
without the extra ones. The run ended as follows::

   SIGNOFF FAIL vaa (not signed off): 27 passed; failed: gatesim, crossings,
   record; not applicable: frozen, rebuilt, levels, faults

2 Results
=========

Every check of the run is listed below, in the order of the report. Times
count from the start of the run.

.. table:: Checks of the full run on layout J

   ============  ======  ========  =========
   Check         Result  Items     Seconds
   ============  ======  ========  =========
   lock          pass    2 of 2    0
   design        pass    14 of 14  2
   size          pass    2 of 2    14
   placement     pass    3 of 3    62
   antenna       pass    1 of 1    88
   structure     pass    6 of 6    90
   grid          pass    7 of 7    108
   crossings     fail    1 of 2    130
   equiv         pass    6 of 6    329
   bench         pass    14 of 14  458
   parasitics    pass    3 of 3    465
   electrical    pass    19 of 19  466
   slack         pass    42 of 42  475
   corners       pass    12 of 12  475
   coverage      pass    3 of 3    549
   routing       pass    6 of 6    697
   macros        pass    11 of 11  710
   exceptions    pass    3 of 3    769
   constrained   pass    19 of 19  770
   clocks        pass    16 of 16  770
   sdc           pass    23 of 23  772
   gatesim       fail    18 of 20  781
   rtl           pass    7 of 7    791
   mutants       pass    2 of 2    905
   power         pass    4 of 4    990
   lvs           pass    11 of 11  1091
   ir            pass    2 of 2    1101
   drc           pass    3 of 3    1320
   goals         pass    2 of 2    0
   record        error   0 of 1    0
   ============  ======  ========  =========

The checks frozen, rebuilt, levels and faults had nothing to judge.

3 Failures
==========

3.1 Gate-level simulation
-------------------------

Two runs of the bench failed on the final netlist from all four starting
states, while the same runs passed on the synthesised netlist::

   fail final/test=timeout: fails from seed1, seed2, seed3, ones: BENCH FAIL,
     after: run timeout seed 1 clk 8.5106 ns
   fail final/test=backpressure: fails from seed1, seed2, seed3, ones: BENCH FAIL,
     after: MISMATCH t=139978735 cycle=16449: bench: device 0 channel 0 bits
     not all toggled (000052cd ffffad32)

The bench was being changed in the working tree during the run. The
synthesised netlist's simulation was built at 19:06 from the earlier bench,
and the final netlist's at 19:08 from one that already held the new checks
of the timeout and backpressure runs (committed at 19:22 as ``2d55392``).
The two netlists were therefore not run against the same bench. The check
was run again on the same hand-off files with the committed bench, and
passed::

   signoff run signoff/vaa.toml --only gatesim --out build/signoff/vaa-gatesim
   PASS  gatesim      20 of 20 items passed, 489 s

No row is kept in the pending list for it.

3.2 Clock domain crossings
--------------------------

The configuration listed no crossing when the run started::

   fail unlisted/func: 4541 crossings with no [[crossing]] entry: cfg_rst_n
     (asynchronous) to u_rst_cfg.stage2 (cfg_clk), rst_n (asynchronous) to
     u_rst_clk.stage2 (clk), rst_n (asynchronous) to u_rst_clk_in_cfg.stage2
     (cfg_clk) and 9 more

The check drafted six groups. Four are the reset synchronisers and the
request handshake. It found no scheme for ``rst_n`` into four registers of
the register bridge on ``cfg_clk`` (``local_access``, ``local_err``,
``req_level`` and ``u_req_sync.stage1``), nor for ``bridge_rdata`` into
``csr_rdata``, so those two deserve a review of the design before they are
listed. Shortly after the run the crossings were listed in the working copy
of the configuration, and ``--only crossings`` passed the unlisted item on
the same files. No row is kept in the pending list for it.

3.3 Record
----------

The record check needs a row of this block in ``runs/signoff.csv``::

   error run: runs/signoff.csv has no row for vaa: run once with --record, and commit it

A run with ``--record`` was not made, so the item stands in
``signoff/pending`` until the other checks pass in one run.

4 Figures
=========

The figures below are those of the full run.

.. table:: Figures of the full run on layout J

   ===============================  ==============
   Figure                           Value
   ===============================  ==============
   Setup slack, worst               +0.237 ns
   Hold slack, worst                +0.051 ns
   Timed endpoints                  25,143
   Synthesised cells                39,551
   Standard-cell area               0.810 mm2
   Die area                         3.239 mm2
   Core area                        3.207 mm2
   Wire length                      4.29 m
   Power, typical corner            43.6 mW
   Bench, cycles per vector         95.86
   Bench, head latency              13 cycles
   ===============================  ==============

5 Run K
=======

Layout K, the routed block in the frozen outline of 2673.12 x 1341.90 um
(outline record), was judged by a full run with
``signoff run signoff/vaa.toml -D final=build/vaa-outline --record`` at
commit ``cd5ed93``, with the crossings of the register bridge and the reset
ports listed and scan chain 7's ports timed against ``cfg_clk``. It took 16
minutes and ended::

   SIGNOFF FAIL vaa (not signed off): 29 passed; failed: record; not
   applicable: frozen, rebuilt, levels, faults
   fail pending/run: nothing fails under the pending row vaa:record:run:
   remove the row
   note: 15 figures were written to runs/signoff.csv, not compared

Every other check passed, gate-level simulation and crossings included. The
record's only fault was its own pending row, which was then removed, and the
figures it wrote were committed as ``runs/signoff.csv``. The table lists the
figures of run K beside those of layout J.

.. table:: Figures of the full runs

   ===============================  ==============  ==============
   Figure                           Layout J        Layout K
   ===============================  ==============  ==============
   Setup slack, worst               +0.237 ns       +0.325 ns
   Hold slack, worst                +0.051 ns       +0.091 ns
   Clock skew, all registers        0.343 ns        0.262 ns
   Port skew                        0.167 ns        0.149 ns
   Static IR drop, worst rail       0.29 %          0.13 %
   DRC markers                      0               0
   Placed cells                     54,390          54,142
   Standard-cell area               0.810 mm2       0.805 mm2
   Die area                         3.239 mm2       3.587 mm2
   Wire length                      4.29 m          4.22 m
   Power, typical corner            43.6 mW         44.1 mW
   Lines, branches covered          99.9 %, 99.7 %  99.9 %, 99.7 %
   Mutants caught, all / control    86.7 %, 100 %   96.7 %, 100 %
   ===============================  ==============  ==============

The run was repeated on the same layout at commit ``1fac84a``
(``signoff run signoff/vaa.toml -D final=build/vaa-outline --out
build/signoff/vaa-k2``), after the pending row was removed and the record
committed. It took 18 minutes and ended::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vaa: 30 passed; not applicable: frozen, rebuilt, levels, faults

One mutant survives (``rtl/vaa_tracker.sv``, the Doppler of a vector that
the slot timeout releases in the edge of its first counted sample). The
bench reaches that edge, but the change does not show at the ports in the
simulation; the verification plan lists the case.

6 Base layout after the closure runs
====================================

The base was laid out again after the changes of the closure record (column
gaps, feedthrough pins and repeaters, routability-driven placement, both
routed clock passes) and the register port's fixes of review rows R18 and
R19, from the sources of commit ``eaacda5`` with the bench of ``63e27fd``.
One full run with ``--record`` judged it and wrote the record
``runs/signoff.csv``. It ended::

   SIGNOFF PASS vaa: 29 passed; not applicable: frozen, rebuilt, levels,
   faults, record

The record was written, not compared, in that run. The run before it, on
the same layout without ``--record``, had failed only the record of layout
K (setup slack 0.098 against 0.325 ns, wire length 4.39 against 4.22 m, the
new figure die_aspect). An earlier run on the layout before the reset delay
failed removal in shift mode at the fast corner by 5 ps (``cfg_rst_n`` into
``u_rst_cfg.stage2``, 2 of 15 endpoints), and its crossing check failed an
entry for the register port's view of the clk reset that matched no
crossing. Both were fixed (the flow's repair stage puts a delay cell ahead
of the synchroniser's reset pins, and the entry was dropped because
``rst_n`` reaches only the reset synchronisers).

.. table:: Figures of the base run

   ==============================  ==================
   Figure                          Value
   ==============================  ==================
   Setup slack, func slow          +0.098 ns
   Hold slack, shift fast          +0.053 ns
   Hold slack, func fast           +0.104 ns
   Synthesised cells               39,505
   Standard-cell area              0.806 mm2
   Wire length                     4.39 m
   Power, typical corner           44.1 mW
   Die aspect                      1.992
   ==============================  ==================

The own checks that follow in ``make signoff`` passed on this layout: the
four-state check on RTL and netlist, the scan shift through eight chains,
the feedthrough, pins, utilisation (48.9 %) and the clock check (register
skew 0.168 ns on ``clk``).

7 Release 1.0
=============

7.1 Runs
--------

The release was built in a clean checkout of commit ``436175a``,
with an empty ``build`` folder, by ``make
signoff``, and judged there by ``signoff run --release`` on both
configurations. The machine was loaded at about 22 to 26 on 15 cores
throughout.

.. table:: Release runs

   ============================  ======================================================
   Run                           Result
   ============================  ======================================================
   ``vaa``, ``--release``        SIGNOFF FAIL, 29 passed, slack failed: output setup at
                                 slow, ``g_bank[9].u_bank.rdata[3]`` to
                                 ``egr_tdata[99]``, -0.011 ns, 1 of 338 endpoints
   ``vaa``, ``make signoff``     SIGNOFF FAIL, 28 passed, slack failed as above, and
                                 DRC ended with an error, because the stop of the
                                 separate kit DRC runs (section 7.2) also ended this
                                 run's well check; the release run passed DRC
   ``vaa``, own checks           four-state, scan shift, feedthrough, pins and
                                 utilisation passed; register skew 0.185 ns against
                                 the aim of 0.170 ns failed
   ``vaa_final``, ``--release``  SIGNOFF FAIL, 30 passed (frozen, record and goals
                                 among them), slack failed: hold in shift mode at fast,
                                 ``u_csr.u_bridge.bridge_wdata`` to
                                 ``u_csr.u_regfile.cal_wdata``, -0.019 ns, 12 of
                                 14,485 endpoints
   ``vaa_final``, ``make         SIGNOFF FAIL, the same result; the release's make
   signoff``                     stopped at that failure, so the final revision's own
                                 checks were not run in the release build (make now
                                 runs every check of a level whatever fails)
   ============================  ======================================================

The base's output path ran 0.13 ns worse at sign-off than at the flow's
repair stage, which had repaired setup to a margin of 0.10 ns. The flow now
repairs setup on the routed block to 0.25 ns (the commit after the
release). The base rebuilt with it read +0.313 ns of setup and +0.034 ns of
hold at sign-off's slack, electrical and clock checks, which passed, and
those checks' figures were recorded again. The full run was not repeated
on that build, and its register skew reads 0.185 ns as at the release.

The final revision's failing paths run from the register port's held write
data to the register file, which are asynchronous in the functional mode
and timed on the one tester clock in shift mode. The flow repairs hold in
the functional mode only, so they were not repaired. The release build
differs from the builds of section 6 and the final revision's record in one
step: the feedthrough repeaters take their supplies
when they are placed, which the placed layout's supply check in CI asked
for. That moved the placement slightly, and with it the register skew of the
base (0.168 to 0.185 ns) and the timing of the paths above.


7.2 Kit DRC with its extra rules
--------------------------------

The kit's full deck (``make drc-extra`` and ``make final-drc-extra``, the
kit's ``run_drc.py`` with its extra rules and density) was run once on each
revision's layout, the GDS of the working tree (sha256 ``7964d9f5`` for the
base, ``87b74bd3`` for the final revision), in the background beside the
release runs. The machine was loaded at about 25 on 15 cores, and both runs
were stopped at 01:50 so that the release runs could finish. The tables that
had completed by then are counted below. The deck of extra rules
(``sg13g2_maximal``) had not finished on either revision (95 minutes on the
final revision, 70 on the base), so its result is not known. On the base the
angle, offgrid and pin tables had not finished either.

.. table:: Markers of the completed tables

   ======================  ======  =======  ================================================
   Rule                    Base    Final    Meaning
   ======================  ======  =======  ================================================
   M1.j to M5.j            1 each  1 each   minimum density of Metal1 to Metal5 over the
                                            block, which has no metal fill
   TM1.c, TM2.c            1 each  1 each   minimum density of TopMetal1 and TopMetal2
   M5Fil.h                 18      18       a Metal5 fill rule of the deck
   metal1_pin_Offgrid      not     512      Metal1 pin shapes off the grid
                           run
   other completed tables  0       0
   ======================  ======  =======  ================================================

The density markers are those of a block without metal fill, which the chip
adds. The M5Fil.h and off-grid markers were counted but not looked at
further. The block's own pins lie on Metal2 to Metal5, so the Metal1 pin
shapes belong to the cell layouts that the GDS merge copies in. The
extra-rule deck remains to be run on an unloaded machine.

8 Release 1.1
=============

8.1 Changes since release 1.0
-----------------------------

Three changes of the flow and one of the tool layer; the RTL, testbench
and patches of ``eco/`` are those of release 1.0.

* Setup on the routed block is repaired to a margin of 0.25 ns (the base's
  egress output of release 1.0).
* The flow holds the crossings between ``clk`` and ``cfg_clk`` to a
  zero-cycle hold relation, as shift mode times them, so that their hold is
  repaired (the final revision's shift-mode hold of release 1.0; commit
  ``6d60c40``).
* An option to share the SRAMs' tie cells, left off in both revisions after
  three trials (final revision's layout record, section 5).
* The final revision's four-state RTL check and scan shift check read the
  base's RTL and routed netlist; they now read the revision's own (commit
  ``92bc2da``, after the build below).

8.2 Runs
--------

Release 1.1 was built in a clean checkout of commit ``5910845``,
with an empty ``build`` folder, by one ``make
signoff`` (04:18 to 05:44), and judged there by ``signoff run --release``.
The machine was loaded at 6 to 29 on 15 cores, with CI and the kit's DRC
running beside it.

.. table:: Runs of the release 1.1 build

   ============================  ======================================================
   Run                           Result
   ============================  ======================================================
   ``vaa``, ``make signoff``     SIGNOFF PASS, 30 passed (record among them)
   ``vaa``, own checks           four-state (RTL and netlist), scan shift through eight
                                 chains (5,727 flip-flops), floorplan, feedthrough,
                                 pins and utilisation (48.7 %) passed; register skew
                                 0.192 ns against the aim of 0.170 ns failed
   ``vaa``, ``--release``        SIGNOFF PASS, 30 passed: setup +0.229 ns, hold
                                 +0.092 ns (shift mode at fast), IR drop 1.42 % (VSS),
                                 DRC 0, LVS pass, mutants 30 of 30, coverage 99.94 %
                                 of lines and 99.69 % of branches
   ``vaa_final``, ``make         SIGNOFF FAIL, 30 passed, record failed: power
   signoff``                     48.36 mW against the recorded 49.67 mW (2.6 %, over
                                 the 2 % allowed). Every other check passed: frozen
                                 (0 changes to ports, pins, pin order, outline and
                                 the frozen placement), setup +0.263 ns, hold
                                 +0.099 ns, shift-mode hold at fast +0.099 ns, IR drop
                                 1.17 % (VSS), DRC 0, LVS pass, mutants 30 of 30
   ``vaa_final``, own checks     floorplan, feedthrough, pins and frozen passed;
                                 utilisation 56.4 % and register skew 0.172 ns
                                 failed; the four-state RTL check and the scan shift
                                 check ran on the base's RTL and netlist. Run again
                                 with ``make final-own-checks`` at ``92bc2da`` on the
                                 same build: four-state on the final RTL and netlist
                                 passed, scan shift through eight chains (6,849
                                 flip-flops) passed, the rest as before
   ============================  ======================================================

The base's figures lie within 2 % of the record; the final revision's power
does not, since the record holds the figures of its run F3 and this build
spends less area on repair (928,886 um2 of cells against 940,170). The
record was renewed from this build by a full run with ``--record``
(section 8.3).

8.3 Record and release runs after it
------------------------------------

A full run of the final revision with ``--record`` on the same build
(SIGNOFF PASS, 30 passed) renewed its figures in ``runs/signoff.csv``
(commit ``4a1d8be``). The checkout was then moved to that commit, which
changed no build input, and the final revision's release run and a second
``make signoff`` were made there; no stage was rebuilt.

.. table:: Runs at 4a1d8be on the release 1.1 build

   ============================  ======================================================
   Run                           Result
   ============================  ======================================================
   ``vaa_final``, ``--release``  SIGNOFF PASS, 31 passed (frozen and record among
                                 them): setup +0.263 ns, hold +0.099 ns, shift-mode
                                 hold at fast +0.099 ns, IR drop 1.17 % (VSS), DRC 0,
                                 LVS pass, mutants 30 of 30, coverage 99.94 % of lines
                                 and 99.69 % of branches
   ``vaa``, ``make signoff``     SIGNOFF PASS, 30 passed; own checks as in 8.2
                                 (register skew 0.192 ns failed, the rest passed)
   ``vaa_final``, ``make         no result: the machine was shut down while the
   signoff``                     final revision's sign-off command ran
   ============================  ======================================================

The base's release run of section 8.2 was made at ``5910845`` in the same
checkout before the move, on the same build. The second ``make signoff``
was made again on another machine (section 8.4).

8.4 Rebuild on another machine
------------------------------

The build folder went with the first machine. On its replacement, a clean
checkout of ``4a1d8be`` with an empty ``build`` folder ran ``make signoff``
once more (2026-12-21, 09:22 to 10:41, 78.5 minutes, with the kit's DRC of
section 8.5 beside it at a load of 8 to 19 on 15 cores), and then ``signoff
run --release`` on both configurations on that build. Every one of these
runs compared the locked limits (lock passed).

.. table:: Runs at 4a1d8be, rebuilt on the second machine

   ============================  ======================================================
   Run                           Result
   ============================  ======================================================
   ``vaa``, ``make signoff``     SIGNOFF PASS, 30 passed (record among them): setup
                                 +0.229 ns, hold +0.092 ns, power 44.19 mW, cell area
                                 802,600 um2
   ``vaa``, own checks           four-state (RTL and netlist), scan shift through eight
                                 chains (5,727 flip-flops), floorplan, feedthrough,
                                 pins and utilisation (48.7 %) passed; register skew
                                 0.192 ns failed
   ``vaa_final``, ``make         SIGNOFF PASS, 31 passed (frozen and record among
   signoff``                     them): setup +0.263 ns, hold +0.099 ns, power
                                 48.36 mW, cell area 928,890 um2
   ``vaa_final``, own checks     four-state on the final RTL and netlist, scan shift
                                 through eight chains (6,849 flip-flops), floorplan,
                                 feedthrough, pins and frozen passed; utilisation
                                 56.4 % and register skew 0.172 ns failed
   ``vaa``, ``--release``        SIGNOFF PASS, 30 passed (10:41 to 11:08): setup
                                 +0.229 ns, hold +0.092 ns, IR drop 1.42 % (VSS),
                                 DRC 0, LVS pass, mutants 30 of 30, coverage 99.94 %
                                 of lines and 99.69 % of branches
   ``vaa_final``, ``--release``  SIGNOFF PASS, 31 passed (11:08 to 11:38; frozen and
                                 record among them): setup +0.263 ns, hold
                                 +0.099 ns, IR drop 1.17 % (VSS), DRC 0, LVS pass,
                                 mutants 30 of 30, coverage 99.94 % of lines and
                                 99.69 % of branches
   ============================  ======================================================

Every figure above equals that of the release 1.1 build on the first
machine (sections 8.2 and 8.3), the base's clock insertion delays of 2.152
to 2.344 ns among them, so the flow repeated the layouts of both revisions
from the committed files on another machine. The files themselves were not
compared, since the first build is gone. The checkout of this rebuild, moved
to commit ``1c867e0`` afterwards, found every stage of both revisions up to
date (``make final gds views`` and ``make final-layout`` rebuilt nothing).

The hand-off timing views were read for the corner of each: the
clock-to-output of ``egr_tvalid`` at the smallest load and slew is 3.648,
2.149 and 1.310 ns in the base's slow, typical and fast Liberty (final
revision 3.281, 1.967 and 1.232 ns), so the fast view carries the fast
corner's delays, as each view is written in a session with that corner
alone loaded.

8.5 Kit DRC with its extra rules
--------------------------------

The kit's full deck (its ``run_drc.py`` with the arguments of ``make
drc-extra``: eight table workers, eight threads for the density and
extra-rule decks) was run once on each revision's release 1.1 GDS on the
first machine, on a copy of the file, in the background beside the runs of
sections 8.2 and 8.3, at a load of 15 to 32 on 15 cores. Every table
finished on both revisions; the extra-rule deck (``sg13g2_maximal``) had not
finished on either when that machine was shut down (the base's after more
than 2.5 hours of processor time).

On the second machine the full deck ran again on copies of the rebuilt GDS
of section 8.4, with four table workers and four threads (``--mp=4
--density_thr=4``, niced beside the runs of section 8.4). Every table
finished again on both revisions with the same markers. The extra-rule deck
was stopped unfinished after 1 hour 59 minutes (base, 2 hours 17 minutes of
processor time) and 1 hour 16 minutes (final revision): it runs in the
kit's hierarchical mode on about one core, and on one 400 x 400 um cut-out
of the base it had not finished after 13 minutes. Stopped, it printed the
rules it had finished: 235 of its 292 on the base and 231 on the final
revision, with one rule marked on both, M2.c1 (Metal2 endcap enclosure of
Via1, 0.05 um), 4 markers in the kit's SRAM row decoder cell
``RM_IHPSG13_2P_ROWDEC7`` (two in each of its two orientations), and no
other marker. A run on a copy of the base's GDS with the SRAM layouts
emptied (a make target since replaced) was stopped as well, since the SRAM
layouts are only 1 MB of the 69 MB GDS.

.. table:: Markers of the kit's tables, release 1.1 GDS of each revision,
   the same on both machines and both revisions

   ======================  ======  ======================================================
   Rule                    Count   Meaning
   ======================  ======  ======================================================
   M1.j to M5.j            1 each  minimum density of Metal1 to Metal5 over the block,
                                   which has no metal fill
   TM1.c, TM2.c            1 each  minimum density of TopMetal1 and TopMetal2
   M5Fil.h                 18      Metal5 and Metal5 fill coverage under 25 % in
                                   800 x 800 um windows
   metal1_pin_Offgrid      512     Metal1 pin shapes off the 5 nm grid, all in the
                                   kit's ``RM_IHPSG13_1P_256x32_c2_bm_bist``
   other tables            0
   ======================  ======  ======================================================

The density and coverage markers are those of a block without metal fill,
which the chip adds. The report database places all 512 off-grid markers in
the kit's single-port SRAM cell, in that cell's own coordinates; read alone,
the kit's layout of that SRAM holds 128 Metal1 pin shapes off the 5 nm grid
(for example x = 170.071 um), so the markers come from the macro's layout
that the GDS merge copies in, not from the block's cells or wiring.

The extra-rule deck was then run in its flat mode over 24 windows of
445.5 x 335.5 um, each cut out with a 40 um margin (``scripts/drc_tiles.py``
of commit ``f3ffc58``, the make target ``drc-tiles``; *Virtual-array
assembler: own checks*, section 1.4), on the same GDS copies, one core a
window: the base six windows at a time (102 minutes, 534 minutes of
processor time) and the final revision eight at a time (82 minutes, 553
minutes), side by side. The script's self-test passed first. Each window
took 19 to 30 minutes and every window finished.

.. table:: Extra-rule deck in windows, release 1.1 GDS

   ==================  =============  =============  ==================================
   Revision            Windows run    Markers kept   Markers in the cut-outs' margins
   ==================  =============  =============  ==================================
   ``vaa``             24 of 24       0              107,091 (874 to 8,376 a window)
   ``vaa_final``       24 of 24       0              109,620 (904 to 8,745 a window)
   ==================  =============  =============  ==================================

No marker lies inside a window on either revision; the markers of the raw
reports all lie in the margins, where clipping cuts shapes short. The 4
markers of M2.c1 that the hierarchical mode put in the SRAM row decoder
cell are not reported in flat mode at any of that cell's 24 placements in
the block. The shape is the same in both (a Metal2 finger that ends
0.035 um beyond its Via1, against the rule's 0.05 um for an end), so the
deck's two modes judge it differently; it lies in the kit's SRAM layout.
The flat mode was compared with the hierarchical mode on one 50 x 50 um
cut-out only, where neither reported a marker further than 5 um from its
edge.

8.6 CI
------

CI on a fresh clone of ``12b2a0e`` (an empty
HOME, ``.ci/run``) passed: 11 passed, 0 failed, in 31 minutes, beside the
release build on a machine loaded at up to 29 on 15 cores. The aim of 20
minutes was not met under that load.

On the second machine, CI on a fresh clone of ``f3ffc58`` with the
environment cleared but for ``PATH``, ``PDK_ROOT`` and ``PYTHON_EXE`` failed
6 of its 11 steps: the layout scripts read ``FLOW_HOME`` from the
environment. After commit ``b31d0af`` exported it from make, the same run on
a fresh clone of ``b31d0af`` passed, 11 passed and 0 failed, in 26.8
minutes with nothing else running; the aim of 20 minutes was not met.

9 Release 1.2
=============

9.1 Changes since release 1.1
-----------------------------

One RTL change and three of the flow, each recorded in
*Virtual-array assembler: closure at the hand-off RC corners*
(``runs/corners.rst``). The base bench, its model and the final revision's
bench patch are unchanged and stand in the locked set.

* The register file registers each cycle's events before its counters add
  them (commit ``97890e1``).
* The routed repair times setup at slow on the views' maximum RC and hold at
  fast on their minimum RC, with a setup margin of 0.05 ns (``9307d08``).
* The routed repair adds the shift mode's hold relations of both resets and
  of scan chain 7 (``3b76f9d``).
* The views' timing reports are an own check (``make view-check``,
  ``5b2f6b3``).

9.2 Runs
--------

Release 1.2 was built in a clean checkout of commit ``3b76f9d``, with an
empty ``build`` folder, by one ``make signoff SIGNOFF_FLAGS=--record``
(16:37 to 17:39), whose figures commit ``a5d7424`` put into
``runs/signoff.csv``. The same checkout, moved to ``a5d7424`` (no build input
changed), was then judged by ``signoff run --release`` on both
configurations (17:48 to 18:40). The machine ran the kit's extra-rule deck
in windows beside the release runs.

.. table:: Runs of the release 1.2 build

   ============================  ======================================================
   Run                           Result
   ============================  ======================================================
   ``vaa``, ``make signoff``     SIGNOFF PASS, 29 passed, record written
   ``vaa``, own checks           four-state (RTL and netlist), scan shift through eight
                                 chains (5,748 flip-flops), floorplan, feedthrough,
                                 pins, utilisation (49.2 %) and the views' timing (no
                                 negative slack in 12 checks) passed; register skew
                                 0.181 ns against the aim of 0.170 ns failed
   ``vaa``, ``--release``        SIGNOFF PASS, 30 passed (record among them): setup
                                 +0.211 ns, hold +0.091 ns, IR drop 1.15 % (VSS),
                                 DRC 0, LVS pass, mutants 30 of 30, coverage 99.94 %
                                 of lines and 99.69 % of branches
   ``vaa_final``, ``make         SIGNOFF PASS, 30 passed (frozen among them), record
   signoff``                     written
   ``vaa_final``, own checks     four-state, scan shift through eight chains (6,870
                                 flip-flops), floorplan, feedthrough, pins, frozen and
                                 the views' timing passed; utilisation 57.0 % and
                                 register skew 0.182 ns failed
   ``vaa_final``, ``--release``  SIGNOFF PASS, 31 passed (frozen with 0 changes and
                                 record among them): setup +0.331 ns, hold
                                 +0.110 ns, IR drop 1.07 % (VSS), DRC 0, LVS pass,
                                 mutants 30 of 30 (mutant 28 set aside, see
                                 below), coverage 99.94 % and 99.69 %
   ============================  ======================================================

Lines of the release runs' reports::

   SIGNOFF PASS vaa: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  slack        42 of 42 items passed, 554 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vaa_final: 31 passed; not applicable: rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed, 285 s
   PASS  mutants      2 of 2 items passed, 1635 s
   vaa_final mutants: 100 % (at least 85), 30 of 30 caught (3 others proved equivalent, 1 set aside)

In the ``make signoff`` run the final revision's mutant check read 29 of 30
(96.7 %): mutant 28, the request term of the first pass of lane 0's
arbiter loop stuck at 0, survived because its equivalence proof ended
without an answer. In the release run the same change was set aside and
all 30 drawn were caught. The change is equivalent by reading
(*Virtual-array assembler: verification plan*, section 4.2).

The views' worst slacks of both revisions are committed as
``runs/views_vaa.txt`` and ``runs/views_vaa_final.txt`` (generated by
``scripts/view_summary.py`` from the build's reports).

9.3 Kit DRC with its extra rules
--------------------------------

The kit's extra-rule deck (``sg13g2_maximal``) ran in its flat mode over 24
windows of 445.5 x 335.5 um with a 40 um margin on the release 1.2 GDS of
both revisions, in the release checkout, with the script's self-test first.
The script was called directly with absolute paths and 4 (base) or 8 (final
revision) workers, because with ``build`` a link and a relative output
folder every window of its self-test had failed to save its report (fixed
in ``f550a27``). The final revision's first run, with 3 workers, was
stopped after 6 windows and started again with 8. Each window took 14 to 23
minutes beside the release runs.

.. table:: Extra-rule deck in windows, release 1.2 GDS

   ==========  ================  ==============  ==============
   Revision    Windows finished  Windows failed  Markers kept
   ==========  ================  ==============  ==============
   base        24                0               0
   final       24                0               0
   ==========  ================  ==============  ==============

The kit's full deck with its tables (``make drc-extra``) was not run on the
release 1.2 GDS; its release 1.1 results stand in section 8.5.

10 Release 1.3
==============

10.1 Changes since release 1.2
------------------------------

No function changed: the RTL, the base bench, its model and the final
revision's patches are those of release 1.2 and stand in the locked set. The
flow changed as follows, each recorded in *Virtual-array assembler: base
layers fit for a metal change* (``runs/base_layers.rst``).

* Both floorplans read the release 1.2 base's die, rows, pins, macros and
  feedthrough registers from the held abstract, and the base's sign-off
  configuration has a ``[frozen]`` section on it (``df9f520``).
* Spare cells in 101 (base) and 105 (final) clusters (``3992a07``).
* The feedthrough hop is kept from timing-driven placement's buffering and
  gets a repeater east of the west guide (``08dfc93``), and each
  ``ftout_data`` port is driven through a delay cell (``19bb705``).
* Placement judges its routes against the capacity that global route holds
  back (``5fed916``), and the rails' via stacks to TopMetal1 take eight
  cuts across the strap (``c952cf7``).
* The metal-only change stage ``make eco-metal`` (``2e5e2c5``).

10.2 Runs
---------

Release 1.3 was built in a clean checkout of commit ``2e5e2c5``, with an
empty ``build`` folder, by one ``make signoff SIGNOFF_FLAGS=--record``
(22:14 to 23:20), whose figures commit ``a16493a`` put into
``runs/signoff.csv``. The same checkout, moved to ``a16493a`` (documents and
the record only), was then judged by ``signoff run --release`` on both
configurations side by side (23:21 to 23:59). CI ran on a fresh clone of
``2f13c57`` beside the first half of the build.

.. table:: Runs of the release 1.3 build

   ============================  ======================================================
   Run                           Result
   ============================  ======================================================
   ``vaa``, ``make signoff``     SIGNOFF PASS, 30 passed (frozen against the held
                                 abstract among them), record written
   ``vaa``, own checks           four-state (RTL and netlist), scan shift through eight
                                 chains (5,748 flip-flops), floorplan with 101 spare
                                 flip-flops off the chains, feedthrough, pins,
                                 utilisation (50.4 %), register skew (0.156 ns),
                                 frozen against the held abstract, the views' timing
                                 (no negative slack in 12 checks) and the spare check
                                 (141.4 um at most) passed
   ``vaa``, ``--release``        SIGNOFF PASS, 31 passed (frozen with 0 changes and
                                 record among them): setup +0.317 ns, hold
                                 +0.075 ns, IR drop 2.11 %, DRC 0, LVS pass, mutants
                                 30 of 30, coverage 99.94 % of lines and 99.69 % of
                                 branches
   ``vaa_final``, ``make         SIGNOFF PASS, 30 passed (frozen against the base
   signoff``                     among them), record written
   ``vaa_final``, own checks     four-state, scan shift through eight chains (6,870
                                 flip-flops), floorplan with 105 spare flip-flops,
                                 feedthrough, pins, frozen, the views' timing and the
                                 spare check (140.7 um at most) passed; utilisation
                                 58.1 % and register skew 0.197 ns failed
   ``vaa_final``, ``--release``  SIGNOFF PASS, 31 passed (frozen with 0 changes and
                                 record among them): setup +0.362 ns, hold
                                 +0.082 ns, IR drop 2.03 %, DRC 0, LVS pass, mutants
                                 29 of 30 (mutant 28 undecided), coverage 99.94 %
                                 and 99.69 %
   ============================  ======================================================

Lines of the release runs' reports::

   PASS  frozen       5 of 5 items passed, 420 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vaa: 31 passed; not applicable: rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed, 383 s
   PASS  mutants      2 of 2 items passed, 2015 s
   SIGNOFF PASS vaa_final: 31 passed; not applicable: rebuilt, levels, faults

The final revision's mutant 28 survived in both runs, as in the ``make
signoff`` run of release 1.2 (*Virtual-array assembler: verification
plan*, section 4.2).

The own frozen check against the held abstract, run by hand on the final
revision's routed DEF of the release build, passed (767 signal pins, 14
macros and 288 registers compared). The views' worst slacks are committed
as ``runs/views_vaa.txt`` and ``runs/views_vaa_final.txt``, the spare
tables as ``runs/spares_vaa.rst`` and ``runs/spares_vaa_final.rst``, and the
pictures of the routed block and of its spares from the same build.

10.3 Kit DRC with its extra rules
---------------------------------

The kit's extra-rule deck (``sg13g2_maximal``) ran in its flat mode over 24
windows of 445.5 x 335.5 um with a 40 um margin on the release 1.3 GDS of
both revisions, from the release checkout with absolute paths, six workers
each, the script's self-test first (which kept its fault once). Each window
took 17 to 25 minutes beside the other revision's run.

.. table:: Extra-rule deck in windows, release 1.3 GDS

   ==========  ================  ==============  ==============
   Revision    Windows finished  Windows failed  Markers kept
   ==========  ================  ==============  ==============
   base        24                0               0
   final       24                0               0
   ==========  ================  ==============  ==============

The kit's full deck with its tables (``make drc-extra``) was not run on the
release 1.3 GDS; its release 1.1 results stand in section 8.5.

11 Not checked
==============

Sign-off's DRC ran without the kit's extra rules and without density, as a
block of over 10,000 cells may, and the SRAMs are black boxes to its DRC and
LVS. The kit's full deck ran outside it (section 8.5); its extra-rule deck
ran only in windows, where a rule whose context crosses a window's edge by
more than the 40 um margin is judged on clipped shapes. In the
rtl check of the release 1.2 build, the next states of 287 of 5,748
registers (base) and 288 of 6,870 (final revision), and in that of the
release 1.3 build 288 of 21,626 and 290 of 24,992 compare points, rest on 64
random runs of 20,000 cycles rather than a proof. The figures of layout J in sections 1 to
4 hold for the first outline only.

11 Release 1.4
==============

11.1 Changes since release 1.3
------------------------------

Release 1.4 makes change level 1 (``CTRL.DRIFT_HOLD`` and the change level
in ``ID``) in both revisions. The base's layout is release 1.3's, rebuilt
from its commit to the same DEF digest, with the change made in metal and
vias alone; the final revision is rebuilt by its flow from the changed RTL.
The change is recorded in *Virtual-array assembler: change level 1 in the
base's metal* (``runs/change_level1.rst``).

* RTL and interface (``6320c92``, ``b448330``), bench and verification plan
  (``579cd79``).
* The layout flow's start rebuild, metal-only stage with held nets and DEF
  splice, and the hand-off stage of each revision (``f89bb94``), the change
  script and the base's ``[frozen]`` section on release 1.3's routed DEF
  (``b799b2d``), the records' scripts (``d886415``), the clock report of
  the metal-only stage (``14fd47a``) and the synthesised netlist as a
  prerequisite of sign-off (``0dbb548``).

11.2 Runs
---------

Release 1.4 was built in a clean checkout of commit ``0dbb548`` with an
empty ``build`` folder by one ``make signoff SIGNOFF_FLAGS=--record``
(05:23 to 07:22). A first build of ``b448330`` stopped in the base's
sign-off: size, equiv and gatesim found no ``files.synth``, because the
base's layout no longer made make synthesise the base; ``0dbb548`` names
the netlist as a prerequisite. The base's record commit ``86e769d`` put its figures into
``runs/signoff.csv`` once the base's run had ended. To let the final
revision's release run start earlier, its figures were taken from the
sign-off run of the working build, whose final DEF equals the release
build's, into ``1b417dd``; the release build's ``make signoff`` later wrote
a ``runs/signoff.csv`` identical to that commit's. ``signoff run --release``
judged each configuration at its record commit, in a checkout of its own
that shares the release build's folder. CI ran on a fresh clone of ``0dbb548`` beside the build.

.. table:: Runs of the release 1.4 build

   ============================  ======================================================
   Run                           Result
   ============================  ======================================================
   ``vaa``, ``make signoff``     SIGNOFF PASS, 30 passed (frozen against release 1.3's
                                 routed DEF among them), record written
   ``vaa``, own checks           four-state (RTL and netlist), scan shift through eight
                                 chains, floorplan with 101 spare flip-flops off the
                                 chains (one in use), feedthrough, pins, utilisation
                                 (50.4 %), register skew (0.156 ns), frozen against
                                 the held abstract, the views' timing (no negative
                                 slack in 12 checks) and the spare check (141.4 um;
                                 Manhattan 181.4 um) passed
   ``vaa``, ``--release``        SIGNOFF PASS, 31 passed at ``86e769d`` (frozen with
                                 0 cells added, removed, resized or moved and 32 nets
                                 rerouted, and record among them), 06:14 to 07:04
   ``vaa_final``, ``make         SIGNOFF PASS, 30 passed (frozen against the base
   signoff``                     among them), record written
   ``vaa_final``, own checks     four-state, scan shift through eight chains,
                                 floorplan with 106 spare flip-flops, feedthrough,
                                 pins, frozen, the views' timing (no negative slack in
                                 12 checks) and the spare check (142.5 um; Manhattan
                                 188.5 um) passed; utilisation 58.7 % and register
                                 skew 0.195 ns failed, as listed in
                                 ``signoff/pending``
   ``vaa_final``, ``--release``  SIGNOFF PASS, 31 passed at ``1b417dd`` (frozen against
                                 the base with 0 changes, and record among them),
                                 06:47 to 07:46
   CI, fresh clone of            11 passed, 0 failed, 45.5 minutes beside the release
   ``0dbb548``                   build (aim 20 minutes)
   ============================  ======================================================

The base's sign-off figures: setup +0.317 ns, hold +0.0745 ns, IR drop
2.11 %, DRC 0 markers, LVS pass, coverage 99.94 % of lines and 99.69 % of
branches, mutants 30 of 30 and 20 of 20 in control logic. Its frozen check
gave 0 cells added, removed, resized or moved and 32 nets rerouted, every
one listed by the change. The rtl check proved 5,461 of the 5,749
registers' next states against the changed RTL; 288 rest on random runs,
as in release 1.3. Equiv proved every register against the changed RTL's
synthesis, and gatesim passed every run on both netlists.

The final revision's ``make signoff`` figures: setup +0.221 ns, hold
+0.087 ns, IR drop 2.15 %, DRC 0 markers, LVS pass, coverage 99.94 % of
lines and 99.69 % of branches, mutants 30 of 30 and 20 of 20 (the draw
changed with the RTL; mutant 28 of the earlier draw is no longer drawn),
and 6,583 of 6,871 registers proved by the rtl check. The flow's own routed
summary of the final revision reads a worst setup of -0.056 ns at the
views' RC corners, on paths from ``scan_en`` to the ``SCE`` pins of
``cfg_clk`` registers under the flow's constraints with scan enable free;
sign-off's modes and the views time them otherwise and show no negative
slack.

Lines of the base's release run::

   PASS  frozen       9 of 9 items passed, 706 s
   PASS  mutants      2 of 2 items passed, 2399 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vaa: 31 passed; not applicable: rebuilt, levels, faults

Lines of the final revision's release run::

   PASS  frozen       5 of 5 items passed, 579 s
   PASS  mutants      2 of 2 items passed, 2537 s
   PASS  gatesim      24 of 24 items passed, 3493 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vaa_final: 31 passed; not applicable: rebuilt, levels, faults

The kit's extra-rule deck ran on the changed GDS of both revisions in 24
windows (``make drc-tiles`` and ``make final-drc-tiles``, on the working
build whose final DEF equals the release build's): every window finished,
0 markers kept on each.
