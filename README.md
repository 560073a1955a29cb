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

## Release 1.1

Release 1.1 of both revisions was built from a clean checkout of commit
`5910845` with an empty `build/`, by one `make signoff` (both revisions
from synthesis to hand-off views, the sign-off command and the project's own
checks), and judged there by `signoff run --release` on both
configurations. Later commits up to `4a1d8be` change records, documents and
the own checks' make rules only. On another machine, a clean checkout of
`4a1d8be` with an empty `build/` ran `make signoff` once more and rebuilt
both revisions with the same figures, and `signoff run --release` ran on
both configurations of that build (results below). Commits after
`4a1d8be` add a make target that runs the kit's extra-rule DRC deck in
windows (`make drc-tiles`), make's export of `PDK_ROOT` and `FLOW_HOME` with
their defaults (the values the builds ran with), documents and records;
they change no stage's inputs. The figures below come from the builds of `5910845` and
`4a1d8be`; the windowed DRC ran with the script of `f3ffc58` on the GDS of
the rebuild. Release
1.1 replaces release 1.0 (commit `436175a`), which neither revision passed.
Its runs are in `runs/signoff.rst`, section 8.

* **Base revision `vaa`: SIGNOFF PASS** in `make signoff` and in the
  release run (30 checks passed), on both builds. Every own check passes but one: the
  register skew on `clk` reads 0.192 ns against the flow's aim of 0.170 ns,
  listed in `signoff/pending` after three attempts (closure record).
* **Final revision `vaa_final`: SIGNOFF PASS** in the release run (31
  checks passed, frozen and record among them), made in the same checkout
  after the commit that renewed its figures in `runs/signoff.csv`
  (`4a1d8be`; no build input changed, no stage was rebuilt), and in the
  `make signoff` and release run of the rebuild at `4a1d8be`. The first
  `make signoff` of the build of `5910845` failed only that record check
  (power 2.6 % off the figure recorded from an earlier run). It stands in the
  frozen base outline with the same pins, pin order, macro placement and
  feedthrough registers (sign-off's frozen check: 0 changes; own frozen
  check passes). Two own checks miss and stand in `signoff/pending`:
  utilisation 56.4 % against 54 % (within 2 points) and register skew
  0.172 ns against 0.170 ns.
* **Since release 1.0.** The flow repairs setup on the routed block to a
  0.25 ns margin (release 1.0's base missed one egress output by
  0.011 ns), and holds the crossings between `clk` and `cfg_clk` to a
  zero-cycle hold relation so that their shift-mode hold is repaired
  (release 1.0's final revision missed it by 0.019 ns on 12 paths). The
  final revision's four-state RTL and scan shift checks read the base's RTL
  and netlist in that build; fixed in `92bc2da` and run again on the same
  build (pass).
* **RTL.** The base RTL was frozen at commit `9aa7743`. It was changed twice
  since, each for a reason from review (rows R18 and R19 of *Virtual-array
  assembler: design review*): the register port reads its view of the `clk`
  reset through a synchroniser, and the `clk` side serves a request only
  after seeing it low for 10 cycles after its reset. For release 1.2 it
  was changed once more, for timing: the register file registers each
  cycle's events before its counters add them, because the tracker's late
  and extra events reached the counters at the end of the cycle and gave
  the base's hand-off view at slow its worst path (-0.065 ns,
  `runs/corners.rst`). The final revision's RTL, model and testbench changes
  are the patches in `eco/`.
* **Outline.** Frozen: die 2673.12 x 1341.90 um (3,587,060 um2, aspect
  1.992), core 2663.52 x 1334.34 um, sized so that the base's routed
  standard cells take 50 % of the core less the macros.

## Targets and measured results

Figures of the release 1.1 build (clean checkout of `5910845`): sign-off
figures from the release runs, own figures from the `make signoff` run of
the same build, unless a row says otherwise. The rebuild of `4a1d8be` on
another machine gave the same figures in every row; the final revision's
scan shift and four-state checks come from that rebuild (on the first
build they were run again at `92bc2da` with the same result), and the kit
DRC row from the GDS of both builds.

| Target | Limit | Base `vaa` | Final `vaa_final` | Source |
|---|---|---|---|---|
| `clk` setup at slow 1.08 V 125 C, 5 % OCV, 255 ps uncertainty | slack >= 0 | +0.229 ns | +0.263 ns | sign-off slack |
| Hold at every corner, 50 ps uncertainty, both modes | slack >= 0 | +0.092 ns | +0.099 ns | sign-off slack |
| `cfg_clk` 40 MHz and shift mode 25 MHz | slack >= 0 | pass | pass | sign-off slack |
| I/O budgets: ingress 3.4, egress 4.25, feedthrough 4.7, register port 10 ns | as stated | met | met | sign-off sdc, slack |
| Static IR drop per rail, fed at the chip's TopMetal2 crossings | <= 3 % | 1.42 % (VSS) | 1.17 % (VSS) | sign-off ir |
| Outline about 2:1, long side west-east, frozen | 3,587,000 to 3,587,120 um2, aspect 1.9 to 2.1 | 3,587,060 um2, 1.992 | same outline | sign-off goals |
| Utilisation | 50 % base, 54 % final (within 2 points) | 48.7 % | **56.4 %** | `scripts/check_targets.py` |
| Register skew on `clk` (own aim, 2 % of the period) | <= 0.170 ns | **0.192 ns** | **0.172 ns** | `scripts/check_targets.py` |
| Pin edges and order; final pins, order, macros, feedthrough as the base | plan; identical | pass | pass, 0 changes | floorplan and target checks, sign-off frozen |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | as stated | pass | pass | sign-off routing |
| Feedthrough: two stages, exactly two cycles | 2 | 2 (144 of 144 bits) | 2 (144 of 144 bits) | bench, `scripts/check_targets.py` |
| Vector period at full load | <= 96 cycles | 95.86 | 95.86 | bench `+test=workload` |
| Head latency, last sample to first beat | <= 14 cycles | 13 | 13 | bench, every run |
| Scan: eight chains, 0 to 6 on `clk`, 7 on `cfg_clk` | 8 chains | all shift (5,727 flip-flops) | all shift (6,849 flip-flops) | `make scan-shift` |
| Control outputs known after reset | no X | pass | pass | `make xcheck` |
| Coverage, lines and branches | >= 90 % | 99.94 %, 99.69 % | 99.94 %, 99.69 % | sign-off coverage |
| Mutants caught | >= 85 % | 30 of 30 | 30 of 30 | sign-off mutants |
| DRC (main rules) and LVS | clean | 0 markers, pass | 0 markers, pass | sign-off drc, lvs |
| DRC with the kit's extra rules and density | recorded | tables: density only (no metal fill) and 512 off-grid Metal1 pin shapes in the kit's single-port SRAM layout; extra-rule deck in 24 windows: 0 markers | the same tables and markers; extra-rule deck in 24 windows: 0 markers | `make drc-extra`, `make drc-tiles` and the `final-` targets |
| Size | about 30,000 and 32,500 instances | 39,505 synthesised cells | 45,382 synthesised cells | sign-off size |

## Open items

Each item is listed in `signoff/pending` or the verification plan with its
figure and cause.

* **Final revision utilisation 56.4 %** against the 54 % that the
  requirements expect (within 2 points). The per-receiver drift adds 15.6 %
  of standard-cell area in synthesis (1,118 flip-flops for 16 accumulators,
  three 16-entry tables and counts), not the plan's 8 %. Three trials of
  shared SRAM tie cells reached 56.2 % at best (`runs/final.rst`).
* **Register skew on `clk`**: base 0.192 ns, final 0.172 ns, against the
  aim of 0.170 ns. The routed clock repair lands within about 0.02 ns of
  the aim and moves by that much with small changes. Sign-off's clock check
  passes on both.
* **Global-route overflow.** Both revisions enter detailed routing with
  gcell edges over their adjusted capacity (base 421 edges and 554 tracks,
  final 1,353 and 1,824), against 1,161 and 2,202 before the closure runs
  (*Virtual-array assembler: closure record*). The detailed router ends with
  no violation on both.
* **Hand-off timing at the kit's corner RC.** The views' SPEF is the nominal
  extraction scaled by the kit's maximum and minimum rule ratios (resistance
  1.206 and 0.794, capacitance 1.189 and 0.811), because the kit's own corner
  rule files put the block 8 to 10 ns off in the extractor. On those views
  setup at slow misses by 0.065 ns on the base (lane 1 to the register
  file's counters) and by 0.004 ns on the final revision; hold passes in
  both modes (+0.086 and +0.072 ns at fast). Sign-off, which scales
  capacitance by 1.12 and 0.88, passes.
* **CI time.** CI on a fresh clone of `b31d0af` with an empty HOME and the
  environment cleared but for `PATH`, `PDK_ROOT` and `PYTHON_EXE` passed (11
  passed, 0 failed) in 26.8 minutes with nothing else running, against the
  aim of 20 minutes (31 minutes for `12b2a0e` on a loaded machine). Before
  `b31d0af` such a run stopped at the floorplan without `FLOW_HOME`
  (`tools/README.rst`).
* **Kit DRC with extra rules.** The kit's full deck ran on each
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
  of 289 of 5,727 registers (base) and 288 of 6,849 (final revision) rest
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
| `scripts/` | the project's own checks, the sine table generator, the GDS merge, SPEF scaling, the picture script |
| `signoff/` | sign-off configurations of both revisions, the locked limits of the specification and the list of open items |
| `doc/` | interface, specification, floorplan, protocol, verification plan, design review, integration notes, own checks |
| `runs/` | the table of runs, the sign-off record and a record of each run that decided something |
| `tests/cases/` | bad inputs that the project's own checks must reject |
