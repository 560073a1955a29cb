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

## Release 1.5

Release 1.5 recovers area in the final revision's layout, in the same
outline and with the same RTL; the base is release 1.4's. It is built from
a clean checkout of commit `21b9e0c` with an empty `build/` by one `make
signoff SIGNOFF_FLAGS=--record`, and judged by `signoff run --release` on
the base at `5ba1d6a` (its record unchanged) and on the final revision at
its record commit `ccf8b49`. Causes, trials and figures are in
`runs/area.rst`, the runs in `runs/signoff.rst`, section 12.

* **Base revision `vaa`: SIGNOFF PASS** in `make signoff` (30 passed) and
  in the release run (31 passed, frozen against release 1.3's routed DEF and
  record among them). Its routed DEF keeps release 1.4's sha256 digest, which the
  build now checks, and every figure and own check is release 1.4's.
* **Final revision `vaa_final`: SIGNOFF PASS** in `make signoff` (30
  passed, frozen against the base with 0 changes among them) and in the
  release run (31 passed, frozen and record among them). **Utilisation 55.5 %** (58.7 % in release 1.4), within
  the 2 points of the 54 % that the requirements expect, so the own check
  passes. Views with no negative slack at any mode and corner (worst setup
  +0.147 ns, hold +0.062 ns). Register skew 0.212 ns (0.195 ns in release
  1.4) misses the aim of 0.170 ns and stays in `signoff/pending`.
* **Where the area went** (release 1.4, final revision): scan flip-flops
  26.5 points, logic 19.8, setup repair 4.9 (3.2 of it kept from
  timing-driven placement), SRAM tie cells 1.45, clock tree 1.50, hold cells
  1.35, spares 0.85. The drift estimator is 21.4 % of the synthesised area,
  mostly the 1,118 flip-flops its sums and tables need; its RTL already
  shares one adder pair a port.
* **What recovered it** (flow of the final revision only), as the trials
  measured it: SRAM ties shared eight to a cell (2.0 points at global
  routing), hold repaired only on the extracted routes after the routed
  tree repair, since the tree's registers spread by 0.34 to 0.48 ns more on
  the global routes than on the estimates it was balanced on (1.4 points
  more, and less overflow), and slack beyond 0.10 ns given back as smaller
  cells after setup repair on the global routes (0.2 points more at the
  end). By class the layout lost 1.26 points of SRAM ties, 1.05 of setup
  repair, 0.38 of hold cells and 0.15 of clock tree. Dropped after trials:
  not keeping the placer's own repair, tree settings (leaf slew, cluster
  span), evening out the tree on global routes, more passes of the routed
  tree repair.

Release 1.4 (build `0dbb548`, records `86e769d` and `1b417dd`) made change
level 1 (`CTRL.DRIFT_HOLD`, `ID` bits [7:4] = 1): in the base in metal and
vias alone on release 1.3's routed layout with its spare cells
(`runs/change_level1.rst`), and in the final revision's RTL.

Release 1.3 (commit `2e5e2c5`, record `a16493a`) made the base layers fit
to be fixed: the held abstract, spare cells and a cut in global-route
overflow, with no change of function (`runs/base_layers.rst`).
Release 1.2 (commit `3b76f9d`, record `a5d7424`) signed off both revisions
at sign-off's corners and at the views', with pins and feedthrough
registers placed by the flow. Release 1.1 (commit `5910845`, rebuilt at
`4a1d8be`) signed off both revisions on sign-off's corners, but its views
missed setup at slow. Release 1.0 (`436175a`) passed neither revision.

## Targets and measured results

Figures of the release 1.5 build (clean checkout of `21b9e0c`): sign-off
figures from the release runs, own figures, spares and the views' timing
from the `make signoff` run of the same build, unless a row says otherwise.
The base's figures are release 1.4's, and its global-route overflow release
1.3's, whose routes it keeps.

| Target | Limit | Base `vaa` | Final `vaa_final` | Source |
|---|---|---|---|---|
| `clk` setup at slow 1.08 V 125 C, 5 % OCV, 255 ps uncertainty | slack >= 0 | +0.317 ns | +0.252 ns (release 1.4: +0.221) | sign-off slack |
| Hold at every corner, 50 ps uncertainty, both modes | slack >= 0 | +0.075 ns | +0.083 ns (release 1.4: +0.087) | sign-off slack |
| Hand-off views at their RC corners (R x1.206, C x1.189 at slow; R x0.794, C x0.811 at fast), both modes, slow, typical and fast | worst slack >= 0 | setup +0.142 ns, hold +0.082 ns | setup +0.147 ns, hold +0.062 ns (release 1.4: +0.206, +0.107) | `make view-check`, `runs/views_*.txt` |
| `cfg_clk` 40 MHz and shift mode 25 MHz | slack >= 0 | pass | pass | sign-off slack |
| I/O budgets: ingress 3.4, egress 4.25, feedthrough 4.7, register port 10 ns | as stated | met | met | sign-off sdc, slack |
| Static IR drop per rail, fed at the chip's TopMetal2 crossings | <= 3 % | 2.11 % | 1.94 % | sign-off ir |
| Outline about 2:1, long side west-east, frozen | 3,587,000 to 3,587,120 um2, aspect 1.9 to 2.1 | 3,587,060 um2, 1.992 | same outline | sign-off goals |
| Change level 1: base layers against release 1.3's routed DEF | 0 cells added, removed, resized, moved; only the listed nets rerouted | 0, 0, 0, 0; 32 nets rerouted, 32 listed | rebuilt by its flow; frozen against the base: 0 changes | sign-off frozen, `runs/change_level1.rst` |
| Masks changed by the change | recorded | Metal1 to Metal5, Via1 to Via4; TopVia1, TopMetal1, TopVia2, TopMetal2 and every cell layer unchanged | (new masks) | sign-off frozen `layers`, `scripts/metal_record.py` |
| Spares used and left | recorded | 10 used (7 clusters: 1 flip-flop, 7 mux2, 1 nand2, 1 xor2), 495 gates and flip-flops left | 0 used, 530 left | `make spare-check` |
| `ID` | change level 1 | 0x5641_4111 | 0x5641_4112 | bench, every run |
| Held abstract: signal pins and feedthrough registers moved since release 1.2 | 0 and 0 | 0 and 0 (own check against `flow/vaa/abstract.def`) | 0 and 0 (frozen against the base: 0 changes; own check: pass) | `scripts/check_targets.py`, sign-off frozen |
| Spare cells: clusters, cells, area, share of cell area | 1 to 2 % of cell area; a cluster within 150 um of every logic cell | 101, 808, 13,378 um2, 1.61 %; farthest 141.4 um (Manhattan to a spare cell 181.4 um) | 107, 856, 14,172 um2, 1.55 %; farthest 142.3 um (Manhattan 188.3 um) | `make spare-check`, `runs/spares_*.rst` |
| Global-route overflow before detailed routing | 0, or listed after three attempts | **154 edges, 186 tracks** (release 1.3) | **230 edges, 320 tracks** (release 1.4: 226, 302) | global route, `make congestion-map` |
| Utilisation (spares included) | 50 % base, 54 % final (within 2 points) | 50.4 % | 55.5 % (release 1.4: 58.7 %) | `scripts/check_targets.py` |
| Register skew on `clk` (own aim, 2 % of the period) | <= 0.170 ns | 0.156 ns | **0.212 ns** (release 1.4: 0.195) | `scripts/check_targets.py` |
| Standard-cell area of the layout, in points of the core less the SRAMs | recorded | 830,676 um2, 50.4 | 914,666 um2, 55.5 (release 1.4: 967,739, 58.7) | `scripts/area_classes.py`, `runs/area_tables.rst` |
| Tie cells, of them on SRAM inputs | recorded | 4,435, 3,292 | 1,694, 426 (release 1.4: 4,560, 3,292) | `scripts/area_classes.py` |
| Clock-tree cells and hold cells | recorded | 1,644 and 2,224 | 1,853 and 1,927 (release 1.4: 1,911 and 2,667) | `scripts/area_classes.py` |
| Power | recorded | 44.6 mW | 47.8 mW (release 1.4: 48.7) | sign-off power |
| Pin edges and order | plan | pass | pass | floorplan and target checks |
| Feedthrough: two stages, exactly two cycles | 2 | 2 (144 of 144 bits) | 2 (144 of 144 bits) | bench, `scripts/check_targets.py` |
| Vector period at full load | <= 96 cycles | 95.86 | 95.86 | bench `+test=workload` |
| Head latency, last sample to first beat | <= 14 cycles | 13 | 13 | bench, every run |
| Scan: eight chains, 0 to 6 on `clk`, 7 on `cfg_clk`; spare flip-flops off the chains | 8 chains | all shift; 101 spares off, 1 of them in use | all shift; 106 spares off | `make scan-shift`, floorplan check |
| Control outputs known after reset | no X | pass | pass | `make xcheck` |
| Coverage, lines and branches | >= 90 % | 99.94 %, 99.69 % | 99.94 %, 99.69 % | sign-off coverage |
| Mutants caught | >= 85 % | 30 of 30 | 30 of 30 | sign-off mutants |
| DRC (main rules) and LVS | clean | 0 markers, pass | 0 markers, pass | sign-off drc, lvs |
| DRC with the kit's extra rules | recorded | extra-rule deck in 24 windows on the changed GDS: 0 markers | extra-rule deck in 24 windows on the rebuilt GDS: 0 markers | `make drc-tiles` and its `final-` twin |
| Size | about 30,000 and 32,500 instances | 39,638 synthesised cells (the layout keeps release 1.3's netlist with the change in spares) | 45,523 synthesised cells | sign-off size |

## Open items

Each item is listed in `signoff/pending`, the verification plan or the run
records with its figure and cause.

* **Masks.** The change needs nine masks (Metal1 to Metal5, Via1 to Via4).
  The new wires could have stayed on Metal4 and below, but every existing
  net that the change touches is routed again whole, so its old Metal5
  wires change too (`runs/change_level1.rst`, section 3).
* **Scan.** The new register is outside the chains. Its own cone (24
  stuck-at faults) is not observed by scan, and its value is unknown to a
  pattern that does not clear it, which reaches `bridge_rdata[1]` and the
  estimator's close; no test pattern generator was run to count the loss.
* **Bench limit.** Which step of the bench's sweep puts a `CTRL` write in
  the cycle of a close cannot be seen at the ports; a design in which such
  a write acts at once passes (verification plan, section 5).
* **CI** does not rebuild the release 1.3 start or run the metal-only stage;
  `make signoff` does.
* **Global-route overflow** is not zero: base 154 edges and 186 tracks
  (release 1.3 routes, kept), final revision 230 and 320 (226 and 302 in
  release 1.4), with the most in channel B, the mouth of its second column
  gap and the pin edges of rows 3 and 4; the detailed router ends with no
  violation.
* **Final revision register skew on `clk`** 0.212 ns against the aim of
  0.170 ns (0.195 ns in release 1.4). The tree leaves the tree stage 12 to
  16 levels and over 2 ns deep whatever its settings, and the routed tree
  repair ends near 0.21 ns (`runs/area.rst`, section 2.3). Sign-off's clock
  check passes.
* **Final revision's margins** shrank with the area: views' worst setup
  +0.147 ns (egress port paths) and hold +0.062 ns at fast, sign-off's hold
  +0.083 ns.
* **IR drop** 2.11 % (base) and 1.94 % (final) of the supply, within 3 %.
* **Spare cells** include no `cfg_clk` flip-flop, drive 1 only, and one
  multiplexer a cluster (integration notes, section 8.2).
* **CI** took 35.4 minutes alone on a fresh clone of `13026b6` (two lanes),
  most of it the two benches in a row (base 14, final revision 20 minutes).
  In three lanes (`5296f9e`) it passed on a fresh clone of `ccf8b49` (11
  passed, 0 failed) in 29.3 minutes, beside the two release runs and the
  release build; it was not measured alone. No check was dropped; the aim
  is 20 minutes.
* **Kit DRC**: the extra-rule deck in 24 windows found no marker on either
  revision's release 1.4 layout. It was not run on the final revision's
  release 1.5 layout (sign-off's DRC without the extra rules passes on it),
  and the kit's full deck with its density tables was run on neither. The
  SRAMs are black boxes to DRC and LVS.
* **rtl check**: 288 of 5,749 (base) and 288 of 6,871 (final revision)
  registers' next states rest on random runs rather than a proof, as before.

## Building

One make command rebuilds every result from this checkout and the installed
tools. `build/` holds all outputs and may be a link to a cache folder.

| Command | Result |
|---|---|
| `make ci` | the checks that CI runs (`.ci/run` installs its packages and calls this) |
| `make lint` | lint of the RTL |
| `make synth`, `make eqcheck` | synthesised netlist of the base, and its equivalence with the RTL |
| `make model` | the Murphi models of the slot protocol (outside CI) |
| `make groute` | the base flow on the changed RTL through global routing (used by CI's placed checks; the base's hand-off comes from the metal-only stage) |
| `make final gds views` | the base's layout (release 1.3 with the metal-only change) and hand-off views in `build/vaa/` |
| `make final-src`, `make final-layout` | the final revision's sources (base plus `eco/`) and its layout and views in `build/vaa_final/` |
| `make signoff` | both revisions from synthesis to views, the sign-off command and the project's own checks on each |
| `make signoff SIGNOFF_FLAGS=--record` | the same, with the sign-off runs renewing `runs/signoff.csv` |
| `make view-check` | the hand-off views' worst setup and hold at every mode and corner, failing on a negative slack (run by `make signoff` for both revisions) |
| `make held-abstract RELEASE_FROZEN_DEF=...` | `flow/vaa/abstract.def` written again from the release 1.2 build's frozen DEF |
| `make area-units`, `make area-record` | both revisions synthesised with their units kept, and the area tables of `runs/area_tables.rst` from the build's hand-off layouts |
| `make congestion-map` | the last global route's overflow by region and its map, in `build/layout/` |
| `make spare-check`, `make runs/spares_vaa.rst runs/vaa_spares.png`, `make final-picture` | the spare check of the routed block, and the cluster tables and pictures of `runs/` |
| `make start` | release 1.3's base rebuilt from commit `2e5e2c5` in `build/start`, checked against its DEF digest |
| `make eco-metal METAL_SCRIPT=...` | the metal-only change of the base (default `eco/drift_hold.tcl`; `eco/metal_example.tcl` changes no function) |
| `make eco-metal-logic` | the change's netlist without routing, for a proof before the route |
| `make metal-record` | `runs/change_level1_tables.rst` and `runs/vaa_metal.png` from the build and its sign-off report |
| `make rc-compare` | the kit's extraction rules files compared with the layer stack and on the routed base (`LAYOUT_DIR=` names another database) |
| `make drc-extra`, `make final-drc-extra` | the kit's full DRC deck, extra rules included, on each revision (its tables take about an hour; its extra-rule deck did not finish on the whole block in two hours) |
| `make drc-tiles`, `make final-drc-tiles` | the kit's extra-rule deck in its flat mode over 24 windows, eight at a time, with a self-test first (82 minutes for the final revision beside another run) |

The project needs the sign-off command `signoff` (the project's sign-off:
only its verdict SIGNOFF PASS counts as signed off), the synthesis,
place-and-route, simulation and equivalence tools listed with their
versions in `tools/README.rst`, OpenROAD and KLayout for pictures and the
GDS merge, Verilator, the Debian package `patch`, git with this
repository's history (`make start`), and the IHP SG13G2 PDK
under `$PDK_ROOT`. The Murphi models need the Debian package `rumur`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the base revision, one module a file |
| `eco/` | the final revision as patches to the RTL (`10_rtl.patch`) and to the model, testbench and design file (`20_bench.patch`), the base's metal-only change (`drift_hold.tcl`) and an example of no function (`metal_example.tcl`) |
| `tb/`, `model/` | self-checking testbench and its bit-exact reference model; Murphi models in `model/murphi/` |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | the layout flow library (`flow/lib`), the base block's settings and scripts with the held abstract (`flow/vaa`) and the final revision's, which start from the base (`flow/vaa_final`) |
| `tools/` | everything that names a tool: make include, synthesis script, layout hooks, equivalence job, simulation fragments |
| `scripts/` | the project's own checks, the sine table generator, the GDS merge, SPEF scaling, the extraction rules comparison, the picture scripts, the held abstract's generator, the congestion map, the spare table, the DEF splice of the metal-only stage and the record of a metal change |
| `signoff/` | sign-off configurations of both revisions, the locked limits of the specification and the list of open items |
| `doc/` | interface, specification, floorplan, protocol, verification plan, design review, integration notes, own checks |
| `runs/` | the table of runs, the sign-off record, a record of each run that decided something, the spare tables and the congestion pictures (`runs/congestion/`) |
| `tests/cases/` | bad inputs that the project's own checks must reject |
