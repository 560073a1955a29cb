# vaa: virtual-array assembler

The virtual-array assembler takes range-Doppler samples from the four
cascaded transceivers of an imaging radar, corrects each sample for
calibration phase and gain, LO drift and TDM-MIMO motion, collects the 192
samples of every detection in a reorder buffer of twelve two-port SRAMs, and
sends the completed vectors to the angle engine in sequence order. It also
carries the 144-bit capture bus across the block with two cycles of latency.
It is built flat in IHP SG13G2 for a 117.5 MHz `clk`, with 14 SRAM macros,
in two revisions that share one outline, one pin list and one macro
placement, held since release 1.2, and carry spare cells for changes in
metal: the base `vaa`, and the final `vaa_final`, which tracks the LO
drift of each of the 16 receivers.

<img src="runs/vaa_routed.png" width="480" alt="routed layout of the base revision">

## Release 1.6

Release 1.6 mends three defects of the slot and frame timeouts in the RTL
of both revisions: a restart could send one beat of the stopped run's head,
`SLOT_TIMEOUT` = 1 released an empty vector after each timeout release, and
a `FRAME_TIMEOUT` lowered in an open frame was ignored until its counter
wrapped. The testbench has a part for each (`slottimer`, `frametimeout`,
`restart`), seen to fail on the release 1.5 RTL and to pass on the mended
one. The base is now laid out from its RTL by its own flow in the held
outline, like the final revision, since the mends need new logic. CI's
placed check fails on a single unconstrained endpoint or port without a
delay, with a self-test on a case in `tests/cases/`, the final revision's
CI lane runs coverage and mutants, and the routed repair's setup margin is
set once. Causes, tests and figures are in `runs/timeouts.rst`, the runs in
`runs/signoff.rst`, section 13.

Both revisions were built from a clean checkout of commit `a36ee59` with an
empty `build/` by one `make signoff SIGNOFF_FLAGS=--record`, and the record
is committed. That build's mutation checks left one survivor in each
revision (the frame timer's kept value), so the `frametimeout` part was
extended at `f0c9e1d` and the build repeated from a clean checkout of that
commit (12:37, 63 minutes): both revisions SIGNOFF PASS again with 30 of 30
mutants caught, the same figures and the same record.

* **Base revision `vaa`: SIGNOFF PASS** (30 passed, frozen against the
  held abstract with 0 changes among them). Every own check passes:
  utilisation 50.0 %, register skew 0.167 ns, views with no negative slack
  (setup +0.132 ns, hold +0.099 ns).
* **Final revision `vaa_final`: SIGNOFF PASS** (30 passed, frozen against
  the base with 0 changes among them). Register skew 0.170 ns now meets its
  aim, but **utilisation 56.4 %** (55.5 % in release 1.5) misses the 54 %
  within 2 points of the own check and stays in `signoff/pending`: the same
  flow on the mended netlist took 0.84 points more in setup repair, clock
  tree, design repair and scan-enable buffers, and release 1.6 lays each
  revision out once.
* The base's metal-only change of releases 1.4 and 1.5 left the build; its
  scripts stay in the tree and ran at commit `a9c7846` (see Building).

Commit `59ad896` changed documents alone. The interface and integration
notes now state the stall of every port behind a device without references,
the vector period with references (a final-revision frame needs at least 4
detections), and rules left open; no design or flow file changed, so the
figures below are still those of the release 1.6 builds.

Release 1.5 (build `21b9e0c`, records `ccf8b49` and `a9c7846`) recovered
area in the final revision's layout (55.5 % from 58.7 %) by sharing SRAM
ties, repairing hold only after the routed tree repair and giving slack
beyond 0.10 ns back as smaller cells (`runs/area.rst`).

Release 1.4 (build `0dbb548`, records `86e769d` and `1b417dd`) made change
level 1 (`CTRL.DRIFT_HOLD`, `ID` bits [7:4] = 1): in the base in metal and
vias alone on release 1.3's routed layout with its spare cells
(`runs/change_level1.rst`), and in the final revision's RTL. From release
1.6 the base takes it in its RTL too.

Release 1.3 (commit `2e5e2c5`, record `a16493a`) made the base layers fit
to be fixed: the held abstract, spare cells and a cut in global-route
overflow, with no change of function (`runs/base_layers.rst`).
Release 1.2 (commit `3b76f9d`, record `a5d7424`) signed off both revisions
at sign-off's corners and at the views', with pins and feedthrough
registers placed by the flow. Release 1.1 (commit `5910845`, rebuilt at
`4a1d8be`) signed off both revisions on sign-off's corners, but its views
missed setup at slow. Release 1.0 (`436175a`) passed neither revision.

## Targets and measured results

Figures of the release 1.6 build (clean checkout of `a36ee59`, `make
signoff SIGNOFF_FLAGS=--record`): sign-off figures from its runs, own
figures, spares and the views' timing from the own checks of the same
build. Release 1.5's figure follows in parentheses where it differs.

| Target | Limit | Base `vaa` | Final `vaa_final` | Source |
|---|---|---|---|---|
| `clk` setup at slow 1.08 V 125 C, 5 % OCV, 255 ps uncertainty | slack >= 0 | +0.281 ns (+0.317) | +0.206 ns (+0.252) | sign-off slack |
| Hold at every corner, 50 ps uncertainty, both modes | slack >= 0 | +0.093 ns (+0.075) | +0.070 ns (+0.083) | sign-off slack |
| Hand-off views at their RC corners (R x1.206, C x1.189 at slow; R x0.794, C x0.811 at fast), both modes, slow, typical and fast | worst slack >= 0 | setup +0.132 ns, hold +0.099 ns | setup +0.096 ns, hold +0.084 ns (+0.147, +0.062) | `make view-check`, `runs/views_*.txt` |
| `cfg_clk` 40 MHz and shift mode 25 MHz | slack >= 0 | pass | pass | sign-off slack |
| I/O budgets: ingress 3.4, egress 4.25, feedthrough 4.7, register port 10 ns | as stated | met | met | sign-off sdc, slack |
| Static IR drop per rail, fed at the chip's TopMetal2 crossings | <= 3 % | 2.26 % (2.11) | 2.33 % (1.94) | sign-off ir |
| Outline about 2:1, long side west-east, frozen | 3,587,000 to 3,587,120 um2, aspect 1.9 to 2.1 | 3,587,060 um2, 1.992 | same outline | sign-off goals |
| Held abstract: outline, pins and their order, macros and feedthrough registers since release 1.2 | 0 changes | frozen against `flow/vaa/abstract.def`: 0 changes; own check pass | frozen against the base: 0 changes; own check pass | sign-off frozen, `scripts/check_targets.py` |
| `ID` | change level 1 | 0x5641_4111 | 0x5641_4112 | bench, every run |
| Spare cells: clusters, cells, area, share of cell area | 1 to 2 % of cell area; a cluster within 150 um of every logic cell | 106, 848, 14,040 um2, 1.70 %; farthest 140.9 um (Manhattan to a spare cell 185.6 um); 0 used | 104, 832, 13,775 um2, 1.48 %; farthest 140.8 um (Manhattan 177.1 um); 0 used | `make spare-check`, `runs/spares_*.rst` |
| Global-route overflow before detailed routing | 0, or listed after three attempts | **104 edges, 129 tracks** (154, 186) | **281 edges, 522 tracks** (230, 320) | global route, `make congestion-map` |
| Utilisation (spares included) | 50 % base, 54 % final (within 2 points) | 50.0 % | **56.4 %** (55.5) | `scripts/check_targets.py` |
| Register skew on `clk` (own aim, 2 % of the period) | <= 0.170 ns | 0.167 ns | 0.170 ns (0.212) | `scripts/check_targets.py` |
| Standard-cell area of the layout, in points of the core less the SRAMs | recorded | 824,262 um2, 50.0 | 928,528 um2, 56.4 (914,666, 55.5) | `scripts/area_classes.py`, `runs/area_tables.rst` |
| Tie cells, of them on SRAM inputs | recorded | 4,435, 3,292 | 1,690, 426 | `scripts/area_classes.py` |
| Clock-tree cells and hold cells | recorded | 2,010 and 1,758 | 2,013 and 2,134 (1,853 and 1,927) | `scripts/area_classes.py` |
| Power | recorded | 44.5 mW | 48.6 mW (47.8) | sign-off power |
| Pin edges and order | plan | pass | pass | floorplan and target checks |
| Feedthrough: two stages, exactly two cycles | 2 | 2 (144 of 144 bits) | 2 (144 of 144 bits) | bench, `scripts/check_targets.py` |
| Vector period at full load, without references (a frame's references add up to one cycle each per port, interface section 3.1) | <= 96 cycles | 95.86 | 95.86 | bench `+test=workload` (detections only) |
| Head latency, last sample to first beat | <= 14 cycles | 13 | 13 | bench, every run |
| Scan: eight chains, 0 to 6 on `clk`, 7 on `cfg_clk`; spare flip-flops off the chains | 8 chains | all shift (5,854 flip-flops, `drift_hold` among them); 106 spares off | all shift; 104 spares off | `make scan-shift`, floorplan check |
| Control outputs known after reset | no X | pass | pass | `make xcheck` |
| Coverage, lines and branches | >= 90 % | 99.94 %, 99.69 % | 99.94 %, 99.69 % | sign-off coverage |
| Mutants caught | >= 85 % | 30 of 30 at `f0c9e1d` (29 of 30 at `a36ee59`) | 30 of 30 at `f0c9e1d` (29 of 30 at `a36ee59`) | sign-off mutants, `runs/signoff.rst` section 13 |
| DRC (main rules) and LVS | clean | 0 markers, pass | 0 markers, pass | sign-off drc, lvs |
| DRC with the kit's extra rules | recorded | not run on the release 1.6 layout | not run on the release 1.6 layout | `make drc-tiles` and its `final-` twin |
| Size | about 30,000 and 32,500 instances | 39,618 synthesised cells | 45,639 synthesised cells | sign-off size |

## Open items

Each item is listed in `signoff/pending`, the verification plan or the run
records with its figure and cause.

* **Final revision utilisation** 56.4 % against 54 % within 2 points (55.5 %
  in release 1.5). The mended netlist is 0.02 points larger after
  synthesis, but its layout took 0.84 points more in setup repair, clock
  tree, design repair and scan-enable buffers; no area trial was made, since
  release 1.6 lays each revision out once (`runs/timeouts.rst`, section 5).
* **Mutants.** The `a36ee59` build caught 29 of 30 in each revision; the
  survivor acts only on a frame timer stopped at 2^20 - 1. With the
  `frametimeout` part of `f0c9e1d` the repeated build caught 30 of 30 in
  both, though its draw need not contain that mutant.
* **Bench limits.** Which step of a sweep puts a `CTRL` write in the cycle
  of a close, or a stop in the cycle in which the slot timer expires, cannot
  be seen at the ports, and the cycle of a close after a lowered frame
  timeout is bounded only by the allowance for a table, except after the
  timer has stopped (verification plan, section 5).
* **Global-route overflow** is not zero: base 104 edges and 129 tracks,
  final revision 281 and 522 (230 and 320 in release 1.5), most of it in
  the second column gap, the middle band and channel B
  (`runs/congestion/base_r16.png`, `final_r16.png`); the detailed router
  ends with no violation.
* **Final revision's margins**: views' worst setup +0.096 ns (egress port
  path), sign-off's hold +0.070 ns.
* **IR drop** 2.26 % (base) and 2.33 % (final) of the supply, within 3 %.
* **Stall behind a device without references.** Such a device keeps every
  frame open until `FRAME_TIMEOUT` (so does a device short of references in
  the base), and every other port stops at its next frame's first reference
  until then, for ever while `FRAME_TIMEOUT` is 0. This is a limit of the
  design, stated in the interface (section 3.5) and the integration notes
  (section 9), not a mended defect.
* **Spare cells** include no `cfg_clk` flip-flop, drive 1 only, and one
  multiplexer a cluster (integration notes, section 8.2).
* **CI** passed on a fresh clone of `59ad896` (11 passed, 0 failed) in 18.2
  minutes with nothing else running, within the 20-minute aim, with the
  extended bench of `f0c9e1d` and the final revision's lane running coverage
  and mutants (15.8 minutes at `a36ee59`, before that bench).
* **Kit DRC**: the extra-rule deck in windows and the full deck with its
  density tables were not run on the release 1.6 layouts (sign-off's DRC
  without the extra rules passes on both). The SRAMs are black boxes to DRC
  and LVS.
* **rtl check**: some registers' next states rest on random runs rather than
  a proof, as in earlier releases.

## Building

One make command rebuilds every result from this checkout and the installed
tools. `build/` holds all outputs and may be a link to a cache folder.

| Command | Result |
|---|---|
| `make ci` | the checks that CI runs (`.ci/run` installs its packages and calls this) |
| `make lint` | lint of the RTL |
| `make synth`, `make eqcheck` | synthesised netlist of the base, and its equivalence with the RTL |
| `make model` | the Murphi models of the slot protocol (outside CI) |
| `make groute` | the base flow through global routing |
| `make final gds views` | the base's layout and hand-off views in `build/vaa/` |
| `make final-src`, `make final-layout` | the final revision's sources (base plus `eco/`) and its layout and views in `build/vaa_final/` |
| `make signoff` | both revisions from synthesis to views, the sign-off command and the project's own checks on each |
| `make signoff SIGNOFF_FLAGS=--record` | the same, with the sign-off runs renewing `runs/signoff.csv` |
| `make check-placed-self-test` | the placed check of CI on its broken case in `tests/cases/`, passing only if the check fails |
| `make view-check` | the hand-off views' worst setup and hold at every mode and corner, failing on a negative slack (run by `make signoff` for both revisions) |
| `make held-abstract RELEASE_FROZEN_DEF=...` | `flow/vaa/abstract.def` written again from the release 1.2 build's frozen DEF |
| `make area-units`, `make area-record` | both revisions synthesised with their units kept, and the area tables of `runs/area_tables.rst` from the build's hand-off layouts |
| `make congestion-map` | the last global route's overflow by region and its map, in `build/layout/` |
| `make spare-check`, `make runs/spares_vaa.rst runs/vaa_spares.png`, `make final-picture` | the spare check of the routed block, and the cluster tables and pictures of `runs/` |
| `make rc-compare` | the kit's extraction rules files compared with the layer stack and on the routed base (`LAYOUT_DIR=` names another database) |
| `make drc-extra`, `make final-drc-extra` | the kit's full DRC deck, extra rules included, on each revision (its tables take about an hour; its extra-rule deck did not finish on the whole block in two hours) |
| `make drc-tiles`, `make final-drc-tiles` | the kit's extra-rule deck in its flat mode over 24 windows, eight at a time, with a self-test first (82 minutes for the final revision beside another run) |

The base revision of releases 1.4 and 1.5 was release 1.3's routed layout
changed in metal alone (`runs/change_level1.rst`). That change ran at
commit `a9c7846` with `make start`, `make eco-metal` and `make
metal-record`. Its scripts (`eco/drift_hold.tcl`, `flow/lib/eco_metal.tcl`,
`flow/lib/eco_metal_final.tcl`, `scripts/def_splice.py`,
`scripts/metal_record.py`) stay in the tree, outside the build and CI.

The project needs the sign-off command `signoff` (the project's sign-off:
only its verdict SIGNOFF PASS counts as signed off), the synthesis,
place-and-route, simulation and equivalence tools listed with their
versions in `tools/README.rst`, OpenROAD and KLayout for pictures and the
GDS merge, Verilator, the Debian package `patch`, and the IHP SG13G2 PDK
under `$PDK_ROOT`. The Murphi models need the Debian package `rumur`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the base revision, one module a file |
| `eco/` | the final revision as patches to the RTL (`10_rtl.patch`) and to the model, testbench and design file (`20_bench.patch`), and the base's metal-only change of releases 1.4 and 1.5 (`drift_hold.tcl`) with an example of no function (`metal_example.tcl`), outside the build |
| `tb/`, `model/` | self-checking testbench and its bit-exact reference model; Murphi models in `model/murphi/` |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | the layout flow library (`flow/lib`), the base block's settings and scripts with the held abstract (`flow/vaa`) and the final revision's, which start from the base (`flow/vaa_final`) |
| `tools/` | everything that names a tool: make include, synthesis script, layout hooks, equivalence job, simulation fragments |
| `scripts/` | the project's own checks, the sine table generator, the GDS merge, SPEF scaling, the extraction rules comparison, the picture scripts, the held abstract's generator, the congestion map, the spare table, and the DEF splice and record of the metal-only change of releases 1.4 and 1.5 (outside the build) |
| `signoff/` | sign-off configurations of both revisions, the locked limits of the specification and the list of open items |
| `doc/` | interface, specification, floorplan, protocol, verification plan, design review, integration notes, own checks |
| `runs/` | the table of runs, the sign-off record, a record of each run that decided something, the spare tables and the congestion pictures (`runs/congestion/`) |
| `tests/cases/` | bad inputs that the project's own checks must reject |
