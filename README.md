# vaa: virtual-array assembler

The virtual-array assembler takes range-Doppler samples from the four
cascaded transceivers of an imaging radar, corrects each sample for
calibration phase and gain, LO drift and TDM-MIMO motion, collects the 192
samples of every detection in a reorder buffer of twelve two-port SRAMs, and
sends the completed vectors to the angle engine in sequence order. It also
carries the 144-bit capture bus across the block with two cycles of latency.
It is built flat in IHP SG13G2 for a 117.5 MHz `clk`, with 14 SRAM macros,
in two revisions that share one outline, one pin list and one macro
placement: the base `vaa`, and the final `vaa_final`, which tracks the LO
drift of each of the 16 receivers.

<img src="runs/vaa_routed.png" width="480" alt="routed layout of the base revision">

## Release 1.2

Release 1.2 closes both revisions at the RC corners of their hand-off views
as well as at sign-off's. It was built from a clean checkout of commit
`3b76f9d` with an empty `build/`, by one `make signoff` with
`SIGNOFF_FLAGS=--record` (both revisions from synthesis to hand-off views,
the sign-off command and the project's own checks), whose figures commit
`a5d7424` put into `runs/signoff.csv`. `signoff run --release` then judged both
configurations in that checkout at `a5d7424`, which changes no build input.
Later commits change records, documents and the windowed DRC script
(`f550a27`, which makes its output folder absolute) only. The runs are in
`runs/signoff.rst`, section 9, and the closure in `runs/corners.rst`.

* **Base revision `vaa`: SIGNOFF PASS** in the release run (30 passed,
  record among them) and in `make signoff` (29 passed, the record written).
  Its hand-off views show no negative slack at any mode and corner (worst
  setup +0.101 ns, worst hold +0.098 ns). Every own check passes but one:
  the register skew on `clk` reads 0.181 ns against the flow's aim of
  0.170 ns (`signoff/pending`).
* **Final revision `vaa_final`: SIGNOFF PASS** in the release run (31
  passed, frozen and record among them) and in `make signoff` (30 passed,
  frozen among them, the record written), in the frozen base outline with
  the same pins, pin order, macro placement and feedthrough registers
  (sign-off's frozen check: 0 changes; own frozen check passes). Its views
  show no negative slack (worst setup +0.207 ns, worst hold +0.076 ns). Two
  own checks miss and stand in `signoff/pending`: utilisation 57.0 %
  against 54 % (within 2 points) and register skew 0.182 ns against
  0.170 ns.
* **Closed in this release:** the views' negative setup at slow on both
  revisions (release 1.1: -0.065 and -0.004 ns). **Open:** the own misses
  above and the items under "Open items".
* **Since release 1.1.** The register file registers each cycle's events
  before its counters add them (below). The flow's repair on the routed
  block times setup at slow on the views' maximum RC and hold at fast on
  their minimum RC, with a setup margin of 0.05 ns instead of 0.25 ns, and
  adds the shift mode's hold relations of the resets and of scan chain 7.
  The views' timing reports are an own check (`make view-check`), and
  `make rc-compare` shows why the kit's corner rules files are not used
  (*Virtual-array assembler: integration notes*, section 7.1). The base
  bench, its model and the final revision's bench patch are those of
  release 1.1 and stand in the locked set.
* **RTL.** The base RTL was frozen at commit `9aa7743`. It was changed twice
  for reasons from review (rows R18 and R19 of *Virtual-array assembler:
  design review*): the register port reads its view of the `clk` reset
  through a synchroniser, and the `clk` side serves a request only after
  seeing it low for 10 cycles after its reset. For release 1.2 it was
  changed once more, for timing (commit `97890e1`): the register file
  registers each cycle's events before its counters add them, because the
  tracker's late and extra events reached the counters at the end of the
  cycle and gave the base's hand-off view at slow its worst path
  (-0.065 ns, `runs/corners.rst`). A counter now shows an event one cycle
  later (*Virtual-array assembler: design specification*, section 4.7). The
  final revision's RTL, model and testbench changes are the patches in
  `eco/`.
* **Outline.** Frozen: die 2673.12 x 1341.90 um (3,587,060 um2, aspect
  1.992), core 2663.52 x 1334.34 um, sized so that the base's routed
  standard cells take 50 % of the core less the macros.

Release 1.1 (commit `5910845`, rebuilt at `4a1d8be`) signed off both
revisions on sign-off's corners, but its views missed setup at slow by
0.065 ns (base) and 0.004 ns (final). Release 1.0 (`436175a`) passed
neither revision.

## Targets and measured results

Figures of the release 1.2 build (clean checkout of `3b76f9d`): sign-off
figures from the release runs, own figures and the views' timing from the
`make signoff` run of the same build, unless a row says otherwise. The kit
DRC row says which GDS each part ran on.

| Target | Limit | Base `vaa` | Final `vaa_final` | Source |
|---|---|---|---|---|
| `clk` setup at slow 1.08 V 125 C, 5 % OCV, 255 ps uncertainty | slack >= 0 | +0.211 ns | +0.331 ns | sign-off slack |
| Hold at every corner, 50 ps uncertainty, both modes | slack >= 0 | +0.091 ns | +0.110 ns | sign-off slack |
| Hand-off views at their RC corners (R x1.206, C x1.189 at slow; R x0.794, C x0.811 at fast), both modes, slow, typical and fast | worst slack >= 0 | setup +0.101 ns, hold +0.098 ns | setup +0.207 ns, hold +0.076 ns | `make view-check`, `runs/views_*.txt` |
| `cfg_clk` 40 MHz and shift mode 25 MHz | slack >= 0 | pass | pass | sign-off slack |
| I/O budgets: ingress 3.4, egress 4.25, feedthrough 4.7, register port 10 ns | as stated | met | met | sign-off sdc, slack |
| Static IR drop per rail, fed at the chip's TopMetal2 crossings | <= 3 % | 1.15 % (VSS) | 1.07 % (VSS) | sign-off ir |
| Outline about 2:1, long side west-east, frozen | 3,587,000 to 3,587,120 um2, aspect 1.9 to 2.1 | 3,587,060 um2, 1.992 | same outline | sign-off goals |
| Utilisation | 50 % base, 54 % final (within 2 points) | 49.2 % | **57.0 %** | `scripts/check_targets.py` |
| Register skew on `clk` (own aim, 2 % of the period) | <= 0.170 ns | **0.181 ns** | **0.182 ns** | `scripts/check_targets.py` |
| Pin edges and order; final pins, order, macros, feedthrough as the base | plan; identical | pass | pass, 0 changes | floorplan and target checks, sign-off frozen |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | as stated | pass | pass | sign-off routing |
| Feedthrough: two stages, exactly two cycles | 2 | 2 (144 of 144 bits) | 2 (144 of 144 bits) | bench, `scripts/check_targets.py` |
| Vector period at full load | <= 96 cycles | 95.86 | 95.86 | bench `+test=workload` |
| Head latency, last sample to first beat | <= 14 cycles | 13 | 13 | bench, every run |
| Scan: eight chains, 0 to 6 on `clk`, 7 on `cfg_clk` | 8 chains | all shift (5,748 flip-flops) | all shift (6,870 flip-flops) | `make scan-shift` |
| Control outputs known after reset | no X | pass | pass | `make xcheck` |
| Coverage, lines and branches | >= 90 % | 99.94 %, 99.69 % | 99.94 %, 99.69 % | sign-off coverage |
| Mutants caught | >= 85 % | 30 of 30 | 30 of 30 (29 of 30 in `make signoff`, the change left equivalent: verification plan, section 4.2) | sign-off mutants |
| DRC (main rules) and LVS | clean | 0 markers, pass | 0 markers, pass | sign-off drc, lvs |
| DRC with the kit's extra rules and density | recorded | extra-rule deck in 24 windows on the release 1.2 GDS: 0 markers; tables on the release 1.1 GDS only: density (no metal fill) and 512 off-grid Metal1 pin shapes in the kit's single-port SRAM layout | the same | `make drc-extra`, `make drc-tiles` and the `final-` targets |
| Size | about 30,000 and 32,500 instances | 39,583 synthesised cells | 45,441 synthesised cells | sign-off size |

## Open items

Each item is listed in `signoff/pending` or the verification plan with its
figure and cause.

* **Final revision utilisation 57.0 %** against the 54 % that the
  requirements expect (within 2 points); 56.4 % in release 1.1, before the
  routed repair at the views' corners added 782 hold buffers. The
  per-receiver drift adds 15.6 % of standard-cell area in synthesis (1,118
  flip-flops for 16 accumulators, three 16-entry tables and counts), not
  the plan's 8 %. Three trials of shared SRAM tie cells reached 56.2 % at
  best (`runs/final.rst`).
* **Register skew on `clk`**: base 0.181 ns, final 0.182 ns, against the
  aim of 0.170 ns. The routed clock repair lands within about 0.02 ns of
  the aim and moves by that much with small changes. Sign-off's clock check
  passes on both.
* **Global-route overflow.** Both revisions enter detailed routing with
  gcell edges over their adjusted capacity (base 1,346 edges and 1,972
  tracks, final 666 and 1,063; in release 1.1 base 421 and 554, final 1,353
  and 1,824). The base's netlist of release 1.2 places differently, with
  the same flow. The detailed router ends with no violation on both.
* **Pins and feedthrough registers moved since release 1.1.** The flow
  places the signal pins within their edge spans and the feedthrough
  registers within their guides after global placement, so the release 1.2
  base, whose netlist changed, placed 449 of its 767 signal pins and 286 of
  its 288 feedthrough registers elsewhere than release 1.1 did (own frozen
  check of the release 1.2 base against the frozen DEF of a rebuild of
  `4a1d8be`). Outline, macros, the feedthrough pins and the pin order
  checks are unchanged, and the final revision keeps the 1.2 base's items
  (frozen: 0 changes). A chip that integrated release 1.1's abstract must
  take the release 1.2 LEF; holding the pins of an earlier release needs
  the floorplan to read them back, which was not done.
* **Mutant 28 of the final revision's draw** survived in the `make
  signoff` run of release 1.2 (29 of 30 caught, 85 % required) and was set
  aside in the release run (30 of 30). It sticks the request term of the
  first pass of lane 0's round-robin loop, which selects between two equal
  values, so it is equivalent by reading of the mutated netlist, but
  sign-off's proof of it ended without an answer (*Virtual-array
  assembler: verification plan*, section 4.2).
* **CI time.** CI on a fresh clone of `b31d0af` with an empty HOME and the
  environment cleared but for `PATH`, `PDK_ROOT` and `PYTHON_EXE` passed (11
  passed, 0 failed) in 26.8 minutes with nothing else running, against the
  aim of 20 minutes (31 minutes for `12b2a0e` on a loaded machine). Before
  `b31d0af` such a run stopped at the floorplan without `FLOW_HOME`
  (`tools/README.rst`). A fresh clone of `413c332` (release 1.2 flow) passed
  the same way in 25.7 minutes, beside the kit's windowed DRC runs.
* **Kit DRC with extra rules.** On the release 1.2 GDS of both revisions
  the extra-rule deck ran in 24 windows (`make drc-tiles` and its `final-`
  twin, run with absolute paths in the release checkout): every window
  finished and no marker was kept. The kit's full deck with its tables was
  not run on the release 1.2 GDS. The kit's full deck ran on each
  revision's release 1.1 GDS on both machines. Every table finished: the
  minimum-density rules of Metal1 to Metal5 and the top metals and the
  Metal5 coverage rule (the block has no metal fill; the chip adds it), and
  512 Metal1 pin shapes off the 5 nm grid, all in the kit's layout of the
  single-port SRAM. The extra-rule deck (`sg13g2_maximal`) did not finish on
  the whole block in the kit's hierarchical mode (stopped after two hours,
  with 235 of its 292 rules done and 4 markers of M2.c1 in the kit's SRAM
  row decoder cell). It was then run in its flat mode over 24 windows with
  a 40 um margin (`make drc-tiles`): every window finished on both
  revisions with no marker inside a window (`runs/signoff.rst`, section
  8.5); the row decoder's via is not marked in flat mode, so the deck's two
  modes judge it differently. A rule whose context reaches across a
  window's edge further than the margin is judged there on clipped shapes.
* DRC of sign-off ran without the extra rules and density (the command's
  rule for this size); the kit's full deck ran separately (table above). The
  SRAMs are black boxes to DRC and LVS. In the rtl check, the next states
  of 287 of 5,748 registers (base) and 288 of 6,870 (final revision) rest
  on 64 random runs of 20,000 cycles rather than a proof.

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
| `eco/` | the final revision as patches to the RTL (`10_rtl.patch`) and to the model, testbench and design file (`20_bench.patch`) |
| `tb/`, `model/` | self-checking testbench and its bit-exact reference model; Murphi models in `model/murphi/` |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | the layout flow library (`flow/lib`), the base block's settings and scripts (`flow/vaa`) and the final revision's, which start from the base (`flow/vaa_final`) |
| `tools/` | everything that names a tool: make include, synthesis script, layout hooks, equivalence job, simulation fragments |
| `scripts/` | the project's own checks, the sine table generator, the GDS merge, SPEF scaling, the extraction rules comparison, the picture script |
| `signoff/` | sign-off configurations of both revisions, the locked limits of the specification and the list of open items |
| `doc/` | interface, specification, floorplan, protocol, verification plan, design review, integration notes, own checks |
| `runs/` | the table of runs, the sign-off record and a record of each run that decided something |
| `tests/cases/` | bad inputs that the project's own checks must reject |
