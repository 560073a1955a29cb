.. ===========================================================================
.. protocol.rst : slot protocol rules settled by model checking
.. ===========================================================================

==========================================
Virtual-array assembler: slot protocol
==========================================

A detection sample is judged twice against ``HEAD``. The ingress check decides
whether the sample may enter a lane, and the write stage, about eight cycles
later, decides whether it is written and counted. Between the two the head can
advance, so only the second judgement owns the slot. The rules below complete
the interface specification, sections 3.4 and 6, and were settled with the
two Murphi models of the slot protocol. The sizes those models check, and what
they leave out, are given in the model notes.

1 Normal operation
==================

A sample reaches the write stage with its device, sequence number, channel and
Doppler bin. Slot ``seq`` mod 32 holds a 6-bit count per device, an incomplete
flag and the Doppler bin of its first counted sample. The write stage handles
a sample as follows, with ``dist`` = (``seq`` - ``HEAD``) mod 256.

.. table:: Write-stage outcome

   ==============================================  ==========================================
   Condition                                       Outcome
   ==============================================  ==========================================
   ``dist`` 32 or more                             late: not written, not counted
   ``dist`` = 0 and the head's read-out has begun  late: not written, not counted
   the device's count is 48                        written, not counted, incomplete flag set
   otherwise                                       written and counted
   ==============================================  ==========================================

The head slot is complete when every device's count is 48, including a count
that reaches 48 at the current edge. The first read is then issued at the
same edge as the last counted write, and the bank forwards the written word to
it. Beats 1 to 47 follow one a cycle while the egress buffer has room. The
slot is cleared and ``HEAD`` advances one cycle after the last read. The next
read-out can begin in the cycle after the advance.

2 Rules settled by the models
=============================

Each rule below was switched off in a model, and the model then failed as
shown.

.. table:: Protocol rules and the failure each one prevents

   ===  ====================================  =================================================
   No.  Rule                                  Failure without it
   ===  ====================================  =================================================
   1    The write stage checks the window     A sample that was in the window at ingress is
        again against the current head.       written after the head has moved past it, into
                                              the slot's next detection.
   2    The head's own samples are late once  A sample accepted for a channel that has already
        its read-out has begun.               been read is counted, then cleared with the slot,
                                              and is lost without ``CNT_LATE``.
   3    The timeout counter runs while a      With ``START_SEQ`` behind the devices, every port
        port is held ahead of the window.     is held, no slot has a count and nothing is ever
                                              released.
   4    The first read of a slot takes the    The macro returns an undefined word for the
        word written at the same edge from    channel written last, in a vector released as
        the forwarding register.              complete.
   5    A read is issued only while the       A beat arrives at a full buffer and is lost.
        buffered beats and the beats in the
        read pipeline number fewer than
        four.
   ===  ====================================  =================================================

3 Timing assumption
===================

The sequence number is judged modulo 256 against a window of 32. A sample that
was in the window at ingress is late after one head advance, and it would
alias back into the window only after 225 advances while it is in its lane.
The lane takes about eight cycles and a release takes at least 49, so at most
one advance can happen meanwhile. The message model allows two and finds the
aliasing error when it allows seven, which is the corresponding bound for its
eight sequence numbers.

4 Special cases
===============

4.1 Duplicate ahead of a missing sample
---------------------------------------

The message model found that a duplicate need not replace a lost sample to be
missed by counting. If a device sends one channel twice before its last
distinct sample of the detection, the count reaches 48 early. Once all other
devices are complete, the vector is released without the incomplete flag.
The duplicate's channel holds the later of its two words, and the channel not
yet received holds an undefined word. When that sample arrives after the
read-out has begun it is late and counted in ``CNT_LATE``. When it arrives
before, it is written as a 49th sample, its word replaces the undefined one
and the incomplete flag is set. The interface specification's statement on
duplicates, section 3.4, therefore covers a sample that is lost or that has
not yet arrived.

4.2 Other cases at one edge
---------------------------

The table lists the remaining cases where a release meets another event at one
edge.

.. table:: Events at the release edge

   =============================================  =================================================
   Case                                           Outcome
   =============================================  =================================================
   completion and timeout expiry                  released as complete; ``CNT_TIMEOUT`` is not
                                                  incremented
   timeout release and the slot's first counted   the counted sample's Doppler bin is carried by
   sample                                         every beat, beat 0 included
   release and a 49th sample of the head          the incomplete flag is set in time for beat 47
   release and a counted sample of a channel      the beat carries the written word (forwarded)
   read by beat 0
   ``RUN`` = 0                                    no read-out begins; one that has begun is sent
                                                  whole
   =============================================  =================================================

5 Bench tests
=============

Each counterexample becomes a test of the block's testbench. The tests below
follow from the models.

.. table:: Tests taken from the models

   ========================  =====================================================================
   Test                      Stimulus and expected result
   ========================  =====================================================================
   duplicate ahead           device 0 sends channel 0 of detection S twice, then channels 1 to
                             46; devices 1 to 3 send all 48. Vector S leaves without the
                             incomplete flag; channel 47 of device 0 is not checked. Channel 47
                             then sent is counted in ``CNT_LATE``.
   late after advance        a sample of the head detection leaves ingress in the cycle the head
                             advances. It is counted in ``CNT_LATE`` and no word of the next
                             detection changes.
   head late under read-out  a sample of the head detection reaches its slot after beat 0 of a
                             timeout release. It is counted in ``CNT_LATE``.
   held start                ``START_SEQ`` = S and every device starts at S + 40. The timeout
                             releases empty incomplete vectors until the ports are admitted.
   last write forwarded      the last counted sample of a detection is channel 0. Beat 0 carries
                             its word.
   back-pressure             ``egr_tready`` held at 0 for 200 cycles during a read-out. Every
                             beat arrives once and in order.
   ========================  =====================================================================
