.. ===========================================================================
.. verification.rst : test plan of the top-level testbench
.. ===========================================================================

==========================================
Virtual-array assembler: verification
==========================================

1 Testbench
===========

The top-level testbench ``vaa_tb`` is written from *Virtual-array assembler:
interface* alone and does not look inside the design. It instantiates the
block once as ``dut`` with its default parameters and drives every port: the
four ingress streams, ``egr_tready``, the register port, both resets and a new
random word on ``ftin_data`` in every ``clk`` cycle. Inputs change 1 ns after
the rising edge of their clock, and outputs are sampled at the edge. The scan
inputs are held at 0.

The expected value of every egress word comes from the reference model
``vaa_model_pkg``, which implements the arithmetic of the interface bit for
bit: the quarter-wave sine table, the rotation with its 17-bit intermediate
and the gain with saturation (section 3.3), the 24-bit sums and the vectoring
CORDIC (section 3.6), and the formation of a drift table at the close of a
frame (section 3.5). The bench keeps its own image of the calibration memory
and the motion steps as written through the register port, computes the drift
table that corrects each detection from the references it sends, and stores
the expected word of every sample it sends.

The bench is deterministic for a given ``+seed`` (default 1). It generates its
stimulus itself and reads no data files.

1.1 Checks made in every run
----------------------------

The following checks run on every cycle of every run.

.. table:: Checks common to all runs

   ==================================  ==================================================
   Check                               Rule
   ==================================  ==================================================
   egress data                         every word of a vector equals the model's word for
                                       the sample that was sent; for a vector with the
                                       incomplete flag only the channels known to have
                                       arrived are compared
   egress order                        vectors leave in sequence order from ``START_SEQ``;
                                       a vector the bench did not expect is an error
   egress user and last                ``seq`` and ``doppler`` constant over a vector,
                                       ``doppler`` of the detection (0 for an empty slot),
                                       incomplete flag 0 before beat 47 and as expected
                                       on beat 47, ``egr_tlast`` on beat 47 only
   release point                       a vector expected complete starts only after all
                                       of its samples were transferred at ingress
   AXI4-Stream                         a beat that is not taken stays valid and unchanged
   feedthrough                         ``ftout_data`` at edge n equals ``ftin_data`` at
                                       edge n-2, from cycle 4 on, through every reset
   reset outputs                       every ``ingN_tready`` and ``egr_tvalid`` is 0 while
                                       ``rst_n`` is low, 0.2 ns after it falls, and until
                                       the second edge after it rises
   stopped ingress                     every ``ingN_tready`` is 0 from power-on, ``rst_n``
                                       or a finished stop until ``RUN`` is written
   register port                       ``csr_ack`` lasts one cycle, comes only for a
                                       request, never during ``cfg_rst_n``, 4 to 16 cycles
                                       after the sampling edge (3 to 16 are accepted);
                                       ``csr_rdata`` is 0 for writes and errors
   release latency                     at most 14 cycles, see section 1.2
   ==================================  ==================================================

1.2 Figures
-----------

Each run prints ``FIGURE head_latency_cycles X``, the largest number of cycles
from the edge that transfers the last sample of a detection to the edge that
takes its first beat. A vector counts only when it is released complete, its
last sample arrived after the previous vector's last beat was taken, and
``egr_tready`` was 1 at every edge in between. A run in which no vector
qualifies fails. The workload run also prints ``FIGURE vector_cycles X``, the
mean number of cycles between the first beats of successive vectors after the
first four, which must not exceed 96.

2 Runs
======

Each run is selected with ``+test=NAME``. The sign-off command adds
``+period_ns`` last, and the bench takes its ``clk`` period from it (default
8.5106 ns). ``cfg_clk`` runs at 25 ns. Every run loads the calibration words of
all 192 channels and the 16 motion steps through the register port before it
starts. The runs and their plusargs are listed below.

.. table:: Runs of the testbench

   ==========================  ==================================  ====================================================
   Plusargs                    Interface rules and review cases    What the run does and checks
   ==========================  ==================================  ====================================================
   ``+test=workload``          2.1, 3.1, 3.3, 3.4; R1, R2, R13     40 detections on all four ports at full rate, each
                                                                   port starting at a random offset, channels in random
                                                                   order and detection boundaries crossed. Full-scale
                                                                   samples (I = Q = 30000 rotated by -45 degrees at gain
                                                                   0.5 gives +21197), gains up to 4095 with saturation.
                                                                   Prints both figures; checks ``HEAD``, ``STATUS`` and
                                                                   all counters.
   ``+test=timeout``           3.4, 6; R3, R12                     Device 3's samples of one detection are missing. The
                                                                   slot timeout (300 cycles) releases it as incomplete,
                                                                   then 48 late samples overtake device 3's queue while
                                                                   the read-out is held; detection head+32 in the same
                                                                   slot must be exact. A second timed-out detection
                                                                   gets its missing device after the vector (stale).
                                                                   Then 3400 idle cycles with ``HEAD`` unchanged and no
                                                                   vector, and one normal detection. ``CNT_LATE`` +
                                                                   ``CNT_STALE`` = 96, ``CNT_TIMEOUT`` = 2. Then, with
                                                                   ``SLOT_TIMEOUT`` = 64, one sweep is made from each
                                                                   port in turn, so that both lanes reach the release
                                                                   edge. A sweep has 17 empty heads, each followed by a
                                                                   complete detection, sent one step earlier, that
                                                                   keeps the timer running. The head's one sample is
                                                                   sent from the sweep's port 46 to 61 cycles after the
                                                                   previous vector's last beat, one cycle later in each
                                                                   of 16 steps. Each head vector carries that sample's
                                                                   ``doppler`` on all 48 beats with the sample's word,
                                                                   or ``doppler`` 0 with the sample counted late or
                                                                   stale. In every sweep the sample's transfer must
                                                                   move by one cycle per step against a fixed release,
                                                                   and the outcome must switch once from counted to
                                                                   late. The last counted step is the one whose sample
                                                                   is counted in the release edge. The counters are
                                                                   cleared before each sweep and checked after it
                                                                   (``CNT_TIMEOUT`` = 17, ``CNT_VECTORS`` = 34).
                                                                   Part ``slottimer`` follows (section 2.3).
   ``+test=reset``             1.1, 2.4, 4; R4, R15, R17, R18      ``rst_n`` falls mid-cycle during traffic, with a
                                                                   register read in flight (ends with ``csr_err``).
                                                                   During reset ``ID`` reads normally and other
                                                                   accesses fail. A write of ``START_SEQ`` sampled at
                                                                   the first ``cfg_clk`` edge after ``rst_n`` rises
                                                                   fails and leaves it 0. Then 192 accesses are cut by
                                                                   ``rst_n`` 0.1, 1, 6, 12.5, 19 and 24.9 ns after the
                                                                   ``cfg_clk`` edge 0 to 3 cycles past the sampling
                                                                   edge. Each point is cut with a read and a write of a
                                                                   random setting and of ``CAL_DATA``, once with
                                                                   ``rst_n`` held until the access ends and once with a
                                                                   pulse of about 10 ns, after which the ``clk`` domain
                                                                   leaves reset before the register port has seen it.
                                                                   Each cut is placed at least 1.5 ns from the ``clk``
                                                                   edges. The request rises at the edge after sampling
                                                                   and the ``clk`` side answers no sooner than two
                                                                   ``clk`` cycles later (four for ``CAL_DATA``), so an
                                                                   access cut before that must end with ``csr_err``. A
                                                                   later one may end without it, and a read then
                                                                   returns the value from before the reset. After
                                                                   release a cut setting holds its reset value,
                                                                   ``CAL_ADDR`` is 0, word 0 is unchanged and the cut
                                                                   word is old or new. A write and a ``CAL_DATA`` read
                                                                   sampled at the fourth ``cfg_clk`` edge after
                                                                   ``rst_n`` rises fail and have no effect. From the
                                                                   fifth edge a write takes effect and the first read
                                                                   returns the reset value. Reset values of every
                                                                   register, calibration words kept, traffic offered
                                                                   before ``RUN`` is not taken, restart exact.
   ``+test=duplicate``         3.4; R5                             A 49th sample written over its channel, not counted,
                                                                   incomplete flag set, ``CNT_EXTRA`` = 1. A repeat that
                                                                   stands in for a lost channel is released complete
                                                                   with the repeat's word. A 49th sample after the
                                                                   read-out began is late and head+32 stays exact.
                                                                   Then 65 detections, two passes over the 32 slots:
                                                                   in each of the first 64 one device lags by a whole
                                                                   detection and the other three send a 49th sample
                                                                   first, so every device of every slot gets one. Each
                                                                   vector is released on completion with the
                                                                   incomplete flag, ``CNT_EXTRA`` = 193 and
                                                                   ``CNT_TIMEOUT`` = 0.
   ``+test=drift``             3.5, 3.6, 5; R6, R16                Eight frames with ``REF_COUNT`` = 4: devices 0 and 1
                                                                   reach frame 1's detections after devices 2 and 3 have
                                                                   opened frame 2; a frame without device 2's references
                                                                   (``PARTIAL``); a frame without device 0's (``KEPT``);
                                                                   a frame without detections; a fifth reference and an
                                                                   old frame number dropped (``CNT_REF_DROP`` = 2).
                                                                   ``DRIFT0``-``3``, ``DRIFT_START`` and the W1C bits
                                                                   of ``STATUS`` are read back. Part ``frametimeout``
                                                                   follows (section 2.3).
   ``+test=cfgreset``          1.2, 6; R8                          Twelve calibration writes cut by ``cfg_rst_n`` from 0
                                                                   to 11 cycles after the request (the request is
                                                                   dropped at its acknowledge): the word is old or new
                                                                   as a whole, new once acknowledged, ``CAL_ADDR``
                                                                   agrees with it and the next word is untouched. The first access after each
                                                                   release must succeed. Four register writes cut the
                                                                   same way while traffic runs on.
   ``+test=stop``              3.7, 2.3; R10, R14                  Calibration access while running fails. ``RUN`` is
                                                                   cleared while two slots hold partial arrivals and a
                                                                   vector's read-out is held: that vector comes out
                                                                   whole, ``RUN`` = 1 is refused until ``IDLE``. New
                                                                   calibration and steps, restart 32 detections on so
                                                                   the same slots are reused; no old arrival may count.
                                                                   Part ``restart`` follows (section 2.3).
   ``+test=window``            3.2, 3.4                            ``START_SEQ`` = 250, so sequence numbers wrap. A
                                                                   sample at dist 31 is accepted; one at dist 32 holds
                                                                   port 2 while port 0 flows; bad channels 48 and 63
                                                                   (one with a stale number) and a stale sample at dist
                                                                   128 are counted; a sample at dist 127 holds port 3
                                                                   while 127 empty heads time out (``SLOT_TIMEOUT`` = 8),
                                                                   then is released in its own incomplete vector.
   ``+test=backpressure``      2.2, 3.4, 6                         Random ``egr_tready`` (40 %, 70 %) and a stall of
                                                                   4200 cycles with random gaps on the ports: no
                                                                   transfer in the last 200 stalled cycles, a beat waits
                                                                   valid, every vector exact afterwards. Then, with
                                                                   ``egr_tready`` at 1, detections whose last sample is
                                                                   channel 0 of device 0, 1, 2 and 3 in turn, sent 40
                                                                   cycles after the rest, so that its write meets the
                                                                   read of beat 0. Each device gets detections until
                                                                   every bit of its beat-0 word has been 0 and 1.
   ``+test=registers``         2.3, 5; R28                         Reset values, field widths, read-only and unmapped
                                                                   addresses, ``CAL_ADDR`` wrap from 255 to 1, counters
                                                                   from dropped samples and references cleared by any
                                                                   write, idle-only settings refused while running and
                                                                   during a stop. ``RUN`` = 1 is refused during a stop
                                                                   and accepted during a run, where it starts nothing,
                                                                   and ``DRIFT_HOLD`` reads back (section 2.2).
                                                                   ``HEAD`` kept across a stop. 65560 bad-channel
                                                                   samples stop ``CNT_BAD_CHAN`` at 0xFFFF.
   ``+test=drifthold``         2.3, 3.5.1, 5, 6; R27 to R29        ``CTRL`` reads 0 after reset, and ``DRIFT_HOLD``
                                                                   written alone while idle reads back with no start.
                                                                   Six frames follow with ``REF_COUNT`` = 4 and
                                                                   ``FRAME_TIMEOUT`` = 600. Frame 0 closes normally,
                                                                   and the hold is then set during the run (no error,
                                                                   ``HEAD`` kept). Frames 1 and 2 close held, with
                                                                   ``KEPT``, and ``PARTIAL`` as well for frame 2, which
                                                                   lacks device 2. Their detections are corrected with
                                                                   frame 0's table while ``DRIFT_START`` moves. After
                                                                   the release, frame 3 without device 3 forms its
                                                                   table with device 3's held entry (``PARTIAL``), and
                                                                   frames 4 and 5 update as usual. A stop is written
                                                                   with the hold set while a vector waits. ``RUN`` = 1
                                                                   during the stop fails and changes neither field, and
                                                                   ``CTRL`` reads 0x2 once idle. The hold written while
                                                                   idle starts nothing, and offered traffic waits. A
                                                                   start with ``CTRL`` = 0x3 clears both tables and
                                                                   holds the first close. The write is then swept
                                                                   across a close (section 2.1), ``CNT_REF_DROP`` stays
                                                                   0, and ``rst_n`` clears the hold.
   ==========================  ==================================  ====================================================

2.1 Sweep of a drift hold write
-------------------------------

The cycle of a close cannot be seen at the ports, so the ``drifthold`` run
moves the close against the write, one ``clk`` cycle in each of 12 steps. In
each step a frame opens with every reference but device 0's last. The write
to ``CTRL`` is then requested at a ``cfg_clk`` edge that falls 4 to 5 ns after
a ``clk`` edge, so that every write of the sweep is performed the same number
of ``clk`` cycles after its request. Device 0's last reference is sent 0 to 11
cycles after the request, one cycle later in each step, and it completes the
frame, which closes a fixed number of cycles after its transfer. The first
sweep clears the hold and the second sets it. Before each step a write of
the old value restores the hold.

After each close ``STATUS`` must read ``KEPT`` alone for a held close or 0
for an updating one. Once the next frame has opened, the four drift registers
must hold either the table kept or the table formed from that frame's
references, as ``KEPT`` said. The references of every frame are drawn until
each entry above 0 differs between the two tables, so a close made in part is
seen. The close takes the old value while it comes no later than the write,
so over the steps the outcome must switch once from the old value to the new
one, at the same step in both sweeps. The last step that keeps the old value
is the one in which the write and the close fall in the same cycle.

2.2 Expectations changed at change level 1
------------------------------------------

Two checks of the ``registers`` run expected the behaviour of the block
before change level 1. They now follow *Virtual-array assembler: interface*,
sections 2.3 and 5, as changed, and every other check of the run is kept.

* A write of 0xFFFF_FFFE to ``CTRL`` sets ``DRIFT_HOLD``, so ``CTRL`` reads
  0x2 with ``IDLE`` still 1. It is written with 0 and read back before the
  run goes on, so the rest of the run is unchanged.
* A write of ``RUN`` = 1 during a run was expected to end with ``csr_err``
  among the settings closed while running. It is now accepted and starts
  nothing. The run checks that it ends without ``csr_err``, that ``CTRL``
  reads 0x1 and ``STATUS`` 0, and that ``HEAD`` and ``DRIFT_START`` keep the
  value of ``START_SEQ``. A restart would leave ``HEAD`` at ``START_SEQ`` at
  that point, so the write is made again while the second of two detections
  waits at the egress. ``HEAD`` must then stay one past ``START_SEQ``, and the
  vector must come out whole and in order.

Every run that reads ``ID`` now expects 0x5641_4111. The stop and registers
runs still write ``RUN`` = 1 during a stop and expect ``csr_err``, and no other
check depends on the change.

2.3 Parts of the timeout, drift and stop runs
---------------------------------------------

The ``timeout``, ``drift`` and ``stop`` runs each go on with a second part in
the same simulation. A part starts with a power-on reset of both domains and
a new bench state, loads the calibration words and motion steps, writes its
own settings and numbers its detections and frames afresh. Only the random
stream and the mismatch count carry over from the part before. A part ends
with the end-of-run checks and prints its own ``head_latency_cycles`` figure
and summary line, and the verdict follows the last part. A wait that times
out ends the run at once with ``BENCH FAIL``. The parts are listed below.

.. table:: Second parts of the base runs

   ================  ===============  ====================================================
   Run and part      Interface rules  What the part does and checks
   ================  ===============  ====================================================
   ``timeout`` 2     3.4, 5           Four runs with ``SLOT_TIMEOUT`` = 1, 2 to 8, 9 to
   ``slottimer``                      64 and 300, the middle two drawn by seed. In each, a
                                      lone sample of the head is sent 100 cycles after
                                      ``RUN`` and another well after the advance that
                                      released the first, both on the same port and
                                      channel into an empty window. Each must be counted
                                      and released by the timeout, and both must leave
                                      the same number of cycles after their transfer.
                                      That number less ``SLOT_TIMEOUT`` must be the same
                                      in all four runs. After every release no vector
                                      may follow for 600 cycles plus ``SLOT_TIMEOUT``,
                                      and ``HEAD`` must read one past the released
                                      detection. With ``SLOT_TIMEOUT`` = 1 a sample 33
                                      ahead of the window then holds its port while 33
                                      empty heads time out, and is released in its own
                                      vector. The run with 300 ends with a whole
                                      detection. ``CNT_TIMEOUT`` and ``CNT_VECTORS``
                                      are checked after each run, and the other counters
                                      must stay 0.
   ``drift`` 2       3.5, 5, 6        ``REF_COUNT`` = 2 and ``FRAME_TIMEOUT`` =
   ``frametimeout``                   0xF_FFFF. Frame F holds one detection and the
                                      references of devices 0 to 2 only. Ports 0 to 2
                                      then present one reference of frame F+1 ahead of
                                      its two detections. 3000 cycles after the first
                                      reference ``STATUS`` reads 0, the drift registers
                                      are zero and each of ports 0 to 2 has taken exactly
                                      two samples after its last one of frame F.
                                      ``FRAME_TIMEOUT`` = 1000 is then written at a
                                      ``cfg_clk`` edge 4 to 5 ns after a ``clk`` edge.
                                      Ports 0 to 2 must take their next sample within
                                      300 cycles of the request, ``STATUS`` must read
                                      ``PARTIAL`` alone, and the drift registers frame
                                      F's table, with device 3's entry kept, and
                                      ``DRIFT_START`` the first detection of F+1. After
                                      ``PARTIAL`` is cleared ``STATUS`` must read 0 less
                                      than 1000 cycles after the request. Port 3 then
                                      sends its samples of F+1, whose vectors must be
                                      corrected with frame F's table. Once F+1 has been
                                      open for 1000 cycles and 300 more, ``STATUS`` must
                                      read ``KEPT`` and ``PARTIAL``. Frames F+2 and F+3
                                      then follow as F and F+1 with ``FRAME_TIMEOUT`` =
                                      0. Once F+2 has been open for 2^20 cycles the same
                                      reads are made, and ``FRAME_TIMEOUT`` = 0xF_FFFF
                                      is written at the same phase (section 2.5). Ports
                                      0 to 2 must take their next sample exactly as many
                                      cycles after the request as after the write of
                                      1000. ``STATUS`` must then read ``PARTIAL`` alone,
                                      the drift registers frame F+2's table with
                                      ``DRIFT_START`` the first detection of F+3, and
                                      the vectors of F+3 must be corrected with it.
   ``stop`` 2        3.1, 3.4, 3.7    Eight stops and restarts. Each stopped run has
   ``restart``                        ``SLOT_TIMEOUT`` = 5000 and counts one sample of
                                      detection S+2 while head S is empty, so its timer
                                      runs. ``RUN`` is cleared 800 to 2300 cycles after
                                      that sample. The new run has ``START_SEQ`` = S+77
                                      and ``SLOT_TIMEOUT`` of 128 to 500, below the
                                      count that the stopped run reached. No beat may
                                      leave in its first 200 cycles, and ``HEAD`` must
                                      read S+77. A lone sample of S+77 must then be
                                      released by the new timeout no sooner than
                                      ``SLOT_TIMEOUT`` cycles after its transfer, and a
                                      whole detection follows. ``CNT_TIMEOUT`` = 1 and
                                      ``CNT_VECTORS`` = 2 since the restart. Then 30
                                      steps with ``SLOT_TIMEOUT`` = 300 in both runs, in
                                      which the stop is moved across the release of the
                                      stopped head (section 2.4). Each restart must be
                                      quiet for 200 cycles and release a whole detection
                                      of S+77 first, with ``CNT_TIMEOUT`` = 0 and
                                      ``CNT_VECTORS`` = 1. The other counters must stay
                                      0.
   ================  ===============  ====================================================

The interface gives no figure for the time from the expiry of the slot timer
to the first beat, so the ``slottimer`` part compares releases that the
interface makes equal. Both lone samples of a run reach an empty window whose
timer restarted long before, once at ``RUN`` and once at an advance.

2.4 Sweep of a stop against the slot timeout
--------------------------------------------

In each step of the ``restart`` part's sweep a new run is started with head
S empty. The bench then waits for a ``cfg_clk`` edge that falls 4 to 5 ns
after a ``clk`` edge. The sample of S+2 is sent 10 to 39 cycles after that
edge, one cycle later in each step, and the stop is requested at the 112th
``cfg_clk`` edge after it. That edge comes 329 ``clk`` cycles later at the
same phase, so every stop is performed the same number of cycles after its
request, and it moves one cycle earlier against the sample in each step.

Over the steps the stopped head must be released by its timeout up to some
step and kept from the next one on, and the sweep must cross that point.
The first steps that keep the head put the stop a few cycles before the
count reaches 300, which the bench sees only by that outcome. A released
head leaves as an empty vector with the incomplete flag before the stop ends.

2.5 Close by the largest frame timeout
--------------------------------------

The ``frametimeout`` part closes two frames by a write of ``FRAME_TIMEOUT``
and compares the number of cycles from each request to the next sample taken
on ports 0 to 2. Frame F has been open for 3000 cycles when 1000 is written.
Frame F+2 has been open for more than 2^20 cycles with the timeout off when
0xF_FFFF, the largest value, is written. By *Virtual-array assembler:
interface*, section 3.5, each write therefore closes its frame at once.

Both requests are made at a ``cfg_clk`` edge that falls 4 to 5 ns after a
``clk`` edge, so both writes are performed the same number of ``clk`` cycles
after their request, as in the sweeps of sections 2.1 and 2.4. Both frames
hold the two references of each of devices 0 to 2 and none of device 3, so
each close computes the angles of the same devices. In both, a reference of
the next frame waits at the head of ports 0 to 2 with one sample behind it,
and it opens that frame once the table is computed, after which each port
takes a sample. Every step from the request to that sample is the same in the
two closes, so the two counts must be equal.

The interface accepts the second write at any age of frame F+2 above
0xF_FFFF cycles. The bench makes it when the age, counted from the transfer of
the frame's first reference, is 3n + 1 cycles. A design whose count of the
frame's cycles runs through 0xF_FFFD, 0xF_FFFE and 0xF_FFFF instead of
holding at 0xF_FFFF closes late at that age by two cycles, whereas at 3n it
closes on time (section 4.1). The wait of F+2 takes about 9 ms of simulated
time, so the bench's watchdog of 3 ms is moved on by its length.

3 Build and sign-off entry
==========================

The bench consists of the files below, compiled after the RTL in this order.

.. table:: Bench files

   ============================  ============================================
   File                          Contents
   ============================  ============================================
   ``model/vaa_model_pkg.sv``    reference model package
   ``tb/vaa_tb.sv``              testbench module ``vaa_tb``
   ============================  ============================================

The sign-off entry of the bench takes ``vaa_tb`` as top, the two files above,
no include directories or data, and one plusargs entry for each row of table
2 (``+test=workload`` first). The SRAMs are simulated with the PDK's
functional Verilog models (``FUNCTIONAL`` defined). The clock-gate cell has no
model in the PDK's Verilog, so scratch runs use a latch-based stand-in outside
the repository. All eleven runs together take 1.41 to 1.53 s of simulation for
one seed on the RTL of change level 1 (section 4.3), well inside the 40 s of
the sign-off bench check. With the parts of section 2.3 they take 5.42 s on
the current RTL, of which the long frame of the ``frametimeout`` part takes
about 4.2 s (section 4.4).

The bench keeps its stimulus and checking code in a class and every read or
write of a design port in module-level processes. Class methods that touch
the ports directly were seen to read stale combinational outputs, and
functions at module level were expanded at every call, which made the
generated model too large to compile.

4 Results on the current RTL
============================

All ten runs were made on the RTL of the units as committed, with the bench
built by the simulator under ``build/bench``, for seeds 1 to 7. Nine passed
for every seed at first. The reset run missed, as listed below.

.. table:: Misses and how they were settled

   ==============  =============================================================
   Run             Observation and outcome
   ==============  =============================================================
   ``reset``       The access sampled in the first ``cfg_clk`` cycle after the
                   ``clk`` domain's synchroniser released ended with ``csr_err``
                   = 1. The interface had not said which synchroniser bounds the
                   error window. Its section 1.1 now states that the register
                   port judges by its own view of the ``clk`` reset. Since the
                   change of the register port in rows R18 and R19 of
                   *Virtual-array assembler: design review*, that view is a
                   synchroniser on ``cfg_clk`` and releases on the fourth
                   ``cfg_clk`` edge after ``rst_n`` rises. An access sampled at
                   that edge or earlier ends with ``csr_err`` = 1, and one
                   sampled later is served. The run checks accesses sampled at
                   the first and fourth edges, which fail without effect, and at
                   the fifth edge, which is served.
   ==============  =============================================================

On the current RTL, with the register port change and the timeout run of
section 4.1, all ten runs pass for seeds 1, 2 and 3, and every run gives a
``head_latency_cycles`` of 13. The workload run's figures are listed below.

.. table:: Figures of the workload run

   ====  =================  =======================
   Seed  ``vector_cycles``  ``head_latency_cycles``
   ====  =================  =======================
   1     95.86              13
   2     95.91              13
   3     95.49              13
   ====  =================  =======================

The sign-off bench check, run earlier from a scratch configuration on the
nine passing runs, gave line coverage of 99.68 % and branch coverage of
99.61 %. The mutant check is reported in section 4.1. Gate-level runs were
not made for these results. Those of change level 1 are given in section 4.3.

4.1 Runs added against surviving mutants
----------------------------------------

The sign-off mutant check left four changes of the RTL that no run detected.
The reset, timeout, duplicate and backpressure runs were extended as listed
in table 2, and the sign-off front end (lock, design, bench, coverage and
mutants) was run again on the extended bench. The outcome for each change is
given below.

.. table:: Mutants answered by the extended runs

   ================================================  ======================  ======================
   Change                                            Result                  Run that catches it
   ================================================  ======================  ======================
   register port's view of the ``clk`` reset         caught                  ``reset``
   bypassed (``scan_mode`` stuck at 1)
   49th sample counted in slot 4                     caught                  ``duplicate``
   bit 4 of bank 3's forwarded word stuck at 1       caught                  ``backpressure``
   Doppler of a sample counted at the release        caught in scratch runs  ``timeout``
   edge of an empty head lost (lane 0's term)
   ================================================  ======================  ======================

The mutant check caught 29 of 30 drawn changes over all modules and 20 of 20
in control logic, with five proved equivalent. Coverage was 99.94 % of lines
and 99.68 % of branches. The branch taken only in shift mode
(``scan_mode`` = 1 in the reset synchroniser) is not reached, as before.

The timeout sweep makes 16 steps. Because each head's filler detection is
sent a whole step before the head's sample, both ports of every lane are idle
when that sample is transferred. On seeds 1 to 3 the sample is transferred 48
to 63 cycles after the previous vector's last beat, exactly one cycle later in
each step, and the head's first beat follows 66 cycles after that beat in
every step. Steps 0 to 7 are counted and steps 8 to 15 late, so the sample of
step 7 (transferred after 55 cycles) is counted in the release edge. Its
vector carries the incomplete flag, the sample's word and its ``doppler`` on
all 48 beats. The bench reaches this edge only by inference from the ports. A
scratch copy of the bench that printed the tracker's write and release
signals showed that sample at the slot in the release cycle, nine cycles
after its transfer.

A second front-end run on the 16-step sweep gave the same figures, with four
and one changes proved equivalent, and still left the Doppler change
undetected. That change sticks only the term of lane 0 at 0, because the loop
of the head Doppler bypass is unrolled in the netlist that the sign-off
mutant check simulates. The sweep then sent step s from port s mod 4, so the
sample counted in the release edge (step 7) came from port 3 on lane 1, whose
term is kept, and beat 0 showed its ``doppler`` in both designs. The order of
the gated slot clocks plays no part.

A directed run shows the difference at the ports. With ``SLOT_TIMEOUT`` =
32, ``START_SEQ`` = 0, ``RUN`` = 1 and ``egr_tready`` at 1, port 1 sends a
sample of detection 1 (``doppler`` 0x0AB) at the first ``clk`` edge after the
acknowledge of the ``CTRL`` write. Port 0 sends the only sample of detection
0 (channel 5, ``doppler`` 0x155) 34 edges later, and it reaches its slot in
the release edge. Beat 0 of vector 0 carries ``egr_tuser`` 0x00155 in the
original design and 0x00000 in the changed one.

The timeout run now makes the sweep once from each port in turn, each sweep
with its own counter checks and its own check that the release edge was
crossed. On the current RTL every sweep switches from counted to late after
step 7 for seeds 1 to 3, so the release edge is reached twice from each lane.
The run was also built with three scratch copies of the tracker, in which the
term is stuck at 0 for lane 0 only, for lane 1 only and for both lanes. The
earlier sweep, with step s from port s mod 4, was run on the same copies for
comparison. Every seed from 1 to 3 gave the results below.

.. table:: Timeout run against the head Doppler bypass

   =========================  =========================  ==================================
   Tracker                    Earlier sweep              Sweep from each port
   =========================  =========================  ==================================
   as designed                pass                       pass
   lane 0's term stuck at 0   pass                       fail, ports 0 and 2 (96 mismatches)
   lane 1's term stuck at 0   fail (48 mismatches)       fail, ports 1 and 3 (96 mismatches)
   both terms stuck at 0      not run                    fail, all ports (192 mismatches)
   =========================  =========================  ==================================

A failing sweep gives 48 mismatches. Beat 0 of the head vector of step 7
carries ``doppler`` 0, so the bench takes that sample as late and finds the
release edge at step 6. Beats 1 to 47 then carry the sample's ``doppler``,
and the counters show the sample as counted, not late. Lines from the report
of the lane 0 copy (seed 1, with the bench's limit of 40 printed mismatches
raised) are given below::

   MISMATCH t=122888655 cycle=14441: vector 103 beat 1 tuser 0cff5 changed within the vector
   NOTE t=134738575 cycle=15833: port 0 release edge: step 6, sample sent after 54 cycles, first beat after 66
   MISMATCH t=135041600 cycle=15869: CNT_LATE 8 and CNT_STALE 0 for 9 late head samples from port 0

A copy of the bench with the sweep moved eight cycles later fails with "the
sweep from port N did not cross the release edge" for every port, as
intended. The sign-off mutant check has not been run again on this bench.

A later mutant check of the base left one change undetected (survivor 21).
It inverts bit 1 of the value that the drift estimator's count of a frame's
cycles keeps when it does not count up. Once that count has reached 0xF_FFFF
it then runs through 0xF_FFFD, 0xF_FFFE and 0xF_FFFF instead of holding, so a
frame closed by a write of ``FRAME_TIMEOUT`` after that point closes 0, 1 or
2 cycles late. No run kept a frame open that long. The ``frametimeout`` part
now does so and compares that close with the close of the lowered timeout
(section 2.5).

Scratch copies of the base and final RTL with this change were run with the
drift run for seed 1 on the simulator. A first build of the bench made the
request at every age of the frame modulo 3. The change closed on time at 3n,
two cycles late at 3n + 1 and one cycle late at 3n + 2, and the bench was
set to 3n + 1. Both revisions then fail with one mismatch, and pass on the
RTL as committed. The failing lines are given below, base first.

.. code-block:: text

   MISMATCH t=9075300025 cycle=1057963: frame 228 open for 1048723 cycles: ports 0 to 2 moved on 69 cycles after FRAME_TIMEOUT = 0xfffff was requested, 67 after the lowered timeout
   MISMATCH t=9129278955 cycle=1059723: frame 193 open for 1048987 cycles: ports 0 to 2 moved on 234 cycles after FRAME_TIMEOUT = 0xfffff was requested, 232 after the lowered timeout

The sign-off mutant check was not run on the bench with this frame.

4.2 Mutants of release 1.2
--------------------------

The register file's change of release 1.2 (events registered before the
counters) changed the netlists from which sign-off draws its mutants. In the
release 1.2 build the base's draw was caught in full (30 of 30, 20 of 20 in
control logic). In the ``make signoff`` run the final revision's draw left
one change undetected, 29 of 30 (96.7 %, at least 85 % required), with
three proved equivalent. In the release run of the same build that change
was set aside and another drawn in its place, and all 30 were caught.

That change (number 28 of the draw) sticks at 0 the request term of the
first pass of the round-robin loop in lane 0's arbiter. Read in the mutated
netlist, the term selects between the candidate ``last + 3 + 1`` and the
default ``last``, which are the same two-bit value, so the winner is
unchanged in every state and no run can detect it. Sign-off's equivalence
proof of this change ended without an answer within its time limit (its log
is empty), so the first run counted it as survived. The bench is locked for
this release and was not extended.

The release 1.3 build leaves the RTL as it was, and its draws are those of
release 1.2. The base's was caught in full again (30 of 30, 20 of 20 in
control logic, four proved equivalent). The final revision's left change 28
undetected in both the ``make signoff`` run and the release run (29 of 30,
96.7 %), because its proof again ended without an answer. Its control draw
set aside the same term stuck at 1 (number 106) and caught the other 20.

4.3 Change level 1
------------------

The runs below were made on the sources of change level 1 with the bench and
model of this document. Each run was made twice, once with the build that
sign-off's bench check makes, from its recorded command lines with folders of
its own, and once with the simulator. The RTL runs used bench seeds 1 to 3.

Two netlists of the base with the change were run. The logic netlist was
written from the release 1.3 routed database by an earlier version of the
metal-only change, with nine spare cells, before routing. The routed netlist
is that of the metal-only stage as committed, with ten spare cells of seven
clusters. Each was flattened to the functions of its cells in the kit's
liberty, with the clock gates and memories left to the models that sign-off
uses, and run with the same bench. Sign-off's build starts the flip-flops at
1, or at random values from seeds 1 to 3, as sign-off's gate-level check
does, with bench seed 1. The simulator starts them unknown and ran every run
with bench seed 1, and the drift hold and registers runs with seeds 2 and 3
as well. The release 1.3 RTL and netlist are those of the release, without
the change.

The results are listed below, with the simulation times that sign-off's build
reports for one seed on a machine shared with other work.

.. table:: Runs at change level 1

   =====================  ============================  ===========================  ======================================
   Sources                Runs                          Seeds                        Result
   =====================  ============================  ===========================  ======================================
   base RTL               all 11                        1 to 3                       pass, 1.41 to 1.53 s for the 11 runs
   final sources          all 12                        1 to 3                       pass (section 6.3)
   logic netlist          all 11                        flip-flops at 1, and at      pass, 10.6 to 11.2 s for the 11 runs,
                                                        random from seeds 1 to 3     at most 2.2 s for one
   logic netlist          ``drifthold``, ``registers``  bench seeds 2 and 3          pass
   routed netlist         all 11                        flip-flops at 1, and at      pass, 6.1 to 6.3 s for the 11 runs, at
                                                        random from seeds 1 to 3     most 1.1 s for one
   routed netlist         ``drifthold``, ``registers``  bench seeds 2 and 3          pass
   release 1.3 RTL        ``drifthold``                 1 to 3                       fail, 1066, 1069 and 1079 mismatches
   release 1.3 RTL        ``registers``                 1                            fail, 5 mismatches
   release 1.3 netlist    ``drifthold``                 1, simulator only            fail, 1066 mismatches
   =====================  ============================  ===========================  ======================================

The simulator gave the same verdicts and mismatch counts wherever both made
a run. Before these runs the flattening was tried on the release 1.3 netlist
with the simulator. The bench of release 1.3 passes the registers run on it in
25051 cycles, as in the release's sign-off.

Every run gave a ``head_latency_cycles`` of 13, and the workload run gave
``vector_cycles`` of 95.86, 95.91 and 95.49 for seeds 1 to 3, as before the
change. In both sweeps of the drift hold run the close took the old value up
to step 5 and the new one from step 6, for every seed, on the RTL of both
revisions and on both netlists.

On the release 1.3 RTL the drift hold run fails for every seed. ``ID`` reads
0x5641_4101 and ``CTRL`` drops the hold. The write of 0x3 during the run ends
with ``csr_err``, ``KEPT`` stays 0 at the close meant to be held, and the
vectors of the held frames are corrected with a moved table. The first lines
of seed 1 from sign-off's build are given below. The registers run fails
there at ``ID`` and at both expectations of section 2.2.

.. code-block:: text

   MISMATCH t=391600 cycle=46: register 00 reads 56414101, expected 56414111 (mask ffffffff)
   MISMATCH t=841600 cycle=99: register 01 reads 00000000, expected 00000002 (mask ffffffff)
   MISMATCH t=44641600 cycle=5246: write 00000003 to 01: csr_err 1, expected 0
   MISMATCH t=44816600 cycle=5266: register 01 reads 00000001, expected 00000003 (mask ffffffff)
   MISMATCH t=50341600 cycle=5916: register 02 reads 00000000, expected 00000004 (mask ffffffff)
   MISMATCH t=52715195 cycle=6195: vector 83 beat 0 device 1 word 6e3adfc6, expected e8987067 (raw 8aff0fc3)

Scratch copies of the base RTL with the changes below were run with the drift
hold run for seeds 1 to 3 on the simulator. Each gave the same outcome for
every seed.

.. table:: Drift hold run against changed designs

   ========================================  ===========  =================================================
   Change                                    Result       Check that fires
   ========================================  ===========  =================================================
   the close ignores ``DRIFT_HOLD``          fail         ``STATUS`` reads 0 after frame 1's close instead
                                                          of ``KEPT``, then the words of the held frames'
                                                          vectors (1007 to 1020 mismatches)
   ``KEPT`` also set by the hold as it       fail         the drift registers after closes of the second
   stands when the table is finished                      sweep that moved the table but set ``KEPT``, and
                                                          "the hold is cleared from step 6 of its sweep but
                                                          set from step 1" (34 mismatches)
   a write in the cycle of a close acts at   pass         none. Both sweeps keep the old value up to step 4
   once                                                   instead of 5
   a stop clears ``DRIFT_HOLD``              fail         ``CTRL`` reads 0 instead of 0x2 once idle (1
                                                          mismatch)
   ``RUN`` = 1 during a run starts a new     fail         ``HEAD`` reads ``START_SEQ`` after the write of
   run                                                    0x3, and the run ends at the wait for frame 1's
                                                          vectors (16 mismatches)
   a write of ``RUN`` = 1 refused during a   fail         ``CTRL`` reads 0 after the refused write of 0x1
   stop still writes ``DRIFT_HOLD``                       and 0x2 after that of 0x3 (2 mismatches)
   ========================================  ===========  =================================================

The change that acts on a write in the cycle of a close passes, because the
bench cannot tell from the ports which step put the write in the cycle of
the close (section 5). It shows only in the step printed for each sweep.

4.4 Parts for the slot timer, a restart and a lowered frame timeout
-------------------------------------------------------------------

The parts of section 2.3 were run on the current RTL together with every other
run. Each run was made with the simulator for seeds 1 to 3 and with sign-off's
bench check for seed 1. Every run and every part passed, and every part gave a
``head_latency_cycles`` of 13. The lengths of the parts with the simulator are
listed below, with the simulated and wall time of the whole run in sign-off's
build. Before the parts were added these runs took 212, 72 and 91 us. The
``frametimeout`` figures include the frame of section 2.5. Before it was
added the part took 9160 cycles for every seed, and the ``drift`` run 150 us
and 0.079 s.

.. table:: Parts of section 2.3 on the current RTL

   ================  ======================  ===========  ==============  ===========
   Part              Cycles, seeds 1 to 3    Whole run    Simulated time  Wall time
   ================  ======================  ===========  ==============  ===========
   ``slottimer``     15887, 15925, 15934     ``timeout``  346 us          0.198 s
   ``frametimeout``  1058452 for every seed  ``drift``    9079 us         4.26 s
   ``restart``       55734, 55302, 56624     ``stop``     565 us          0.286 s
   ================  ======================  ===========  ==============  ===========

In the ``slottimer`` part every lone sample left 12 cycles plus
``SLOT_TIMEOUT`` after its transfer, after ``RUN`` and after an advance alike,
for every value and seed. With the simulator seeds 1 to 3 drew 8, 4 and 8 for
the second value and 21, 34 and 33 for the third. Sign-off's build drew 2 and
9 for seed 1, and its ``slottimer`` part took 15793 cycles. In the ``restart``
part the stopped head was released by its timeout up to step 16 of the sweep
and kept from step 17, for every seed. In the ``frametimeout`` part ports 0 to
2 took their next sample 67 cycles after each write of ``FRAME_TIMEOUT`` was
requested, for every seed and in both closes. The write of 0xF_FFFF was
requested 1048723 cycles after frame F+2 opened.

The other runs and the first parts gave the cycle counts, figures and sweep
outcomes of sections 4 and 4.3. The release edge of every timeout sweep is
still step 7, with the head's first beat 66 cycles after the reference.
The eleven runs took 5.42 s of simulation together in sign-off's bench check,
against 1.20 s before the frame of section 2.5, on a machine shared with other
work. All eleven runs passed there. With the simulator only the ``drift`` run
was repeated for seeds 1 to 3 after that frame was added, since the other runs
changed only in the watchdog.

5 Limits
========

The following is not checked by the bench:

* the saturation at 0xFFFF of every counter but ``CNT_BAD_CHAN``;
* the depth of the egress buffer (four beats) and the point at which reading
  stops under backpressure;
* the 24-bit limit of the drift sums, at which the model saturates and the
  RTL, having no saturation, would wrap. 255 references of 16 bits cannot
  reach it;
* the first four cycles of the feedthrough and any behaviour in shift mode;
* register accesses sampled at the second and third ``cfg_clk`` edges after
  ``rst_n`` rises, which must end with ``csr_err`` = 1;
* the words of channels that a vector with the incomplete flag did not
  receive, which the interface leaves undefined;
* which step of the drift hold sweep puts the write in the cycle of the
  close. A design in which such a write acts at once switches one step
  earlier and passes (section 4.3);
* a held close of a frame that also lacks device 0's references, which looks
  the same as any held close at the ports;
* the number of cycles from the expiry of the slot timer to the first beat,
  which the interface does not give. The ``slottimer`` part only compares
  releases with each other;
* which step of the restart sweep puts the stop in the cycle in which the
  timer expires, which the bench sees only as a head released or kept;
* the cycle at which a frame timeout closes the frame, which is bounded only
  by the allowance for a table. The ``frametimeout`` part only compares two
  closes made at once by a write (section 2.5).
* the vector period with references. The workload run sends detections
  only, and no run measures the period of frames with references or the
  frame length of at least 4 detections that the final revision needs;
* the head latency of 17 cycles with one lane (``LANES`` = 1), since the
  bench is built with two lanes;
* the cycle in which ``PARTIAL`` and ``KEPT`` are set after a close. Every
  run reads ``STATUS`` after an allowance for the table;
* the Doppler bin kept when both lanes count a slot's first samples at one
  edge, since every sample of a detection carries the same bin in the bench;
* two ports offering first references of different frames in one cycle,
  which no run sets up;
* ``DRIFT_START`` between a stop and the next start, where no run reads it.

6 Final revision
================

The final revision (level ``vaa_final``) is verified by the base testbench and
model with the changes of this section. The changes are a patch in ``eco/``
that make applies after the RTL patch, so the base bench stays as it is. The
bench is written from *Virtual-array assembler: interface*, section 7.

6.1 Model and bench
-------------------

The model holds a drift table of 16 entries. A detection is corrected with
entry 4 x device + (``chan`` mod 4), the table is formed relative to entry 0,
and every entry is kept when entry 0 is incomplete. The bench sends
``REF_COUNT`` references for each receiver of a device, with the receiver in
``tuser[11:10]`` and the receivers in random order within each round. Each
receiver gets its own LO phase in every frame, at least 64 units of 4096 from
every other, so the 16 entries of a table differ and a sample corrected with
another receiver's entry gives a wrong word. Each check of the drift registers
reads ``DRIFT_RX0`` to ``DRIFT_RX15``, ``DRIFT0`` to ``DRIFT3`` (entries 0, 4,
8 and 12) and ``DRIFT_START``.

The interface gives 289 cycles for the computation of a complete table. The
bench allows 600 cycles for it wherever a detection or a status read depends
on it, and the ``rxahead`` run measures it once.

The base runs were adapted only where the final revision differs, as listed
below. Every other check of the base runs is unchanged.

.. table:: Base runs adapted to the final revision

   ================  ===========================================================
   Run               Change
   ================  ===========================================================
   every run         ``ID`` expected as 0x5641_4112, and every drift register
                     check reads the 16 entries as well
   ``drift``         ``REF_COUNT`` = 4 references per receiver, 16 per device
                     and frame. The fifth reference and the one with an old
                     frame number are single references of a random receiver.
                     The wait before frame 3 grows from 50 to 600 cycles, and
                     the status reads after a frame timeout wait 1800 cycles
                     from the frame's first reference instead of 700.
   ``registers``     0x30 is now mapped, so 0x40 is read as unmapped in its
                     place. Writes to ``DRIFT_RX0``, ``DRIFT_RX9`` and
                     ``DRIFT_RX15`` must fail, and they read 0.
   ``drifthold``     Made as a part of ``rxdrift`` (section 6.2). A device that
                     sends references sends ``REF_COUNT`` for each of its
                     receivers, and the reference that closes a frame of the
                     sweep is the last of receiver 0 of device 0. The plan of a
                     frame draws references until every entry above 0 of a
                     complete device moves. The waits for a table use the 600
                     cycles of the final revision.
   ``frametimeout``  Second part of ``drift`` (section 2.3). Ports 0 to 2 send
                     ``REF_COUNT`` = 2 references for each receiver of frame F,
                     and then one reference of frame F+1 from a random
                     receiver. Device 3's four entries are kept at the close.
                     With the 600 cycles of a table the ports must move on
                     within 1200 cycles of the request, and ``KEPT`` and
                     ``PARTIAL`` are read once frame F+1 has been open for
                     2200 cycles. Frames F+2 and F+3 are sent in the same
                     way, and device 3's four entries are kept again at the
                     close of F+2.
   ================  ===========================================================

The counter and drift register checks loop over a bound held in a variable.
The simulator's compiler then keeps one copy of the register access for each
check instead of one for each register, which brought the generated model of
the final bench back to the size of the base bench's and its build time with
three threads from 23 to 10 minutes. The registers and the order in which
they are read are the same.

6.2 Runs
--------

The sign-off bench check accepts at most 12 runs for a design, and the final
bench has exactly 12. Ten base runs of section 2 are kept as runs, with the
changes of section 6.1, and the ``timeout``, ``drift`` and ``stop`` runs keep
their second parts (section 2.3). The per-receiver checks are made in two
runs of several parts each, and the base run ``drifthold`` is the last part
of the first. The runs are listed below.

.. table:: Runs of the final revision

   =========================  =========================================================
   Plusargs                   Content
   =========================  =========================================================
   ``+test=workload``         base run
   ``+test=timeout``          base run, parts ``timeout`` and ``slottimer``
   ``+test=reset``            base run
   ``+test=duplicate``        base run
   ``+test=drift``            base run, adapted as in section 6.1, parts ``drift`` and ``frametimeout``
   ``+test=cfgreset``         base run
   ``+test=stop``             base run, parts ``stop`` and ``restart``
   ``+test=window``           base run
   ``+test=backpressure``     base run
   ``+test=registers``        base run, adapted as in section 6.1
   ``+test=rxdrift``          parts ``rxdrift``, ``rxkept``, ``rxpartial`` and ``drifthold``
   ``+test=rxahead``          parts ``rxahead`` and ``rxclear``
   =========================  =========================================================

Each part was a run of its own in the earlier, 15-run version of the final
bench, or is the base run of its name, and its lines carry that run's name.
A part starts with a power-on reset of both domains and a new bench state, as
the run did. It loads the
calibration words and motion steps, writes its own settings and numbers its
frames and detections afresh, and its cycle and vector counts start at 0. Only
the random stream and the mismatch count carry over from the part before. A
part ends with the end-of-run checks (every detection out, no vector cut
short) and prints its own ``head_latency_cycles`` figure and summary line. The
verdict follows the last part.

The parts are described below. Each uses ``REF_COUNT`` = 3 and
``FRAME_TIMEOUT`` = 500 unless stated, and reads ``ID`` first.

.. table:: Parts of the per-receiver runs

   =============  =============  ===============  ====================================================
   Run and part   Former run     Interface rules  What the part does and checks
   =============  =============  ===============  ====================================================
   ``rxdrift`` 1  ``rxdrift``    7.1, 7.3, 7.4    ``REF_COUNT`` of 2 to 4 by seed, ``FRAME_TIMEOUT``
                                                  = 4000. Seven frames of three detections, frames 3
                                                  and 6 with references only. Every vector of frames
                                                  1, 2, 4 and 5 checks each receiver's own entry. The
                                                  drift registers are read once frames 3 and 6 have
                                                  opened, and ``STATUS`` and ``CNT_REF_DROP`` are 0
                                                  at the end.
   ``rxdrift`` 2  ``rxkept``     7.1; R16         Receiver 0 of device 0 sends no references in frame
                                                  2. The frame closes by its timeout with ``STATUS`` =
                                                  ``KEPT`` alone, and once frame 3 has opened the 16
                                                  entries read back equal frame 1's, which frame 3's
                                                  vectors use. In frame 4 that receiver sends one
                                                  reference short and a random receiver above 0 none,
                                                  which gives ``KEPT`` and ``PARTIAL``, every entry
                                                  kept.
   ``rxdrift`` 3  ``rxpartial``  7.1              A random receiver above 0 sends no references in
                                                  frame 2 (``PARTIAL`` alone, only its entry kept,
                                                  the other 15 new), and another is one short in
                                                  frame 4 (``PARTIAL``).
   ``rxdrift`` 4  base           3.5.1, 7.4; R27  The base run of section 2 with 16 entries,
                  ``drifthold``  to R29           ``REF_COUNT`` = 4 per receiver and ``FRAME_TIMEOUT``
                                                  = 600. A held close keeps all 16 entries and sets
                                                  ``KEPT``, and ``PARTIAL`` as well in frame 2, whose
                                                  device 2 sends no references. After the release
                                                  frame 3 forms its table with the four held entries
                                                  of device 3. In the sweep the last reference of
                                                  receiver 0 of device 0 closes each frame, and every
                                                  entry above 0 must differ between a held and an
                                                  updating close.
   ``rxahead`` 1  ``rxahead``    7.1, 7.2; R20    In frame 1 one random receiver sends all its
                                                  references of frame 2 right after its own of frame
                                                  1, while the other three ports send their last
                                                  round of frame 1 200 cycles late. Frame 1 closes
                                                  complete, frame 2 must open within 600 cycles of
                                                  frame 1's last reference (the time is printed),
                                                  and frame 2's table includes the early references.
                                                  Then ``FRAME_TIMEOUT`` = 20000, and in frame 5 a
                                                  receiver's first reference of frame 6 comes before
                                                  the last frame 5 reference of another receiver
                                                  above 0 of the same device. Every other device is
                                                  complete, so frame 5 must close without that
                                                  receiver and the port must move on within 1200
                                                  cycles. ``PARTIAL`` is set, only that entry is
                                                  kept, and the held back reference is dropped
                                                  (``CNT_REF_DROP`` = 1). Frames 8 and 9 follow
                                                  exact. Frame 10 then completes on every port,
                                                  and frame 11 is sent once its vectors are out
                                                  and 600 more cycles have passed. Each port's
                                                  first reference of frame 11 must leave the
                                                  ingress buffer within 8 cycles of being
                                                  presented (see below), and the waits are
                                                  printed.
   ``rxahead`` 2  ``rxclear``    7.5              ``FRAME_TIMEOUT`` = 0. Frame 2 is left open with
                                                  every receiver one reference short, ``STATUS``
                                                  stays 0 for 1200 cycles, and ``RUN`` is cleared.
                                                  After the restart every entry reads 0 with
                                                  ``DRIFT_START`` = ``START_SEQ``, and frame 3,
                                                  numbered as frame 2, must form its table from its
                                                  own references only. The same follows with
                                                  ``rst_n`` asserted during frame 6 and frame 7
                                                  under its number.
   =============  =============  ===============  ====================================================

The ingress buffer of a port holds two samples, so the bench cannot see at
the pins when a reference leaves it. It counts a port's first reference of
frame 11 as taken when the third sample of that frame is transferred on the
port, and the wait runs from the cycle in which the first reference was
presented to that transfer. A port whose reference is taken at once waits 3
cycles.

A wait that times out in a part ends the run at once with ``BENCH FAIL``, so
the later parts of that run are not made. Because sign-off keeps the last
value of a figure printed twice, it reports the ``head_latency_cycles`` of
the last part, and each part fails by itself above 14 cycles.

With the ``drifthold`` part the ``rxdrift`` run takes 0.55 to 0.94 s of
simulation for one seed with sign-off's build, on a machine shared with other
work, and all 12 runs together 3.43 to 3.79 s. That is well within the 40 s
that the sign-off bench check aims at.

6.3 Results
-----------

All 12 runs were made on the final sources as make builds them, the base RTL,
model and bench with the current patches, for seeds 1, 2 and 3, with the
bench built by the simulator. Every run passed for every seed. The figures of
the workload run are given below, and every run and every part gave a
``head_latency_cycles`` of 13. In the ``rxahead`` part frame 2 opened 292
cycles after the transfer of frame 1's last reference for every seed, the 289
cycles of the table and three more. Frame 11 of that part was presented 852
cycles after the transfer of frame 10's last reference, and every port took
its first reference of frame 11 after 3 cycles, for every seed. The
``rxdrift`` part drew ``REF_COUNT`` = 3 for seeds 1 and 2 and 4 for seed 3.

The ``rxdrift`` part gave the same cycle count as the former run. The
``rxahead`` part, which now ends with frames 10 and 11, took 13353 cycles for
every seed against 11088 before. A later part starts at another phase of
``clk`` against ``cfg_clk``, so its register accesses fall on other ``clk``
cycles, and its count is a few cycles lower. The counts are listed below, with that of the
former run, which was the same for every seed.

.. table:: Cycle counts of the later parts

   =============  ==========  ======  ======  ======
   Part           Former run  Seed 1  Seed 2  Seed 3
   =============  ==========  ======  ======  ======
   ``rxkept``     12428       12424   12406   12415
   ``rxpartial``  12428       12415   12406   12415
   ``rxclear``    12325       12321   12321   12321
   =============  ==========  ======  ======  ======

.. table:: Figures of the final revision

   ====  =================  =======================
   Seed  ``vector_cycles``  ``head_latency_cycles``
   ====  =================  =======================
   1     95.86              13
   2     95.91              13
   3     95.49              13
   ====  =================  =======================

An earlier build of the final sources, made from a base RTL without the
register file change of review row R19, failed the reset run for every seed.
Accesses cut 0 cycles after sampling by an ``rst_n`` pulse of 10 ns took
effect after the release: a setting held the written value instead of its
reset value, ``CAL_ADDR`` read 1 after a ``CAL_DATA`` access, and a cut
``CAL_DATA`` write overwrote calibration word 0. That is the case R19
settles, and the run passes on the current sources.

At change level 1 all 12 runs were made again on the final sources, the base
files of the change with the RTL patch and the bench patch applied, for seeds
1 to 3, with sign-off's build and with the simulator. Every run and every part
passed for every seed, with a ``head_latency_cycles`` of 13 and the workload
figures of the table above. In the ``rxahead`` part frame 2 opened 292 cycles
after frame 1's last reference, and every port took its first reference of
frame 11 after 3 cycles, as before. The ``rxkept``, ``rxpartial`` and
``rxclear`` parts gave the cycle counts listed above. The ``drifthold`` part
took 33434, 33425 and 33434 cycles for seeds 1 to 3, and in both of its
sweeps the close took the old value up to step 5, as in the base.

With the parts of section 2.3 all 12 runs were made on the final sources with
the current patches, for seeds 1 to 3 with the simulator and for seed 1 with
sign-off's bench check. Every run and every part passed, with the cycle
counts and figures given above. The ``slottimer`` and ``restart`` parts gave
the cycle counts and outcomes of section 4.4. The ``frametimeout`` part took
10511 cycles for every seed, and ports 0 to 2 took their next sample 234
cycles after the write of ``FRAME_TIMEOUT`` was requested. In sign-off's
build the ``timeout``, ``drift`` and ``stop`` runs took 346, 200 and 565 us of
simulated time and 0.28, 0.15 and 0.33 s, and all 12 runs 2.34 s, on a
machine shared with other work.

With the frame of section 2.5 all 12 runs were made again in sign-off's bench
check for seed 1, and the ``drift`` run for seeds 1 to 3 with the simulator.
Every run and every part passed. The ``frametimeout`` part took 1060502
cycles for every seed. Both writes are now requested at a fixed phase, and
ports 0 to 2 took their next sample 232 cycles after each request, in both
closes and for every seed. The ``drift`` run took 9136 us of simulated time
and 5.54 s, and all 12 runs 7.70 s.

6.4 Check against a changed design
----------------------------------

Scratch copies of the final RTL were changed in the lane's drift select and
run with the final bench for seeds 1 to 3. The ``rxahead`` run was also made
on the earlier build of the final sources, whose estimator closed a frame
only when complete or by its timeout. These runs were made with the 15-run
version of the bench and were not repeated with the 12 runs, so the names
below are those of the former runs, now parts (section 6.2). The last change
of the table was made on a scratch copy of the final RTL with the 12-run
bench. In it the estimator's completion term of a device is stuck at 0, so a
complete frame closes only when every port holds a reference of a later
frame, or by its timeout. It was run with the 12 runs for seeds 1 to 3.

.. table:: Changed designs

   ===================================  ====================================  ==============================
   Change                               Runs that fail (every seed)           Check that fires
   ===================================  ====================================  ==============================
   receiver = (``chan`` div 4) mod 4    ``rxdrift``, ``rxkept``,              egress data, first at beat 1
                                        ``rxpartial``, ``rxahead``,           of the first vector corrected
                                        ``rxclear``, ``drift``                by a table that is not zero
   entries 1 and 2 swapped              the same six                          egress data, device 0 only, at
                                                                              beats k with k mod 4 = 1 or 2
   close on completion or timeout only  ``rxahead`` (earlier build)           "frame 5 still open 1200 cycles
                                                                              after a port holds frame 6",
                                                                              then vectors released
                                                                              incomplete by the slot timeout
   no close on completion, a device     ``rxahead`` (12-run bench)            "port p held the first reference
   is done only once it holds a                                               of frame 11 for 293 cycles,
   later frame's reference                                                    frame 10 complete 852 cycles
                                                                              before", once for each port
   ===================================  ====================================  ==============================

The workload and registers runs pass with both changes of the lane, because
their tables are zero, and the register checks cannot see a change in the
lanes.

With the completion term at 0 every other run and part passes, because the
bench allows 600 cycles wherever a reference may wait for a table. In the
``rxahead`` part frame 2 then opened 485 cycles after frame 1's last
reference instead of 292, which is within that allowance. Only the frame 11
check of section 6.2 fails, with the message below for each port and seed.

.. code-block:: text

   NOTE t=118856915 cycle=13967: frame 11 presented 852 cycles after frame 10's last reference, first reference taken after 293 293 293 293 cycles
   MISMATCH t=118856915 cycle=13967: port 0 held the first reference of frame 11 for 293 cycles, frame 10 complete 852 cycles before

The final sources of release 1.3, its RTL with its own RTL patch, were run
with the ``rxdrift`` run of the current bench for seeds 1 to 3 on the
simulator. Every part fails at the ``ID`` check (0x5641_4102), and the
``drifthold`` part fails with 1339 to 1343 mismatches, from the same checks as
the base run on the release 1.3 RTL (section 4.3).

6.5 Limits
----------

The following is not checked for the final revision:

* the time from a close to the table being formed, except once in the
  ``rxahead`` part, since elsewhere the bench only allows 600 cycles;
* the exact cycle at which a frame closes by its timeout;
* a frame closed because several devices hold references of a later frame,
  since the ``rxahead`` run has only one such device;
* the wait of a first reference after a complete frame, except at frame 11
  of the ``rxahead`` part, where all four ports present it in the same cycle
  and the bench sees the reference leave the ingress buffer only through the
  third sample of the frame;
* ``REF_COUNT`` above 8 per receiver;
* ``STATUS.PARTIAL`` in the drift run's frame without device 0, which stays
  masked as in the base run (the ``rxkept`` part checks it);
* ``REF_COUNT`` = 2 in the ``rxdrift`` part, which seeds 1 to 3 do not draw;
* the drift hold cases of section 5, in the ``drifthold`` part;
* the sign-off bench, coverage and mutant checks, and gate-level runs, which
  were not made on the final revision, neither before nor at change level 1.
