# vaa: virtual-array assembler

The virtual-array assembler takes range-Doppler samples from the four
cascaded transceivers of an imaging radar, corrects each sample for
calibration phase and gain, LO drift and TDM-MIMO motion, collects the 192
samples of every detection in a reorder buffer of twelve two-port SRAMs, and
sends the completed vectors to the angle engine in sequence order. It also
carries the 144-bit capture bus across the block with two cycles of latency.
It is built flat in IHP SG13G2 for a 117.5 MHz `clk`, with 14 SRAM macros.

<img src="runs/vaa_routed.png" width="480" alt="routed layout of the block">

## Status

The base revision is routed and streamed to GDS. Its full sign-off run on
layout K ended **SIGNOFF PASS** (30 checks passed, commit `1fac84a`, sign-off
record in `runs/`). It is **not yet signed off** as the project defines it,
because one of the project's own scripts still misses its aim (open items
below, and `signoff/pending`). The figures below come from layout K at commit
`cd5ed93` unless a row names another run.

* **RTL freeze.** The RTL is frozen as of commit `9aa7743`, its last change.
  Later RTL changes need a reason from a report, a review or a failing test.
* **Outline.** Frozen at run K: die 2673.12 x 1341.90 um (3,587,060 um2),
  core 2663.52 x 1334.34 um, sized so that the routed standard cells take
  50 % of the core less the macros (*Virtual-array assembler: floorplan*,
  section 1).
* **Size.** The plan's 30,000 instances are corrected to 40,388 synthesised
  cells at `LANES` = 2 (54,142 placed cells, fill excluded), because one lane
  cannot reach the vector period (*Virtual-array assembler: synthesis
  record*).
* **Closed.** Function (bench, coverage, mutants), equivalence, setup and
  hold in both modes at every corner, port budgets, electrical limits,
  clocks, routing, antennas, grid, IR drop, DRC and LVS.
* **Final revision.** Not started.

Open items (also in `signoff/pending`, the verification plan and the run
records):

* The project's own clock check measures 0.225 ns of register skew on `clk`
  against the flow's aim of 0.170 ns. Sign-off's clock check passes.
* One mutant survives: the Doppler of a vector that the slot timeout
  releases in the edge of its first counted sample. The bench reaches that
  edge, but the change does not show at the ports in simulation.
* DRC ran without the kit's extra rules and density rules, as the command
  allows for a block of this size; the SRAMs are black boxes to DRC and LVS.
* `make signoff` was run once from a fresh clone at commit `d522009`. It
  rebuilt synthesis, the layout, GDS and views in about 6 minutes, and the
  sign-off command ended SIGNOFF PASS (29 passed, lock not applicable in that
  folder; record 17 of 17 within 2 % of `runs/signoff.csv`) in 20 minutes in
  all. The own checks that followed passed but for the clock-skew aim above
  (0.220 ns there).

## Targets and measured results

The table gives each target of the specification against the figure measured
on layout K (commit `cd5ed93`, the full run of the sign-off record,
section 5) unless the row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| `clk` setup at slow 1.08 V 125 C, 5 % OCV, 255 ps uncertainty | slack >= 0 | +0.325 ns | sign-off slack, run K |
| Hold at every corner, 50 ps uncertainty, both modes | slack >= 0 | +0.091 ns | sign-off slack, run K |
| `cfg_clk` 40 MHz and shift mode 25 MHz | slack >= 0 | passes (shift setup +15.9 ns) | sign-off slack, run K |
| I/O budgets: ingress 3.4, egress 4.25, feedthrough 4.7, register port 10 ns | as stated | met | sign-off sdc and slack, run K |
| Static IR drop per rail, fed at the chip's TopMetal2 crossings | <= 3 % | 0.13 % | sign-off ir, run K |
| Outline about 2:1, long side west-east | 2:1 | 2673.12 x 1341.90 um (1.99:1) | run K |
| Base netlist at 50 % utilisation | 50 % | 48.9 % (0.805 mm2 of cells) | `scripts/check_targets.py`, run K |
| Pin edges and order | plan | pass | `scripts/check_floorplan.py`, `scripts/check_targets.py`, run K |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | as stated | pass | sign-off routing, floorplan check, run K |
| Feedthrough: two stages, exactly two cycles | 2 | 2 (144 of 144 bits) | bench, `scripts/check_targets.py`, run K |
| Vector period at full load | <= 96 cycles | 95.86 | bench `+test=workload` |
| Head latency, last sample to first beat | <= 14 cycles | 13 | bench, every run |
| Scan: eight chains, 0 to 6 on `clk`, 7 on `cfg_clk` | 8 chains | 7 x 804 or 805, 1 x 88, all shift | `make scan-shift`, run K |
| Control outputs known after reset | no X | pass, RTL and netlist | `make xcheck` |
| DRC and LVS | clean | 0 markers, LVS pass | sign-off drc, lvs, run K |
| Size | about 30,000 instances | 40,388 synthesised cells, 54,142 placed | synthesis record, run K |

## Building

One make command rebuilds every result from this checkout and the installed
tools. `build/` holds all outputs and may be a link to a cache folder.

| Command | Result |
|---|---|
| `make ci` | the checks that CI runs (`.ci/run` installs its packages and calls this) |
| `make lint` | lint of the RTL |
| `make synth` | synthesised netlist `build/synth/vaa.v` |
| `make eqcheck` | equivalence of that netlist with the RTL |
| `make model` | the Murphi models of the slot protocol (outside CI) |
| `make groute` | the layout through global routing, a database after each stage |
| `make final gds views` | routed layout, GDS, netlist, LEF abstract, Liberty, SPEF and SDC |
| `make signoff` | the whole flow, then the sign-off command and the project's own checks |

The project needs the sign-off command `signoff` (the project's sign-off:
only its verdict SIGNOFF PASS counts as signed off), the synthesis,
place-and-route, simulation and equivalence tools listed with their
versions in `tools/README.rst`, OpenROAD and KLayout for pictures and the
GDS merge, Verilator, and the IHP SG13G2 PDK under `$PDK_ROOT`. The Murphi
models need the Debian package `rumur`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module a file |
| `tb/`, `model/` | self-checking testbench and its bit-exact reference model; Murphi models in `model/murphi/` |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | the layout flow library (`flow/lib`) and the block's own floorplan, grid, clock and ECO settings (`flow/vaa`) |
| `tools/` | everything that names a tool: make include, synthesis script, equivalence job, simulation fragments |
| `scripts/` | the project's own checks, the sine table generator, the GDS merge and the picture script |
| `signoff/` | sign-off configuration, the locked limits of the specification and the list of open items |
| `doc/` | interface, specification, floorplan, protocol, verification plan, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that the project's own checks must reject |
