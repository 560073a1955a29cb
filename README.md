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

## Release 1.3

Release 1.3 makes the base layers of both revisions fit to be fixed and
later changed in metal only. It changes no function: the RTL, the locked
testbench, its model and the final revision's patches are those of release
1.2. It was built from a clean checkout of commit `2e5e2c5` with an empty
`build/`, by one `make signoff` with `SIGNOFF_FLAGS=--record` (both
revisions from synthesis to hand-off views, the sign-off command and the
project's own checks), whose figures commit `a16493a` put into
`runs/signoff.csv`. `signoff run --release` then judged both
configurations in that checkout at `a16493a`, which changes no build
input. Later commits change records and documents only. The runs are in
`runs/signoff.rst`, section 10, and the work in `runs/base_layers.rst`.

* **Base revision `vaa`: SIGNOFF PASS** in the release run (31 passed,
  frozen against the held abstract and record among them) and in `make
  signoff` (30 passed, the record written). Its hand-off views show no
  negative slack at any mode and corner (worst setup +0.143 ns, worst hold
  +0.081 ns). Every own check passes, register skew (0.156 ns) included.
* **Final revision `vaa_final`: SIGNOFF PASS** in the release run (31
  passed, frozen against the base and record among them) and in `make
  signoff` (30 passed, the record written). Its views show no negative
  slack (worst setup +0.206 ns, worst hold +0.107 ns). Two own checks miss
  and stand in `signoff/pending`: utilisation 58.1 % against 54 % (within
  2 points) and register skew 0.197 ns against 0.170 ns.
* **Held abstract (closed).** The floorplan of both revisions reads the
  release 1.2 base's die, rows, signal pins (shape, layer and edge), macro
  places and feedthrough register places from `flow/vaa/abstract.def`,
  which `scripts/held_abstract.py` wrote from that build's frozen DEF
  (clean checkout of `3b76f9d`, named in the file's header). The flow
  places no pin and no feedthrough register itself. Sign-off's base
  configuration judges the layout against the abstract (`[frozen]`: ports,
  pins, pin order, outline, placement) and finds 0 changes; the final
  revision keeps its frozen check against the base (0 changes). Pins and
  feedthrough registers moved since release 1.2: 0 and 0 on both revisions.
* **Spare cells (closed).** 101 clusters on the base and 105 on the final
  revision, one scan flip-flop on the `clk` tree, a mux, an xor, a nand
  and a nor each, tied through their own tie cells, in every
  standard-cell region with the channels between the SRAM rows. Every
  logic cell has a cluster within 141.4 um (base) and 140.7 um (final).
  They take 1.61 % and 1.45 % of the cell area. Tables and pictures:
  `runs/spares_vaa.rst`, `runs/spares_vaa_final.rst`,
  `runs/vaa_spares.png`, `runs/vaa_final_spares.png`. A metal-only change
  is made by `make eco-metal` and judged by sign-off's frozen check with
  `base_layers` (*Virtual-array assembler: integration notes*, section 8);
  the stage was run once with a change of no function (0 changes in the
  base layers, 2 nets rerouted).
* **Global-route overflow (open, after four kept attempts).** Base 154
  edges and 186 tracks (release 1.2: 1,346 and 1,972), final revision 211
  and 230 (666 and 1,063). The causes found and fixed were the placement's
  inverter pairs on the feedthrough hop, the port and hold buffers among
  the `ftout_data` pins, the placer's view of routing capacity and the
  grid's via stacks as wide as the straps. The rest lies where channel A
  meets column gap 2 (base) and in the south band beside the register
  port (final). The detailed router ends with no violation on both.
* **Cost.** The narrower via stacks raised the worst static IR drop from
  1.15 % to 2.11 % (limit 3 %). The final revision's utilisation rose from
  57.0 % to 58.1 %, 0.8 points of which are spares, and its register skew
  from 0.182 to 0.197 ns; both stay own misses in `signoff/pending`. The
  base's skew now meets its aim (0.156 ns).
* **RTL.** The base RTL was frozen at commit `9aa7743`. It was changed twice
  for reasons from review (rows R18 and R19 of *Virtual-array assembler:
  design review*): the register port reads its view of the `clk` reset
  through a synchroniser, and the `clk` side serves a request only after
  seeing it low for 10 cycles after its reset. For release 1.2 it was
  changed once more, for timing (commit `97890e1`): the register file
  registers each cycle's events before its counters add them (*Virtual-array
  assembler: design specification*, section 4.7). The final revision's RTL,
  model and testbench changes are the patches in `eco/`.
* **Outline.** Frozen: die 2673.12 x 1341.90 um (3,587,060 um2, aspect
  1.992), core 2663.52 x 1334.34 um, sized so that the base's routed
  standard cells take 50 % of the core less the macros.

Release 1.2 (commit `3b76f9d`, record `a5d7424`) signed off both revisions
at sign-off's corners and at the views', with pins and feedthrough
registers placed by the flow. Release 1.1 (commit `5910845`, rebuilt at
`4a1d8be`) signed off both revisions on sign-off's corners, but its views
missed setup at slow. Release 1.0 (`436175a`) passed neither revision.

## Targets and measured results

Figures of the release 1.3 build (clean checkout of `2e5e2c5`): sign-off
figures from the release runs, own figures, spares and the views' timing
from the `make signoff` run of the same build, overflow from the last
global route before detailed routing, unless a row says otherwise.

| Target | Limit | Base `vaa` | Final `vaa_final` | Source |
|---|---|---|---|---|
| `clk` setup at slow 1.08 V 125 C, 5 % OCV, 255 ps uncertainty | slack >= 0 | +0.317 ns | +0.362 ns | sign-off slack |
| Hold at every corner, 50 ps uncertainty, both modes | slack >= 0 | +0.075 ns | +0.082 ns | sign-off slack |
| Hand-off views at their RC corners (R x1.206, C x1.189 at slow; R x0.794, C x0.811 at fast), both modes, slow, typical and fast | worst slack >= 0 | setup +0.143 ns, hold +0.081 ns | setup +0.206 ns, hold +0.107 ns | `make view-check`, `runs/views_*.txt` |
| `cfg_clk` 40 MHz and shift mode 25 MHz | slack >= 0 | pass | pass | sign-off slack |
| I/O budgets: ingress 3.4, egress 4.25, feedthrough 4.7, register port 10 ns | as stated | met | met | sign-off sdc, slack |
| Static IR drop per rail, fed at the chip's TopMetal2 crossings | <= 3 % | 2.11 % | 2.03 % | sign-off ir |
| Outline about 2:1, long side west-east, frozen | 3,587,000 to 3,587,120 um2, aspect 1.9 to 2.1 | 3,587,060 um2, 1.992 | same outline | sign-off goals |
| Held abstract: signal pins and feedthrough registers moved since release 1.2 | 0 and 0 | 0 and 0 (frozen against `flow/vaa/abstract.def`: 0 changes) | 0 and 0 (frozen against the base: 0 changes; own check against the abstract: pass) | sign-off frozen, `scripts/check_targets.py` |
| Spare cells: clusters, cells, area, share of cell area and of utilisation | 1 to 2 % of cell area; a cluster within 150 um of every logic cell | 101 clusters, 808 cells, 13,378 um2, 1.61 %, 0.8 points; farthest 141.4 um | 105 clusters, 840 cells, 13,907 um2, 1.45 %, 0.8 points; farthest 140.7 um | `make spare-check`, `runs/spares_*.rst` |
| Global-route overflow before detailed routing | 0, or listed after three attempts | **154 edges, 186 tracks** | **211 edges, 230 tracks** | global route, `runs/base_layers.rst` |
| Utilisation (spares included) | 50 % base, 54 % final (within 2 points) | 50.4 % | **58.1 %** | `scripts/check_targets.py` |
| Register skew on `clk` (own aim, 2 % of the period) | <= 0.170 ns | 0.156 ns | **0.197 ns** | `scripts/check_targets.py` |
| Pin edges and order | plan | pass | pass | floorplan and target checks |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | as stated | pass | pass | sign-off routing |
| Feedthrough: two stages, exactly two cycles | 2 | 2 (144 of 144 bits) | 2 (144 of 144 bits) | bench, `scripts/check_targets.py` |
| Vector period at full load | <= 96 cycles | 95.86 | 95.86 | bench `+test=workload` |
| Head latency, last sample to first beat | <= 14 cycles | 13 | 13 | bench, every run |
| Scan: eight chains, 0 to 6 on `clk`, 7 on `cfg_clk`; spare flip-flops off the chains | 8 chains | all shift (5,748 flip-flops), 101 spares off | all shift (6,870 flip-flops), 105 spares off | `make scan-shift`, floorplan check |
| Control outputs known after reset | no X | pass | pass | `make xcheck` |
| Coverage, lines and branches | >= 90 % | 99.94 %, 99.69 % | 99.94 %, 99.69 % | sign-off coverage |
| Mutants caught | >= 85 % | 30 of 30 | 29 of 30 (mutant 28 undecided: verification plan, section 4.2) | sign-off mutants |
| DRC (main rules) and LVS | clean | 0 markers, pass | 0 markers, pass | sign-off drc, lvs |
| DRC with the kit's extra rules and density | recorded | extra-rule deck in 24 windows on the release 1.3 GDS: 0 markers; tables on the release 1.1 GDS only: density (no metal fill) and 512 off-grid Metal1 pin shapes in the kit's single-port SRAM layout | the same | `make drc-tiles` and its `final-` twin |
| Size | about 30,000 and 32,500 instances | 39,583 synthesised cells | 45,441 synthesised cells | sign-off size |

## Open items

Each item is listed in `signoff/pending`, the verification plan or the run
records with its figure and cause.

* **Global-route overflow** is not zero: base 154 edges and 186 tracks,
  final revision 211 and 230, down from 1,346 / 1,972 and 666 / 1,063 in
  release 1.2. Four attempts were kept and a fifth (channel ends filled to
  55 %) made it worse. The base's excess lies where channel A and its two
  pin edges meet column gap 2 at the middle column's east end (130
  tracks), the final revision's in the south band beside the register
  port's pins (70) and in the middle band (33) (`runs/base_layers.rst`,
  section 3).
* **Final revision utilisation 58.1 %** against the 54 % that the
  requirements expect (within 2 points); 0.8 points are spare cells, and it
  was 57.0 % in release 1.2. The per-receiver drift adds 15.6 % of
  standard-cell area in synthesis, not the plan's 8 %.
* **Final revision register skew on `clk`** 0.197 ns against the aim of
  0.170 ns (0.182 ns in release 1.2). Sign-off's clock check passes. The
  base's skew (0.156 ns) meets the aim.
* **IR drop** rose to 2.11 % (base) and 2.03 % (final) of the supply with
  the eight-cut via stacks, within the 3 % limit; the cut count was not
  tuned against it.
* **Spare cells** include no `cfg_clk` flip-flop. The metal-only stage was
  exercised with a change of no function only. The spare check measures
  straight-line distance to cluster centres.
* **Mutant 28 of the final revision's draw** survived in the `make signoff`
  run of release 1.2 (29 of 30 caught) and was set aside in its release run.
  It is equivalent by reading of the mutated netlist, but sign-off's proof
  ended without an answer (*Virtual-array assembler: verification plan*,
  section 4.2). In the release 1.3 build it survived in both the `make
  signoff` run and the release run (29 of 30, 96.7 %, at least 85 %).
* **CI time.** CI on a fresh clone of `2f13c57` (release 1.3 flow) with an
  empty HOME and the environment cleared but for `PATH`, `PDK_ROOT` and
  `PYTHON_EXE` passed (11 passed, 0 failed) in 25.4 minutes beside the
  release build, against the aim of 20 minutes.
* **Kit DRC with extra rules.** On the release 1.3 GDS of both revisions
  the extra-rule deck ran in 24 windows with no marker kept. The kit's full
  deck with its tables was not run on it. On the release 1.1 GDS the full
  deck marked only the density rules (the block has no metal fill; the chip
  adds it) and 512 Metal1 pin shapes off the 5 nm grid in the kit's layout
  of the single-port SRAM (`runs/signoff.rst`, section 8.5).
* DRC of sign-off ran without the extra rules and density (the command's
  rule for this size). The SRAMs are black boxes to DRC and LVS. In the rtl
  check of the release 1.3 build, 288 of 21,626 compare points (base) and
  290 of 24,992 (final revision) rest on 64 random runs of 20,000 cycles
  rather than a proof.

## Building

One make command rebuilds every result from this checkout and the installed
tools. `build/` holds all outputs and may be a link to a cache folder.

| Command | Result |
|---|---|
| `make ci` | the checks that CI runs (`.ci/run` installs its packages and calls this) |
| `make lint` | lint of the RTL |
| `make synth`, `make eqcheck` | synthesised netlist of the base, and its equivalence with the RTL |
| `make model` | the Murphi models of the slot protocol (outside CI) |
| `make groute` | the base layout through global routing, a database after each stage |
| `make final gds views` | the base's routed layout and hand-off views in `build/vaa/` |
| `make final-src`, `make final-layout` | the final revision's sources (base plus `eco/`) and its layout and views in `build/vaa_final/` |
| `make signoff` | both revisions from synthesis to views, the sign-off command and the project's own checks on each |
| `make signoff SIGNOFF_FLAGS=--record` | the same, with the sign-off runs renewing `runs/signoff.csv` |
| `make view-check` | the hand-off views' worst setup and hold at every mode and corner, failing on a negative slack (run by `make signoff` for both revisions) |
| `make held-abstract RELEASE_FROZEN_DEF=...` | `flow/vaa/abstract.def` written again from the release 1.2 build's frozen DEF |
| `make congestion-map` | the last global route's overflow by region and its map, in `build/layout/` |
| `make spare-check`, `make runs/spares_vaa.rst runs/vaa_spares.png`, `make final-picture` | the spare check of the routed block, and the cluster tables and pictures of `runs/` |
| `make eco-metal ECO_SCRIPT=...` | a metal-only change of the routed base (`eco/metal_example.tcl` is an example) |
| `make rc-compare` | the kit's extraction rules files compared with the layer stack and on the routed base (`LAYOUT_DIR=` names another database) |
| `make drc-extra`, `make final-drc-extra` | the kit's full DRC deck, extra rules included, on each revision (its tables take about an hour; its extra-rule deck did not finish on the whole block in two hours) |
| `make drc-tiles`, `make final-drc-tiles` | the kit's extra-rule deck in its flat mode over 24 windows, eight at a time, with a self-test first (82 minutes for the final revision beside another run) |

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
| `eco/` | the final revision as patches to the RTL (`10_rtl.patch`) and to the model, testbench and design file (`20_bench.patch`), and an example metal-only change (`metal_example.tcl`) |
| `tb/`, `model/` | self-checking testbench and its bit-exact reference model; Murphi models in `model/murphi/` |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | the layout flow library (`flow/lib`), the base block's settings and scripts with the held abstract (`flow/vaa`) and the final revision's, which start from the base (`flow/vaa_final`) |
| `tools/` | everything that names a tool: make include, synthesis script, layout hooks, equivalence job, simulation fragments |
| `scripts/` | the project's own checks, the sine table generator, the GDS merge, SPEF scaling, the extraction rules comparison, the picture scripts, the held abstract's generator, the congestion map and the spare table |
| `signoff/` | sign-off configurations of both revisions, the locked limits of the specification and the list of open items |
| `doc/` | interface, specification, floorplan, protocol, verification plan, design review, integration notes, own checks |
| `runs/` | the table of runs, the sign-off record, a record of each run that decided something, the spare tables and the congestion pictures (`runs/congestion/`) |
| `tests/cases/` | bad inputs that the project's own checks must reject |
