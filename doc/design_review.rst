.. ===========================================================================
.. design_review.rst : failing cases found in the plan and their fixes
.. ===========================================================================

=======================================
Virtual-array assembler: design review
=======================================

The plan of the block went through two reviews. Each failing case that was
found is listed below with its severity, the change made to the plan (or the
reason for none) and the run or check that is meant to show the fix. The plan
itself is given in *Virtual-array assembler: design specification*.

1 Severity
==========

Two severities are used.

.. table:: Severity levels

   ========  ================================================================
   Severity  Meaning
   ========  ================================================================
   serious   the block would break its interface, lose or mix data, or miss
             a timing, latency or throughput target
   minor     the effect is narrow, or it is settled by stating a limit
   ========  ================================================================

2 First review
==============

The first review covered the latency budget, the read path, the slot rules,
the resets, the drift estimator, the floorplan and the power feed.

.. table:: First review

   ====  ======================================  ========  ======================================  ==============================
   Id    Failing case                            Severity  Fix                                     Covered by
   ====  ======================================  ========  ======================================  ==============================
   R1    The head's last sample can wait two     serious   Budget set for the worst case. Motion   Bench workload run, figure
         edges for its grant. With a separate              product and phase sum share one carry-  ``head_latency_cycles`` at
         SRAM read register and calibration                save stage. Completion issues the head  most 14. Pipeline model.
         writes stalling the lanes, the first              read at the edge of the last write,
         beat came at E15 or E16.                          with forwarding. Egress pins driven
                                                           from the read-data registers.
                                                           Calibration writes only while stopped.
                                                           Worst case E13.
   R2    The 512 x 32 read takes 6.64 ns at      serious   Read data registered beside each bank.  Placed slow-corner timing of
         slow, which leaves about 0.9 ns for a             Output buffer of four entries.          the read path. Bench figure
         3:1 select across a 685 um bank and a                                                     ``vector_cycles`` at most 96.
         750 um route south, about 0.19 ns
         short. A two-entry output buffer
         behind the added stage gives 97 cycles
         a vector.
   R3    A timed-out head slot is read while a   serious   The ``seq`` field travels with the      Bench timeout run. Message
         late device's samples are still in a              sample and the window is checked again  model.
         lane. They land after the slot is                 at the write stage. A sample for a
         cleared, count towards detection                  released or draining slot is not
         ``HEAD`` + 32 and release it early                written and not counted in the slot,
         with foreign data. A duplicate at the             and ``CNT_LATE`` counts it.
         end of a normal release does the same.
   R4    ``rst_n`` alone during traffic          serious   Every datapath register sits in the     Bench reset run.
         restarted ``HEAD`` while the devices              ``clk`` domain behind the bridge.
         were at sequence 77, and the register             After ``rst_n``, ``RUN`` is 0 and
         file read back values that the                    ingress is held until software writes
         datapath did not use.                             ``START_SEQ`` and sets ``RUN``.
   R5    A device repeats a channel. Its count   serious   A 49th sample is written but not        Bench duplicate run.
         reaches 48 early, the true last                   counted and sets the incomplete flag.
         channel is dropped as a 49th, and beat            The interface states that a duplicate
         47 carries a stale word with the                  replacing a lost sample cannot be
         incomplete flag clear.                            found by counting.
   R6    The drift table switched when the       serious   First-detection number in the           Bench drift run.
         CORDIC finished, so a device running              references' ``TUSER``, two tables
         ahead had its frame f+1 detections                selected by ``seq``, references held
         corrected with the old table.                     only while the accumulators are in
         References under the window held                  use, frame timeout, saturating sums.
         ports. A device without references
         froze the frame or wrapped its sums. A
         frame without detections never retired
         the old table.
   R7    The bank rows leave about 390 um of     serious   Calibration SRAMs in the north corners  First floorplan, global-route
         height for five bands. The gaps hold a            with the ingress pins between them.     congestion map, utilisation
         third of the placeable area but were              Gaps and margins are placement          from the floorplan check.
         planned for wiring only, which put the            regions, and their sizes are derived
         bands at about 70 % (76 % in the final            from the area.
         revision).
   R8    ``cfg_rst_n`` asserting while the       minor     The bridge's address and data           Bench ``cfg_clk`` reset run.
         ``clk`` side captures a calibration               registers have no reset, so a transfer
         write changed the address and data                is done whole or not at all.
         under it.
   R9    ``LANES`` = 3 puts devices 0 and 3 on   minor     Declared an area trial only.            Synthesis run record of the
         lane 0, so the throughput stays that                                                      three-lane trial.
         of two lanes.
   R10   A calibration reload during traffic     minor     Calibration accesses only while         Bench stop and restart run.
         mixes old and new phases over about 45            ``IDLE``, otherwise ``csr_err``.
         vectors and stalls the lanes.
   R11   The static IR drop could not be judged  minor     Feed points where the chip's TopMetal2  Sign-off IR-drop check with
         without the chip's feed pitch.                    straps, one VDD and one VSS every 150   those crossings as sources.
                                                           um, cross the block's TopMetal1 pins.
   ====  ======================================  ========  ======================================  ==============================

3 Second review
===============

The second review went through the plan after the fixes of section 2, looking
for cases that still held. Each of them was fixed in the plan.

.. table:: Second review

   ====  ======================================  ========  ======================================  ==============================
   Id    Failing case                            Severity  Fix                                     Covered by
   ====  ======================================  ========  ======================================  ==============================
   R12   The slot timeout ran while the radar    serious   The counter runs only while a slot in   Bench timeout run with an idle
         was idle. Empty head slots were                   the window holds a counted sample or a  gap.
         released at every expiry, ``HEAD``                port is held ahead of the window, and
         passed the next frame's first                     restarts when ``HEAD`` advances.
         detection, and that frame was dropped
         as stale.
   R13   Rotation can raise a component by up    serious   17 bits kept after the complex sum, a   Bench workload run with full-
         to 1.414, but the complex sum was                 17 x 12 gain multiply, saturation only  amplitude samples.
         rounded to 16 bits before the gain. I             at the end.
         = Q = 30,000 at 45 degrees wrapped Q
         from 42,426 to -23,110 and gave the
         wrong sign after a gain of 0.5.
   R14   Clearing and setting ``RUN`` left the   serious   A defined stop. Ingress held and        Bench stop and restart run.
         old arrival counts, so a restart that             emptied, lanes drained, a vector in
         reused a slot released mixed vectors              read-out sent whole, then all slot and
         as complete.                                      estimator state cleared and ``IDLE``
                                                           set. Calibration access and restart
                                                           only while ``IDLE``.
   R15   An asynchronous assertion of ``rst_n``  serious   The clk domain's reset acts             Structure of the RTL, in which
         could move an enabled calibration                 synchronously on control registers, so  every ``clk`` register that
         SRAM's address inside its setup and               SRAM pins change only at clock edges.   reaches an SRAM pin resets
         hold window and disturb contents that                                                     synchronously. The bench reset
         must survive.                                                                             run checks that the contents
                                                                                                   survive, but no simulation can
                                                                                                   show the electrical hazard.
   R16   When device 0 missed its references at  serious   If device 0 is incomplete, every entry  Bench drift run.
         a frame timeout, the other devices got            keeps its previous value and
         a drift relative to a zero angle.                 ``STATUS.KEPT`` is set (receiver 0 of
                                                           device 0 in the final revision).
   R17   ``rst_n`` cleared all 288 feedthrough   minor     The feedthrough registers have no       Bench reset run, in which the
         registers, so the capture bus between             reset and no clock gate.                bus keeps its data and its
         two other blocks lost data during the                                                     two-cycle latency.
         assembler's reset.
   ====  ======================================  ========  ======================================  ==============================

4 Review of the implementation
==============================

A review of the RTL after the freeze found one more case, and the bench run
written for its fix found a second one. Both were fixed in the RTL of the
register port.

.. table:: Review of the implementation

   ====  ======================================  ========  ======================================  ==============================
   Id    Failing case                            Severity  Fix                                     Covered by
   ====  ======================================  ========  ======================================  ==============================
   R18   The register port's view of the clk     serious   The access logic reads the view         Bench reset run, with an
         reset asserts asynchronously with                 through a two-stage synchroniser on     access in flight as ``rst_n``
         ``rst_n`` and fed the D logic of three            ``cfg_clk``. The request is no longer   asserts at several offsets
         registers. With an access in flight               gated by the view, because the clk      from the ``cfg_clk`` edge, and
         and ``rst_n`` falling inside a                    side serves a request only once it has  the first access after the
         ``cfg_clk`` edge's setup and hold                 seen it low since its reset.            clk domain leaves reset.
         window, they could resolve                                                                Sign-off crossing check, which
         differently or go metastable.                                                             finds ``rst_n`` reaching only
                                                                                                   the reset synchronisers.
   R19   With the view synchronised, a 10 ns     serious   After its release the clk side serves   Bench reset run, with accesses
         ``rst_n`` pulse just after an access              a request only once it has seen the     cut by pulses of 10 ns at six
         was sampled let the clk side leave                request low for 10 cycles in a row.     offsets and four points of the
         reset before the port's view asserted.            A request raised after a short pulse    access.
         The clk side then performed the                   reaches it within 59 ns of its
         request that the port raised, while               release, and the first request after
         the port answered ``csr_err``. A                  a full release no sooner than 116 ns.
         settings write kept its value and a
         calibration write landed on word 0.
   ====  ======================================  ========  ======================================  ==============================

5 Review of the final revision
==============================

The final revision (per-receiver drift, *Virtual-array assembler: design
specification*, section 11) was reviewed in the same way, from the
requirements and the changed plan. The select at G+1 was found to fit beside
the calibration read with several ns to spare, the head latency stays at 13
cycles, and a receiver running ahead, a device lagging by a frame and a stop
during the close held. The rows below are the cases that failed.

.. table:: Review of the final revision

   ====  ======================================  ========  ======================================  ==============================
   Id    Failing case                            Severity  Fix                                     Covered by
   ====  ======================================  ========  ======================================  ==============================
   R20   One receiver one reference short held   serious   A frame also closes once every device   Directed run of the final RTL:
         frame f open until ``FRAME_TIMEOUT``              is complete or holds a reference of a   entry 14 one reference short,
         (65,536 cycles). Every port stalled on            later frame at its port, since ports    ports held 272 cycles instead
         its first frame f+1 reference for                 deliver in order. The timeout stays     of 50,665, vector period 97
         about 56,000 cycles, and the vector               for a device that sends nothing.        cycles instead of 583.
         period rose from 96 to about 658
         cycles.
   R21   A frame of more than 128 detections     minor     Limit stated: a frame holds at most     Stated in *interface*, section
         takes the previous table from its                 128 detections, in both revisions.      3.5.
         129th detection on, without a flag.
   R22   The close of 16 entries takes 289       minor     Close time stated, and a frame must     Stated in *interface*, section
         cycles, so at full load the next                  hold at least 4 detections (384         7.
         frame's references wait when a frame              cycles) at full load. The period
         holds 1 to 3 detections.                          with references is stated as well.
   R23   The utilisation of 54 % did not         minor     Derived again from the synthesized      Final revision's layout and
         follow from the plan's own figures.               and routed sizes of both revisions.     own utilisation check.
   R24   Reading the 16 ``DRIFT_RX`` registers   minor     Limit stated: software reads the table  Stated in *interface*, section
         can straddle a table switch.                      only while no frame closes, or reads    7.
                                                           it twice and compares.
   R25   A receiver without references keeps     minor     Rule stated. The entry keeps its        Stated in *interface*, section
         entry 0, and ``PARTIAL`` does not say             previous value, 0 after ``RUN``.        7.
         which receiver.
   R26   A W1C clear of ``STATUS`` meeting a     minor     A set wins over a clear in the same     Stated in *interface*, section
         set at a frame close had no defined               cycle.                                  6.
         order.
   ====  ======================================  ========  ======================================  ==============================

6 Review of change level 1
==========================

Change level 1 adds ``CTRL.DRIFT_HOLD`` and the change level in ``ID`` to
both revisions, in metal and vias alone in the base (*Virtual-array
assembler: design specification*, section 12). It was reviewed from the
request and the interface, with the release 1.3 netlist at hand. The rows
below are the request and the cases that failed.

.. table:: Review of change level 1

   ====  ======================================  ========  ======================================  ==============================
   Id    Failing case                            Severity  Fix                                     Covered by
   ====  ======================================  ========  ======================================  ==============================
   R27   Software cannot keep the lanes on the   serious   ``CTRL.DRIFT_HOLD``: a close while it   Bench ``drifthold`` run, both
         last good drift table through a known             is 1 keeps the table, as one without    revisions. Sign-off rtl and
         disturbance, and cannot tell parts                device 0. ``ID`` bits [7:4] read 1.     equiv checks of the changed
         with the change from those delivered.             Base in metal with spare cells, final   base netlist; frozen check
                                                           revision in its RTL.                    against release 1.3.
   R28   A write of ``RUN`` = 1 during a run     serious   A write with ``RUN`` = 1 while ``RUN``  Bench ``drifthold`` and
         ended with ``csr_err``, so software               = 1 is accepted and starts nothing.     ``registers`` runs.
         could set ``DRIFT_HOLD`` during a run             It is refused during a stop only.
         only by stopping it.
   R29   A write of ``DRIFT_HOLD`` in the cycle  minor     The close uses the old value, and the   Stated in *interface*, sections
         of a close had no defined outcome.                new one holds from the next close.      3.5.1 and 6; bench
                                                                                                   ``drifthold`` run.
   R30   A held close that also lacks device 0   minor     Stated: ``KEPT`` reports every close    Stated in *interface*, section
         sets ``KEPT`` as a held one does.                 that kept the table, and software       3.5.1.
                                                           knows the hold it set.
   ====  ======================================  ========  ======================================  ==============================

7 Status
========

The last column names the run or check that shows each fix. Every bench run
named there passed on the committed RTL of its revision (seeds 1 to 3), with a
vector period of 95.86 cycles without references and a head latency of 13
cycles. Both Murphi models ran without error in the first pass and were not
run again. The full sign-off of the current base layout passed slack on the
bank read path (R2), the static drop at the chip's feed points (R11, 1.44 % on
VSS), the crossing check (R18) and the bench (R19); that of the final revision
passed the same and its frozen check. R9 is recorded in the synthesis record.
R20 rests on a directed run and on the final bench's ``rxahead`` run; R21 to
R26 are settled by the stated rules and limits.

Two rows rest on more than a run. R15 rests on the structure of the RTL,
because a simulation cannot show the electrical hazard of an address that
moves inside an SRAM's timing window. R5 leaves one case open by design. A
duplicate that replaces a lost sample reaches the count of 48 and is released
as complete, and this limit is stated in *Virtual-array assembler: interface*,
section 3.4.
