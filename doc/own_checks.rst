.. ===========================================================================
.. own_checks.rst : the project's own layout and simulation checks
.. ===========================================================================

==========================================
Virtual-array assembler: own checks
==========================================

Four checks cover targets that the sign-off run does not measure. Each has a
bad case, under ``tests/cases`` or built by its script, and a self-test that
must see it fail, and any
check that cannot run (a missing file, report section or tool, an unparsed
line, a crash or a time-out) fails. A fifth script runs the kit's
extra-rule DRC deck in windows (section 1.5); it counts the deck's markers
and sets no limit of its own.

1 Checks
========

The table lists each check, its make target and the files it reads.

.. table:: Checks

   ===================  ======================  ==========================================
   Check                Make target             Reads
   ===================  ======================  ==========================================
   Scan shift           ``scan-shift``          the revision's routed netlist
                                                (``build/vaa/final.v``,
                                                ``build/vaa_final/final.v``)
   Four-state reset     ``xcheck``              the revision's RTL (the base's from
                                                ``design.json``, the final revision's
                                                patched copies), synthesized netlist
   Layout targets       ``check-targets``       final netlist, DEF and pin order file,
                                                synthesized netlist, clock report of the
                                                final stage, frozen DEF if given
   Hand-off timing      ``view-check``          the timing reports of the hand-off views,
                                                one per mode and corner
   Spare cells          ``spare-check``         the revision's routed DEF
   ===================  ======================  ==========================================

1.1 Scan shift
--------------

A testbench is written from the netlist's ports. Both clock ports carry one
25 MHz tester clock, ``scan_en`` = ``scan_mode`` = 1, both resets are released
and every other input is 0. All eight chains are first flushed with zeros for
as many cycles as the netlist has scan flip-flops, then a marker bit followed
by eight repeats of 0011 is shifted in. Every ``scan_out`` must show the marker,
then the pattern, then zeros, with no unknown sample after the flush. The cycle
at which the marker appears gives the chain's length, which must equal the
length found by tracing the chain back from its ``scan_out`` through buffers
and scan inputs to its ``scan_in``. Simulation runs in four states on the kit's
cell and SRAM models without timing.

1.2 Four-state reset
--------------------

Both resets are asserted with every other input unknown for eight ``cfg_clk``
cycles. The inputs are then driven to known values (no valid, no request,
``egr_tready`` = 1, test inputs 0) and, after four more ``cfg_clk`` cycles,
the outputs below are watched at every falling edge of their clock until the
end. Both resets are released, five register accesses are made (reads of
``ID``, ``STATUS`` and ``SLOT_TIMEOUT``, a write to ``SLOT_TIMEOUT`` and a read
of an unmapped address), and 300 ``clk`` cycles follow.

.. table:: Watched outputs

   ===========================================  ===========  ===========================
   Output                                       Clock        Must be known
   ===========================================  ===========  ===========================
   ``ingN_tready``, ``egr_tvalid``,             ``clk``      every cycle watched
   ``egr_tlast``
   ``csr_ack``, ``csr_err``                     ``cfg_clk``  every cycle watched
   ``csr_rdata``                                ``cfg_clk``  with ``csr_ack`` = 1
   ===========================================  ===========  ===========================

1.3 Layout targets
------------------

The targets and their sources are listed below.

.. table:: Layout targets

   ==============  ==========================================================
   Target          Rule
   ==============  ==========================================================
   Feedthrough     every ``ftout_data`` bit is driven from its ``ftin_data``
                   bit through exactly two flip-flops on ``clk``, with only
                   buffers, delay cells and inverter pairs between them
   Pins            the pin order file agrees with the DEF in layer and
                   position, lists every port bit, numbers each edge in
                   order of position, and meets the edges, spans and order of
                   *Virtual-array assembler: floorplan*, section 3; feedthrough
                   bit k enters and leaves at one height, in bit order from
                   the south, within 360 um
   Utilisation     standard-cell area of the layout (fill, decap and antenna
                   diodes excluded) over core area less macro area is 50 %
                   within 2 points (54 % for the final revision)
   Clock trees     every group of the clock report is present, and register
                   skew is at most 2 % of the period (0.170 ns on ``clk``,
                   0.500 ns on ``cfg_clk``)
   Frozen          die area, signal pins (layer, shape, position and
                   orientation) and the frozen DEF's cells (master, location
                   and orientation) are exactly as in the frozen DEF, and the
                   layout has no signal pin or macro that it lacks
   ==============  ==========================================================

The core area is the extent of the DEF rows. The synthesized netlist's
share of the same core is printed for reference only.

The clock report is the one the flow's clock-report target writes for the
stage ``7_final``. Insertion delay is printed per group but has no limit,
because the documents give none.

The frozen check runs only when a frozen DEF is given (``--frozen``). Make
gives the base the held abstract (``flow/vaa/abstract.def``, written from
the release 1.2 base) and the final revision the DEF that the flow writes
from the base's placed stage. Both contain the die area, the pins, the 14
SRAM macros and the 288 feedthrough registers.
Coordinates are compared in microns, so the two files may use different DEF
units, and an escaped name matches its plain form. Supply pins and the
placement status (``PLACED`` or ``FIXED``) are not compared. Every difference
is listed. An entry in ``PINS`` or ``COMPONENTS`` that cannot be read, or a
section whose entry count differs from its header, fails the check, and in
the layout it also fails the pin and utilisation checks.

1.4 Hand-off timing
-------------------

The hand-off views carry a setup and hold report for each mode (``func``,
``shift``) and corner (slow, typ, fast), timed on that corner's parasitics
from the view's own Liberty tables and SDC (*Virtual-array assembler:
integration notes*, section 7). ``scripts/view_summary.py`` reads the worst
setup and hold slack of each report, checks that the report's first path of
each type carries that slack, and writes the worst start and end points to
``views/summary.txt``. It fails if any of the twelve worst slacks is
negative, or if a report is missing or a line it needs cannot be read.

1.5 Kit's extra rules in windows
--------------------------------

``scripts/drc_tiles.py`` (make targets ``drc-tiles`` and
``final-drc-tiles``) runs the kit's extra-rule deck (``sg13g2_maximal``)
on the revision's merged GDS. The deck in its default hierarchical mode
had not finished on the whole block after two hours on one core. The
script cuts the layout into 6 x 4 windows of 445.5 x 335.5 um, each cut out
with a 40 um margin, runs the deck in its flat mode on each cut-out (one
core each, eight at a time), and keeps a marker only in the window whose
inside holds the centre of the marker's box. Clipping makes false markers
at a cut-out's edge; they lie in the margin and are dropped, and a marker
in the overlap of two cut-outs is counted once. The script fails if a
window's run fails, if its log does not report the deck completed, or if
a marker cannot be read or lies in a cell other than the top cell; the
markers themselves are reported, not judged.

Its self-test lays out two windows of 100 x 100 um with a 20 um margin, a
0.2 x 0.2 um Metal1 shape (under the deck's minimum area) on the west side of
the windows' common edge, and a legal shape that the west cut-out clips to
0.05 um2. It passes only if the west cut-out reports both as area markers
and the result keeps the first once, in the west window.

1.6 Spare cells
---------------

``scripts/spare_table.py`` reads the routed DEF, groups the cells named
``spare_*`` by cluster and writes the cluster table (centre, cells, area)
with totals and the spares' share of the standard-cell area. For every
logic cell (placed standard cells other than spares, fill, decap, tap,
antenna diodes and tie cells) it takes the distance from the cell's centre to
the nearest cluster centre, and it fails if the largest exceeds 150 um or if
the DEF holds no spare. It also gives the largest Manhattan distance from a
logic cell to the nearest spare gate or flip-flop, and counts a spare as
used when its output drives a net. The floorplan check (``check-floorplan``,
and on the routed DEF in ``make signoff``) fails if a spare flip-flop is on
a scan chain or has ``D``, ``SCD`` or ``SCE`` on anything but a tie-low
cell; a flip-flop in use, whose ``Q`` drives a net, may have ``D`` on logic.

1.7 Metal-only stage and flow inputs
------------------------------------

The checks of the metal-only stage below ran with that stage for releases
1.4 and 1.5. From release 1.6 the build runs no metal-only stage, and they
are not run. The stage stopped with an error when its change script added,
moved, resized or removed a cell, fill included. ``scripts/def_splice.py``
refuses a routed change in which a cell differs from the start, or a net
that the change does not list was routed or has other pins, and a listed net
with two pins or more and no wires. Its self-test runs a good case and those
bad ones. ``scripts/metal_record.py`` fails on a routing word or a change
line that it cannot read, on a missing timing report, and on a changed net
that the list lacks.

``scripts/held_abstract.py`` refuses a source DEF that holds any cell other
than macros and feedthrough registers, or other counts than 14 macros, 288
registers and 767 signal pins. ``scripts/congestion_map.py`` has a
self-test of its region table, which is also run against a wrong table and
must fail there.

In release 1.5 the metal-only stage also stopped, and deleted its database,
unless the routed DEF had the sha256 digest of release 1.4's, so that no
change of the flow files could alter the base. The same comparison, run by
hand on a copy of that DEF with one line added, printed ``FAILED`` and
exited 1; the release 1.5 build printed ``build/layout/8_metal.def: OK``.

1.8 Area record and CI count
----------------------------

``scripts/area_classes.py`` fails on a cell that fits none of its classes
and on a layout without nets, and ``tools/area_units.py`` on a module that
belongs to no unit and on a report without the top module. Each self-test
feeds those cases and must see them fail, and reads a good case back. The
CI target counts each step's result line and takes a step without one as
failed. Run with a step that does not exist in one lane, it printed
``2 passed, 1 failed`` and exited with an error.

2 Running
=========

The targets come from ``tools/scan_shift.mk`` and ``tools/xcheck.mk``. Each
runs its self-test first. The target check is run as shown.

.. code-block:: sh

   python3 scripts/check_targets.py --self-test
   python3 scripts/check_targets.py --utilisation 0.50
   python3 scripts/check_targets.py --only frozen --def build/vaa_final/final.def \
       --frozen build/vaa/frozen.def

Every simulation uses 4 threads and stops after 900 s. On the development
layout, the scan shift took 5 s and the four-state check under 1 s.

3 Results seen
==============

The bad cases were seen to fail as follows.

.. table:: Bad cases

   ================================  ==========================================
   Case                              Failure seen
   ================================  ==========================================
   ``scan_broken_chain.v``           marker never reaches ``scan_out[3]``
   ``xcheck_unreset_ack.sv``         ``csr_ack`` unknown after reset
   ``targets_feedthrough.v``         one stage on bit 1, a lone inverter on
                                     bit 2
   ``targets_small.def`` with        ingress port 1 west of port 2, a pin moved
   ``targets_pins.txt``              in the DEF
   ``targets_small.def`` with        ``ftin_data[1]`` south of bit 0, and
   ``targets_pins_feedthrough.txt``  leaving 4.2 um above where it enters
   ``targets_clocks.rpt``            0.250 ns register skew, east feedthrough
                                     group missing
   ``targets_frozen_macro.def``      macro ``g_bank[10]`` 3.78 um off its place
   ``targets_frozen_pin.def``        pin ``ftin_data[0]`` 3.84 um off its place
   ``targets_frozen_unread.def``     unread pin shape
   ``targets_frozen_other.def``      die area, layer of ``ftout_data[0]``,
                                     extra pin ``ftin_data[1]``, one register
                                     missing and one flipped
   ================================  ==========================================

The hand-off timing check's self-test builds twelve small reports for each
case. It passed a clean set and failed a set with a negative setup slack at
slow, one with a negative hold slack at fast, one with an unread path type
and one with a report missing. On the views of the release 1.1 build it
failed the base (setup -0.065 ns in ``func`` at slow, ``counter[59]`` of the
register file) and the final revision (-0.004 ns). On the release 1.2 build
it passed on both revisions (``runs/views_vaa.txt``,
``runs/views_vaa_final.txt``).

The windowed DRC's self-test (built by the script, not a file under
``tests/cases``) reported its Metal1 area fault in both cut-outs and the
cut-short shape in the west one, and kept the fault once. On the release
1.1 GDS of both revisions every window finished with no marker kept
(*Virtual-array assembler: sign-off record*, section 8.5).

Each frozen case is compared with ``targets_frozen.def``, which contains
three macros, three feedthrough registers, four signal pins and a supply pin.
The good case ``targets_frozen_match.def`` must pass. It holds the same parts
in 2000 DEF units with other placement status, one name unescaped, changed
supply pins and extra standard cells.

On the development layout (scratch netlist, routed and finished) all eight
chains shifted with their traced lengths (629 or 630 on ``clk``, 88 on
``cfg_clk``), every feedthrough bit passed two stages, the pins passed and
register skew was 0.119 ns on ``clk`` and 0.017 ns on ``cfg_clk`` at the clock
tree stage. The final stage's clock report was not run. The synthesized
netlist fills 46.2 % of that core, a figure printed for reference only.

The frozen check passed on the base revision's placed stage against a frozen
DEF made from it (767 signal pins, 14 macros and 288 registers compared). With
one macro moved by one row it failed as follows.

.. code-block:: text

   FAIL frozen: cell g_bank[10].u_bank.u_sram.u_macro is placed at (993.600, 105.840) FS, frozen (993.600, 102.060) FS

In the release 1.1 build (clean checkout of commit ``5910845``) the frozen
check passed on the routed final revision (die area, 767 signal pins, 14
macros and 288 other cells compared).

The frozen check against the held abstract passed on the release 1.2
build's placed base and on the routed layouts of both revisions built from
``2e5e2c5`` in the working build, and failed on the placed base of a rebuild of release 1.1 (``4a1d8be``): 286 of
the 288 feedthrough registers and 449 of the 767 signal pins were listed
off their places.

The spare checks and the flow's guards were seen to fail as follows.

.. table:: Bad cases of the spare checks and guards

   =======================================  ===================================================
   Case                                     Failure seen
   =======================================  ===================================================
   ``spare_table.py`` self-test, a logic    largest distance 299.1 um, beyond 150 um
   cell placed far from its cluster
   The release 1.2 base's routed DEF        no spare clusters found
   A placed base DEF with one spare         ``spare_c000_sdfrbpq_0`` reported with its SCE on
   flip-flop's ``SCE`` connection cut       no net, not on a tie-low cell
   A change script that moves one spare     ``changed cell: spare_c000_nand2_0``, and the stage
   NAND by one site, in ``eco-metal``       stops: the change is not metal-only
   ``held_abstract.py`` self-test, a        the DEF is refused (another cell, then a wrong
   source with another cell and one with    macro count)
   the wrong count
   ``congestion_map.py --self-test-wrong``  the region table differs from the expected one
   The release 1.4 base's routed DEF with   ``spare_c044_sdfrbpq_0`` has ``SCE`` on
   the used spare flip-flop's ``SCE``       ``u_csr.u_regfile.drift_hold``, not a tie-low cell
   moved to its own output net
   ``def_splice.py`` self-test, a moved     ``cells differ``; ``net b is not listed but was
   cell, a rerouted unlisted net and an     routed``; ``net b is not listed but its pins
   unlisted net with another pin            differ``
   ``metal_record.py`` self-test, an        ``unread routing word``; ``unread line``
   unknown via and a short change line
   =======================================  ===================================================

The first runs of the four-state check failed on the RTL and on the
synthesized netlist: after reset ``egr_tlast`` was unknown while
``egr_tvalid`` was 0, because it was taken from the unreset beat register of
the egress when the output buffer was empty. In the release 1.1 build the
check passed on the RTL and the synthesized netlist of both revisions, and
the scan shift passed through all eight chains of both (5,727 and 6,849
flip-flops). The final revision's two checks were run again at commit
``92bc2da`` on that build, because until then they read the base's RTL and
routed netlist under the final revision's make as well.

4 Limits
========

The scan shift drives both clock ports from one clock, so it does not show
which clock a chain's flip-flops are on. The four-state check watches only the
outputs listed and runs one seed with no traffic at the ingress ports. The
pin check takes the ``ftin_data`` and ``ftout_data`` span of 360 um (the
height of the feedthrough regions) without checking its centre on the middle
band.

The frozen check does not confirm that the frozen DEF itself contains 14
macros and 288 registers, but prints the counts it compared. It compares the
ports of a pin in their written order, and it does not look for standard cells
of the layout that the frozen DEF lacks. A frozen register that the router
resizes fails on its master.

The spare check measures to cluster centres in a straight line and to spare
cells in Manhattan distance, and does not judge how a metal change would be
routed. It does not check the ties of
spare gates other than the flip-flops.

The windowed DRC judges a rule whose context reaches further than the 40 um
margin across a window's edge (a shape wider than the margin, or a longer
distance) on clipped shapes near that edge. The deck's longest distances
are 20 um (LU.a) and 30 um (Slt.c). The deck's flat mode was compared with
its hierarchical mode on one 50 x 50 um cut-out only (the same inner result:
no marker further than 5 um from the cut-out's edge).
