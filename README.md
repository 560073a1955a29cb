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

## Release 1.0

This is release 1.0 of both revisions, built from a clean checkout of commit
`436175a` by one `make signoff` (both revisions from synthesis to hand-off
views, the sign-off command and the project's own checks) and judged there
by `signoff run --release` on both configurations. Neither revision is
signed off as the project defines it. The results of the release build are
in `runs/signoff.rst`, section 7.

* **Base revision `vaa`: not signed off.** The release run ended SIGNOFF FAIL
  with 29 checks passed and one failed: one egress output path
  (`egr_tdata[99]`) missed setup at the slow corner by 0.011 ns. The commit
  after the release (`setup repaired to a 0.25 ns margin`) closes it: the
  base rebuilt from that flow reads +0.313 ns at sign-off's slack,
  electrical and clock checks, which were the only checks run on it. The own
  clock check reads 0.185 ns of register skew against the aim of 0.170 ns.
  An earlier build of the same design (before the feedthrough repeaters took
  their supplies at placement) passed every check of sign-off and every own
  check, with 0.168 ns (`runs/signoff.rst`, section 6).
* **Final revision `vaa_final`: not signed off.** Its release run ended
  SIGNOFF FAIL on hold in shift mode at the fast corner: 12 paths from the
  register port's held write data to the register file (`bridge_wdata` to
  `cal_wdata`), which are asynchronous in the functional mode but timed on
  the one tester clock in shift mode, miss by up to 0.019 ns. The flow
  repairs hold in the functional mode only. The build before the release
  passed every check of sign-off (SIGNOFF PASS, `runs/final.rst`). It stands in the frozen base
  outline with the same pins, pin order, macro placement and feedthrough
  registers (sign-off's frozen check and the own frozen check pass). Two own
  checks miss: utilisation and register skew.
* **RTL.** The base RTL was frozen at commit `9aa7743`. It was changed twice
  since, each for a reason from review (rows R18 and R19 of *Virtual-array
  assembler: design review*): the register port reads its view of the `clk`
  reset through a synchroniser, and the `clk` side serves a request only
  after seeing it low for 10 cycles after its reset. The final revision's
  RTL, model and testbench changes are the patches in `eco/`.
* **Outline.** Frozen: die 2673.12 x 1341.90 um (3,587,060 um2, aspect
  1.992), core 2663.52 x 1334.34 um, sized so that the base's routed
  standard cells take 50 % of the core less the macros.

## Targets and measured results

The table gives each target of the specification against the figures of
the full sign-off runs in the working tree that wrote the record
`runs/signoff.csv` (base: sources of commit `eaacda5`, SIGNOFF PASS; final
revision: commit `436175a`, SIGNOFF PASS), unless a row says otherwise. The
base's slack, routing and electrical figures in the record were written
again after the repair-margin fix. The
release build's figures differ where the release column of
`runs/signoff.rst`, section 7, says so.

| Target | Limit | Base `vaa` | Final `vaa_final` | Source |
|---|---|---|---|---|
| `clk` setup at slow 1.08 V 125 C, 5 % OCV, 255 ps uncertainty | slack >= 0 | +0.098 ns (**-0.011 ns** at the release build, +0.313 ns after the margin fix) | +0.229 ns | sign-off slack |
| Hold at every corner, 50 ps uncertainty, both modes | slack >= 0 | +0.053 ns | +0.010 ns | sign-off slack |
| `cfg_clk` 40 MHz and shift mode 25 MHz | slack >= 0 | pass | pass | sign-off slack |
| I/O budgets: ingress 3.4, egress 4.25, feedthrough 4.7, register port 10 ns | as stated | met | met | sign-off sdc, slack |
| Static IR drop per rail, fed at the chip's TopMetal2 crossings | <= 3 % | 1.44 % (VSS) | 1.27 % (VSS) | sign-off ir |
| Outline about 2:1, long side west-east, frozen | 3,587,000 to 3,587,120 um2, aspect 1.9 to 2.1 | 3,587,060 um2, 1.992 | same outline | sign-off goals |
| Utilisation | 50 % base, 54 % final (within 2 points) | 48.9 % | **57.1 %** | `scripts/check_targets.py` |
| Register skew on `clk` (own aim, 2 % of the period) | <= 0.170 ns | 0.168 ns (**0.185 ns** at the release build) | **0.214 ns** | `scripts/check_targets.py` |
| Pin edges and order; final pins, order, macros, feedthrough as the base | plan; identical | pass | pass, 0 changes | floorplan and target checks, sign-off frozen |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | as stated | pass | pass | sign-off routing |
| Feedthrough: two stages, exactly two cycles | 2 | 2 (144 of 144 bits) | 2 (144 of 144 bits) | bench, `scripts/check_targets.py` |
| Vector period at full load | <= 96 cycles | 95.86 | 95.86 | bench `+test=workload` |
| Head latency, last sample to first beat | <= 14 cycles | 13 | 13 | bench, every run |
| Scan: eight chains, 0 to 6 on `clk`, 7 on `cfg_clk` | 8 chains | all shift | all shift | `make scan-shift` |
| Control outputs known after reset | no X | pass | pass | `make xcheck` |
| Coverage, lines and branches | >= 90 % | 99.94 %, 99.69 % | 99.94 %, 99.69 % | sign-off coverage |
| Mutants caught | >= 85 % | 30 of 30 | 29 of 30 | sign-off mutants |
| DRC (main rules) and LVS | clean | 0 markers, pass | 0 markers, pass | sign-off drc, lvs |
| DRC with the kit's extra rules and density | recorded | density markers only, extra-rule deck not finished | density and 512 off-grid cell pin markers, extra-rule deck not finished | `make drc-extra`, `make final-drc-extra` |
| Size | about 30,000 and 32,500 instances | 39,505 synthesised cells | 45,382 synthesised cells | sign-off size |

## Open items

Each item is listed in `signoff/pending` or the verification plan with its
figure and cause.

* **Final revision utilisation 57.1 %** against the 54 % that the
  requirements expect. The per-receiver drift adds 15.6 % of standard-cell
  area in synthesis (1,118 flip-flops for 16 accumulators, three 16-entry
  tables and counts), not the plan's 8 %.
* **Final revision register skew 0.214 ns** against the aim of 0.170 ns. The
  routed clock repair that brings the base inside the aim kept no round on
  the final layout. Sign-off's clock check passes.
* **Global-route overflow.** Both revisions enter detailed routing with
  gcell edges over their adjusted capacity (base 393 edges and 515 tracks,
  final 1,345 and 1,880), against 1,161 and 2,202 before the closure runs
  (*Virtual-array assembler: closure record*). The detailed router ends with
  no violation on both.
* **Hand-off timing at the kit's corner RC.** The views' SPEF is the nominal
  extraction scaled by the kit's maximum and minimum rule ratios (resistance
  1.206 and 0.794, capacitance 1.189 and 0.811), because the kit's own corner
  rule files put the block 8 to 10 ns off in the extractor. On those views
  the base misses setup at slow on one egress output path by 0.156 ns and
  hold in shift mode at fast by 0.016 ns; the final revision meets both.
  Sign-off, which scales capacitance by 1.12 and 0.88, passes.
* **One surviving mutant in the final revision** at the release build (the
  per-device completion term of the early frame close stuck at 0). The
  bench check that catches it (the next frame's first references must not
  wait when the frame closed on count) was added after the release and shown
  to fail on the changed RTL; the sign-off mutant check was not run again.
* **Kit DRC with extra rules.** Run on both revisions on a loaded machine
  and stopped after 70 and 95 minutes; every table but the extra-rule deck
  finished on the final revision (on the base also all but angle, offgrid
  and pin). Their markers are density (no metal fill in the block), a
  Metal5 fill rule and off-grid cell pins (`runs/signoff.rst`, section 7.2).
* **Shift-mode hold in the final revision** (above). The flow's hold repair
  needs the shift mode's constraints as well; not done.
* **Release build's DRC.** The `make signoff` run of the release build
  ended its base DRC with an error, because a stop of the separate kit DRC
  runs also ended sign-off's well check. The release run on the same
  layout passed DRC.
* DRC of sign-off ran without the extra rules and density (the command's
  rule for this size); the kit's full deck ran separately (table above). The
  SRAMs are black boxes to DRC and LVS. 289 of 21,563 compare points of the
  base's RTL check rest on random cycles.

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
| `make drc-extra`, `make final-drc-extra` | the kit's full DRC deck, extra rules included, on each revision (about an hour) |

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
