.. ===========================================================================
.. change_level1.rst : change level 1 of the base, made in metal
.. ===========================================================================

===================================================================
Virtual-array assembler: change level 1 in the base's metal
===================================================================

Change level 1 adds ``CTRL.DRIFT_HOLD`` and the change level in ``ID``
(*Virtual-array assembler: interface*, sections 3.5.1 and 5). The base's
base layers were fixed at release 1.3, so the change was made in metal and
vias alone, with the spare cells of that release. This record gives what a
chip team needs to accept the change: the logic added and the spares that
carry it, the nets cut, joined and routed again, the masks that change, the
timing of the new paths, and sign-off's frozen figures. The final revision
takes the same change in its RTL and is rebuilt by its own flow.

1 Start
=======

The start is the routed layout of release 1.3, rebuilt by ``make start``
from commit ``2e5e2c5`` with that commit's own flow in ``build/start``. The
build stops unless the routed DEF has the sha256 digest of the release 1.3
build, ``2274dd27...``, which ``flow/flow.mk`` holds. In this work the
rebuild gave that digest, as the release 1.3 build and an earlier working
build had. Its routed timing at the views' RC corners read a worst setup
of +0.062 ns and a worst hold of +0.081 ns.

2 Logic added
=============

The RTL change (*Virtual-array assembler: design specification*, section
12) needs one register and five changes of logic. Each is made with spare
cells as below. The gate names ``_N_`` are those of the release 1.3
netlist, and each gate's function was read from that netlist and proved by
the equivalence check of the changed netlist against the changed RTL.

.. table:: Logic of change level 1 and the spares that carry it

   ============================  ==================================  =====================================================
   RTL                           Spare cells                         Netlist change
   ============================  ==================================  =====================================================
   ``drift_hold`` register       c044 ``sdfrbpq_1``                  flip-flop of the cluster, its clock pin a sink of
                                                                     the ``clk`` tree already
   its write enable              c043 ``mux2_1``                     ``S`` on ``_40701_`` (!(write and CTRL)), ``A0`` on
                                                                     ``bridge_wdata[1]``, ``A1`` on the register
   its synchronous reset         c044 ``mux2_1``                     ``S`` on ``_34792_`` (!rst_n), ``A1`` on the tie-low
   buffer to the estimator       c044 ``xor2_1``                     ``B`` on the tie-low
   error only during a stop      c055 ``mux2_1``                     ``bridge_wdata[0]`` unless ``run``, into ``A2`` of
                                                                     ``_34591_`` in place of ``bridge_wdata[0]``
   ``start`` only from idle      c050 ``mux2_1``                     old start term ``_34349_`` unless ``run``, into the
                                                                     ``start`` register's ``D``
   ``CTRL[1]`` read-back         c054 ``mux2_1``                     ``drift_hold`` when the address is ``CTRL``
                                                                     (``_00958_``), else ``_05533_``, into
                                                                     ``rebuffer13644``
   ``ID`` bit 4                  c041 ``nand2_1``, c041 ``mux2_1``   !``local_err`` on ``local_done`` (``_00892_``), else
                                                                     the old next state ``_05288_``, into
                                                                     ``csr_rdata[4]``'s ``D``
   close held                    c058 ``mux2_1``                     ``!full[0]`` (``_37463_``) or ``drift_hold``, into
                                                                     ``A`` of ``_38262_`` (!``close_kept``)
   ============================  ==================================  =====================================================

Ten cells of seven clusters were used. The register's ``RESET_B`` stays on
its cluster's tie-high and its ``SCD`` and ``SCE`` on the tie-low, so the
register is outside the scan chains. That costs scan coverage in two ways.
The faults of the register and of the three cells that only it reads or
feeds (c043 and c044 multiplexers, c044 XOR2) cannot be observed in one
capture cycle: 12 pins that are not tied, 24 stuck-at faults, against the
block's 354,570 pin faults (two for each pin of the 51,383 logic cells of
the changed netlist), about 0.007 %. Second, the register's ``D`` follows
the scan data during shift, so its value is unknown to a test pattern
unless the pattern clears it first (``rst_n`` low for a capture cycle). An
unknown ``drift_hold`` makes c054's multiplexer output unknown at the
``CTRL`` address and c058's output unknown whenever ``full[0]`` is set, so
captures through ``bridge_rdata[1]`` and the estimator's close logic must
be masked or preceded by that clear. No test pattern generator was run, so
the faults lost that way were not counted. The bench tests the change
functionally on the RTL and on the changed netlist.

3 Route
=======

The metal-only stage destroyed the wires of the 32 listed nets, held the
other 56,467 routed nets as special wires of their 957,965 routed shapes,
routed the listed nets and spliced them into the start's DEF. The router
ended with no violation, and the stage's antenna check found none.

Five trials on the release 1.3 database came first, with four threads (table
of runs, rows ``cl1-trial1`` to ``cl1-trial5``). Routed without the other
nets held, the router moved two nets that the change does not touch
(``cal_addr[4]`` and ``ref_count[6]``), which led to the held-net stage.
With the error term's gate as a NOR2 beside the ``run`` register, its output
ran 560 um to ``_34591_`` and a crossing path from ``bridge_wdata[0]``
missed its 8.5 ns bound by 0.837 ns; a multiplexer beside the gate fixed it.
With the routes kept to Metal4, Metal5 changed all the same, because nets
that existed before lose their old Metal5 wires, and the register's output
broke its 0.30 pF limit (0.33 pF); the XOR2 buffer and the full layer range
fixed that.

4 Tables
========

The tables below are written by ``scripts/metal_record.py`` (``make
metal-record``) from the release build's layout, views and sign-off report.

.. include:: change_level1_tables.rst

5 Masks
=======

No cell moved, so every layer of the cells (wells, implants, active, poly,
contacts) keeps its shapes. Of the routing and cut layers, Metal1 to Metal5
and Via1 to Via4 changed, and TopVia1, TopMetal1, TopVia2 and TopMetal2 did
not. Sign-off's frozen check judges the cell layers through ``base_layers``
and the four top layers through its ``layers`` list.

6 Picture
=========

``runs/vaa_metal.png`` shows the base with the spare clusters in red, the
ten spare cells used framed in blue and the changed nets in orange.
