.. ===========================================================================
.. timeouts.rst : slot and frame timeout mends of release 1.6
.. ===========================================================================

==============================================================
Virtual-array assembler: slot and frame timeouts, release 1.6
==============================================================

Release 1.6 mends three defects of the slot and frame timeouts in the RTL of
both revisions, adds a test of each to the testbench, restores three checks
of CI and the flow, and lays out both revisions once for it. The base
revision is laid out from its RTL by its own flow, since the mends need new
logic and the base no longer takes a change in metal alone.

1 Defects and causes
====================

Each defect shows at the ports of the release 1.5 RTL, as listed below. The rules are those of *Virtual-array assembler: interface*.

.. table:: Defects of the timeouts in release 1.5

   ===========================  =================================  ===============================================
   Defect                       Rule                               Cause in release 1.5
   ===========================  =================================  ===============================================
   a restart sends one beat of  3.1, 3.4, 3.7: a stop leaves no    ``vaa_tracker`` cleared its slot timer only at
   the stopped run's head,      old arrival, the timer restarts    ``start`` or an advance. A stop left the count
   counted in ``CNT_VECTORS``   when ``RUN`` is set, 48 beats a    in place, and in the cycle of ``start``, with
   and ``CNT_TIMEOUT``          vector                             ``RUN`` already 1, the release term took the
                                                                   expiry from it and issued the first read of the
                                                                   old head before ``HEAD`` was loaded
   ``SLOT_TIMEOUT`` = 1         3.4: the timer runs only while a   the timer's run term was a register loaded from
   releases an empty vector     slot holds a counted sample or a   the window of the cycle before, so after an
   after each timeout release   port is held                       advance (and after ``RUN`` fell) the timer
                                                                   counted one cycle with nothing counted or held.
                                                                   At 1 that expired the next, empty head; at other
                                                                   values the next timeout expired a cycle early
   ``FRAME_TIMEOUT`` lowered    3.5: the frame closes when         ``vaa_drift`` compared its timer with
   in an open frame is ignored  ``FRAME_TIMEOUT`` cycles have      ``FRAME_TIMEOUT`` for equality, so a timer past
   for 2^20 cycles              passed since it opened             the new value ran on until its 20 bits wrapped
   ===========================  =================================  ===============================================

2 Mends
=======

The slot timer is held at 0 while ``RUN`` is 0 and cleared at each advance,
and it counts a cycle when the same cycle's slot counts or ports show a
counted sample or a held port. The frame timer's close compares as at least,
and the timer stops at 2^20 - 1, so a value written below the cycles passed
closes the frame at once, also after the timeout was off for longer than
2^20 cycles. The final revision's RTL patch carries the same lines. The
other counters of the block (event counters, fill levels of the ingress and
egress buffers, CORDIC iteration, the register bridge's and arming counters,
calibration address) compare only with constants and are cleared by the
stop or by reset, so none has either cause. The new paths have about 1 ns of
setup slack at the views' slow corner in a trial layout of the final
revision (slot timer +1.00 ns, frame timer +1.26 ns).

3 Tests
=======

Each defect has a part of an existing run of the testbench (verification
plan, section 2.3), so the run counts stay at 11 and 12. Each part was run
on the release 1.5 RTL and on the mended RTL with sign-off's bench build for
seed 1, in both revisions. The lines below are those of the base unless the
final revision's differ.

.. table:: Parts on the release 1.5 RTL and on the mended RTL

   =====================  ======================================================  ===================
   Run and part           Release 1.5 RTL                                         Mended RTL
   =====================  ======================================================  ===================
   ``stop`` ``restart``   50 mismatches in both revisions: ``vector 243 out of    pass, both
                          order, expected 64``, ``1 beats left within 200         revisions
                          cycles of the restart``, ``register 15 reads
                          00000002, expected 00000001`` after each of 8 of 8
                          restarts, and a beat of the old head at 2 of the 30
                          sweep steps
   ``timeout``            6 mismatches in both revisions: ``SLOT_TIMEOUT 1: 1     pass, both
   ``slottimer``          vectors released after vector 174 with nothing          revisions
                          counted``, ``HEAD 176 after vector 174, expected
                          175``, and at 2, 9 and 300 a lone sample released one
                          cycle later after ``RUN`` than after an advance
   ``drift``              base 8 mismatches: ``ports 0 to 2 still held 300        pass, both
   ``frametimeout``       cycles after FRAME_TIMEOUT = 1000 was requested, frame  revisions
                          226 open for 3412 cycles``, ``STATUS`` and the drift
                          registers read 0; final revision 20 mismatches, the
                          same with 1200 cycles and the 16 entries
   =====================  ======================================================  ===================

On the mended RTL sign-off's bench check passed 15 of 15 items on the base
and 16 of 16 on the final revision, and the simulator passed every run and
part for seeds 1 to 3 in both. No existing check changed its outcome. A lone
sample released after ``RUN`` now leaves 12 cycles plus ``SLOT_TIMEOUT``
after its transfer, as one after an advance does; in release 1.5 it left
one cycle later.

4 Checks of CI and the flow
===========================

The placed check of CI runs every check of the timer's setup report and
reads it line by line (tools' notes, section 5). Its recipe had looked for
the plural messages alone, and its list of checks left out input ports
without a delay, so one port without a delay and one unconstrained endpoint
passed. A case of two flip-flops in ``tests/cases`` now fails it with
``FAULT input port b has no delay`` and ``FAULT 1 unconstrained endpoint``,
as do a misspelt port, removed output delays and removed input delays on a
placed DEF of the base, which itself passes.

The base settings held ``route_setup_margin`` = 0.10 ns, which no script
read, while the routed repair used a margin of 0.05 ns of its own. The
setting now holds 0.05 ns and the repair reads it, so the layout is
unchanged by it.

The final revision's CI lane ran sign-off's lock, design and bench checks
alone. It now runs coverage and mutants too, as the base's lane does.

5 Layouts
=========

Both revisions were laid out once, from their RTL, by one ``make signoff
SIGNOFF_FLAGS=--record`` in a clean checkout of commit ``a36ee59`` with an
empty ``build`` folder (09:10 to 10:14). The base is frozen against the held
abstract (ports, pins and their order, outline, and the places of the 14
SRAMs and 288 feedthrough registers: 0 changes), the final revision against
the base's new frozen DEF (0 changes). Both ended SIGNOFF PASS with 30 checks
passed, and the make exited with an error only for the final revision's
utilisation. The figures are compared with release 1.5 below.

.. table:: Release 1.6 beside release 1.5

   ==================================  ====================  ====================  ====================  ====================
   Figure                              Base 1.5              Base 1.6              Final 1.5             Final 1.6
   ==================================  ====================  ====================  ====================  ====================
   sign-off setup, slow                +0.317 ns             +0.281 ns             +0.252 ns             +0.206 ns
   sign-off hold                       +0.075 ns             +0.093 ns             +0.083 ns             +0.070 ns
   views' worst setup, hold            +0.142, +0.082 ns     +0.132, +0.099 ns     +0.147, +0.062 ns     +0.096, +0.084 ns
   standard-cell area                  830,676 um2           824,262 um2           914,666 um2           928,528 um2
   utilisation (own aim)               50.4 % (50)           50.0 % (50)           55.5 % (54 +- 2)      **56.4 %** (54 +- 2)
   register skew on ``clk`` (0.170)    0.156 ns              0.167 ns              0.212 ns              0.170 ns
   global-route overflow               154 edges, 186        104 edges, 129        230 edges, 320        281 edges, 522
                                       tracks                tracks                tracks                tracks
   power, IR drop                      44.6 mW, 2.11 %       44.5 mW, 2.26 %       47.8 mW, 1.94 %       48.6 mW, 2.33 %
   spares: clusters, cells, reach      101, 808, 141.4 um    106, 848, 140.9 um    107, 856, 142.3 um    104, 832, 140.8 um
   mutants caught                      30 of 30              29 of 30              30 of 30              29 of 30
   ==================================  ====================  ====================  ====================  ====================

The base of release 1.5 was release 1.3's routed layout with the metal-only
change. Its new layout places the netlist of the current RTL with the same
settings, and reads less overflow and area. In the final revision the
synthesised area grew by 277 um2 (0.02 points), but the layout placed and
repaired differently: by class (``runs/area_tables.rst``) setup repair took
0.34 points more, the clock tree 0.25 (2,013 cells against 1,853, with a
skew of 0.170 ns against 0.212), design repair and scan-enable buffers 0.27
and hold cells 0.06. Utilisation therefore misses the own check by 0.4
points, which ``signoff/pending`` lists; no area trial was made, because
each revision was laid out once for this release. The views' worst setup of
the final revision is an egress port path (+0.096 ns at slow), and the
slot and frame timer paths have about 1 ns of slack.

The mutation check of that build left one survivor in each revision, the
frame timer's kept value with bit 1 inverted, which acts only once the
timer has stopped at 2^20 - 1. The ``frametimeout`` part was extended
(commit ``f0c9e1d``) with a frame open for 2^20 cycles, closed by a write of
0xF_FFFF and timed against the lowered-timeout reference to the cycle. On a
hand-made copy of the mutant it fails in both revisions (``ports 0 to 2
moved on 69 cycles after FRAME_TIMEOUT = 0xfffff was requested, 67 after the
lowered timeout``; 234 against 232 in the final revision), and on the RTL it
passes. All runs together now take 5.4 s (base) and 7.7 s (final) of the
40 s that sign-off allows. The release build was repeated from a clean
checkout of that commit: both revisions SIGNOFF PASS, 30 passed, with the same figures and record.

6 Not checked
=============

* The repeated build at ``f0c9e1d`` caught 30 of 30 mutants in both
  revisions, but its draw need not hold the frame timer mutant, which was
  shown caught only on the hand-made copy.
* The kit's extra-rule DRC in windows and the full deck with density were
  not run on the release 1.6 layouts; sign-off's DRC without the extra rules
  passes on both.
* The cycle of the close after a lowered frame timeout is bounded by the
  allowance for a table, except for the saturated case, which is compared
  with the reference close.
* CI was run on a fresh clone of ``a36ee59`` (11 passed, 0 failed, 15.8
  minutes beside the release build), not on the extended bench.
