# ============================================================================
# flow.mk : layout stages of the vaa block
# ============================================================================

THREADS ?= 8

# The top Makefile has read the tool commands already
ifndef PNR
-include tools/tools.mk
endif

LAYOUT_TOP     ?= vaa
LAYOUT_DIR     ?= build/layout
LAYOUT_NETLIST ?= build/synth/vaa.v
FROZEN_DEF     ?=
SIGNOFF_NAME   ?= vaa
LAYOUT_SDC     ?= constraints/vaa_func.sdc

# Outline, pins, macros and feedthrough registers of release 1.2, which
# every later release keeps
HELD_ABSTRACT  := flow/vaa/abstract.def
FLOW_LIB       := flow/lib
BLOCK_DIR      := flow/$(LAYOUT_TOP)

# RC corners of the hand-off views, resistance then capacitance on the
# nominal extraction: the mean ratio of the kit's maximum and minimum
# extraction rules to its nominal ones. The routed repair times setup at
# slow and hold at fast on them.
RC_SLOW := 1.206 1.189
RC_FAST := 0.794 0.811

# Stage handed off
HANDOFF_STAGE ?= 7_final
HANDOFF       := $(LAYOUT_DIR)/$(HANDOFF_STAGE)

# Scan enable stays free in the layout, so shift paths are timed too
LAYOUT_ENV = RC_SLOW="$(RC_SLOW)" RC_FAST="$(RC_FAST)" VAA_SCAN_FREE=1 LAYOUT_TOP=$(LAYOUT_TOP) LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
             HANDOFF_STAGE=$(HANDOFF_STAGE) \
             FROZEN_DEF=$(FROZEN_DEF) HELD_ABSTRACT=$(HELD_ABSTRACT) \
             LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) \
             FLOW_LIB=$(FLOW_LIB) BLOCK_DIR=$(BLOCK_DIR)

BLOCK_SETUP := $(BLOCK_DIR)/setup.tcl $(FLOW_LIB)/common.tcl $(LAYOUT_HOOKS)

# Hand-off files, read by sign-off and by the chip
FINAL_DIR    ?= build/vaa
VIEWS_DIR    := $(FINAL_DIR)/views
VIEW_CORNERS := slow typ fast

.PHONY: floorplan place cts groute route final gds views eco signoff-level signoff-timing
.PHONY: layout-picture route-picture check-floorplan power-sources clock-report

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
place: $(LAYOUT_DIR)/3_place.odb
cts: $(LAYOUT_DIR)/4_cts.odb
groute: $(LAYOUT_DIR)/5_groute.odb
route: $(LAYOUT_DIR)/6_repair.odb
final: $(FINAL_DIR)/final.def $(FINAL_DIR)/final.v $(FINAL_DIR)/final_pins.txt
gds: $(FINAL_DIR)/final.gds
VIEW_MODES   := func shift
views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/vaa_$(corner).lib) $(VIEWS_DIR)/vaa.lef \
       $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/vaa_$(mode).sdc) \
       $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/timing_$(mode)_$(corner).rpt)) \
       $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/vaa_$(corner).spef) \
       $(VIEWS_DIR)/ir.rpt $(VIEWS_DIR)/vaa.v $(VIEWS_DIR)/vaa.gds $(VIEWS_DIR)/vaa_pins.txt

# ----------------------------------------------------------------------------
# Stages, each from the saved database of the one before
# ----------------------------------------------------------------------------

# A stage is redone when the content of its scripts and settings changes, or
# the stamp of the stage before it. The thread count is part of the settings,
# since results differ with it.
STAGE_SETTINGS = $(PNR_VERSION) threads=$(THREADS) trial=$(LAYOUT_TRIAL) rc=$(RC_SLOW)/$(RC_FAST)
STAGE_SCRIPTS  = $(BLOCK_SETUP) $(LAYOUT_TRIAL) $(BLOCK_BASE_FILES)

$(LAYOUT_DIR)/1_floorplan.sha: $(LAYOUT_NETLIST) FORCE
	$(call stamp,$(LAYOUT_NETLIST) $(LAYOUT_SDC) $(STAGE_SCRIPTS) $(FLOW_LIB)/floorplan.tcl \
	  $(FLOW_LIB)/scan.tcl $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/pdn.tcl $(BLOCK_DIR)/supplies.tcl \
	  $(HELD_ABSTRACT) $(FLOW_LIB)/freeze.tcl,$(STAGE_SETTINGS))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.sha
	mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) $(PNR) $(FLOW_LIB)/floorplan.tcl > $(LAYOUT_DIR)/1_floorplan.log 2>&1

$(LAYOUT_DIR)/2_gplace.sha: $(LAYOUT_DIR)/1_floorplan.sha FORCE
	$(call stamp,$< $(STAGE_SCRIPTS) $(FLOW_LIB)/gplace.tcl $(FLOW_LIB)/scan.tcl,$(STAGE_SETTINGS))

$(LAYOUT_DIR)/2_gplace.odb: $(LAYOUT_DIR)/2_gplace.sha | $(LAYOUT_DIR)/1_floorplan.odb
	$(LAYOUT_ENV) $(PNR) $(FLOW_LIB)/gplace.tcl > $(LAYOUT_DIR)/2_gplace.log 2>&1

$(LAYOUT_DIR)/3_place.sha: $(LAYOUT_DIR)/2_gplace.sha FORCE
	$(call stamp,$< $(STAGE_SCRIPTS) $(FLOW_LIB)/resize.tcl $(FLOW_LIB)/ties.tcl $(FLOW_LIB)/spares.tcl \
	  $(BLOCK_DIR)/repeaters.tcl,$(STAGE_SETTINGS))

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/3_place.sha | $(LAYOUT_DIR)/2_gplace.odb
	$(LAYOUT_ENV) $(PNR) $(FLOW_LIB)/resize.tcl > $(LAYOUT_DIR)/3_place.log 2>&1

$(LAYOUT_DIR)/4_cts.sha: $(LAYOUT_DIR)/3_place.sha FORCE
	$(call stamp,$< $(STAGE_SCRIPTS) $(FLOW_LIB)/cts.tcl $(FLOW_LIB)/spares.tcl,$(STAGE_SETTINGS))

$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/4_cts.sha | $(LAYOUT_DIR)/3_place.odb
	$(LAYOUT_ENV) $(PNR) $(FLOW_LIB)/cts.tcl > $(LAYOUT_DIR)/4_cts.log 2>&1

$(LAYOUT_DIR)/5_groute.sha: $(LAYOUT_DIR)/4_cts.sha FORCE
	$(call stamp,$< $(STAGE_SCRIPTS) $(FLOW_LIB)/groute.tcl,$(STAGE_SETTINGS))

$(LAYOUT_DIR)/5_groute.odb: $(LAYOUT_DIR)/5_groute.sha | $(LAYOUT_DIR)/4_cts.odb
	$(LAYOUT_ENV) $(PNR) $(FLOW_LIB)/groute.tcl > $(LAYOUT_DIR)/5_groute.log 2>&1

$(LAYOUT_DIR)/6_route.sha: $(LAYOUT_DIR)/5_groute.sha FORCE
	$(call stamp,$< $(STAGE_SCRIPTS) $(BLOCK_DIR)/supplies.tcl $(FLOW_LIB)/droute.tcl $(FLOW_LIB)/spares.tcl,$(STAGE_SETTINGS))

$(LAYOUT_DIR)/6_route.odb: $(LAYOUT_DIR)/6_route.sha | $(LAYOUT_DIR)/5_groute.odb
	$(LAYOUT_ENV) $(PNR) $(FLOW_LIB)/droute.tcl > $(LAYOUT_DIR)/6_route.log 2>&1

# One round of repair on the extracted routes, rerouted incrementally
$(LAYOUT_DIR)/6_repair.sha: $(LAYOUT_DIR)/6_route.sha FORCE
	$(call stamp,$< $(STAGE_SCRIPTS) $(BLOCK_DIR)/supplies.tcl $(FLOW_LIB)/eco.tcl \
	  $(BLOCK_DIR)/route_repair.tcl scripts/scale_spef.py,$(STAGE_SETTINGS))

$(LAYOUT_DIR)/6_repair.odb: $(LAYOUT_DIR)/6_repair.sha | $(LAYOUT_DIR)/6_route.odb
	$(LAYOUT_ENV) ECO_FROM=6_route ECO_TO=6_repair ECO_SCRIPT=$(BLOCK_DIR)/route_repair.tcl \
	  $(PNR) $(FLOW_LIB)/eco.tcl > $(LAYOUT_DIR)/6_repair.log 2>&1

$(LAYOUT_DIR)/7_final.sha: $(LAYOUT_DIR)/6_repair.sha FORCE
	$(call stamp,$< $(STAGE_SCRIPTS) $(FLOW_LIB)/final.tcl scripts/scale_spef.py,$(STAGE_SETTINGS))

$(LAYOUT_DIR)/7_final.odb: $(LAYOUT_DIR)/7_final.sha | $(LAYOUT_DIR)/6_repair.odb
	$(LAYOUT_ENV) $(PNR) $(FLOW_LIB)/final.tcl > $(LAYOUT_DIR)/7_final.log 2>&1

# Metal and placement edit of the final block, from ECO_SCRIPT
eco: $(LAYOUT_DIR)/7_final.odb $(ECO_SCRIPT) $(BLOCK_SETUP) $(FLOW_LIB)/eco.tcl
	test -n "$(ECO_SCRIPT)"
	$(LAYOUT_ENV) ECO_FROM=7_final ECO_TO=8_eco ECO_SCRIPT=$(ECO_SCRIPT) \
	  $(PNR) $(FLOW_LIB)/eco.tcl > $(LAYOUT_DIR)/8_eco.log 2>&1

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------

# Outline, pins, macros and feedthrough registers of the base's placed
# stage, against which the final revision's layout is judged. A later
# revision's own make names it as FROZEN_DEF and finds it built.
BASE_FROZEN_DEF := build/vaa/frozen.def

ifeq ($(FROZEN_DEF),)
.PHONY: frozen-def
frozen-def: $(BASE_FROZEN_DEF)

$(BASE_FROZEN_DEF): $(LAYOUT_DIR)/3_place.odb $(BLOCK_SETUP) $(FLOW_LIB)/frozen_def.tcl
	mkdir -p $(@D)
	$(LAYOUT_ENV) FROZEN_DEF=$@ $(PNR) $(FLOW_LIB)/frozen_def.tcl > $(LAYOUT_DIR)/frozen_def.log 2>&1
endif

# The held abstract is written once from the release 1.2 build's frozen DEF
# (a clean checkout of 3b76f9d, make signoff), named on the command line
.PHONY: held-abstract
held-abstract:
	test -n "$(RELEASE_FROZEN_DEF)"
	python3 scripts/held_abstract.py --self-test
	python3 scripts/held_abstract.py $(RELEASE_FROZEN_DEF) --out $(HELD_ABSTRACT) \
	  --build "release 1.2 build of the base revision: frozen DEF (build/vaa/frozen.def) of a clean checkout of commit 3b76f9d, made by make signoff"

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

$(FINAL_DIR)/final.def: $(HANDOFF).odb
	mkdir -p $(FINAL_DIR)
	cp $(HANDOFF).def $@

$(FINAL_DIR)/final.v: $(HANDOFF).odb
	mkdir -p $(FINAL_DIR)
	cp $(HANDOFF).v $@

$(FINAL_DIR)/final_pins.txt: $(HANDOFF).odb
	mkdir -p $(FINAL_DIR)
	cp $(HANDOFF)_pins.txt $@

# Kit layouts are read where they lie. The DEF's via rules are those of
# the flow platform's technology LEF, which the layout was made with.
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
LAYOUT_LEFS    := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
                  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(SRAM_LEF)
LAYER_MAP      := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
CELL_GDS       := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS       := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(m).gds)

$(FINAL_DIR)/final.gds: $(FINAL_DIR)/final.def scripts/gds_merge.py
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $< --map $(LAYER_MAP) --out $@ \
	  $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(CELL_GDS) $(SRAM_GDS))

# Views are timed in functional mode, from an SDC without the driving cell
$(LAYOUT_DIR)/views.sdc: $(LAYOUT_SDC)
	grep -v set_driving_cell $< > $@

# Parasitics by corner: the nominal extraction scaled as RC_SLOW and
# RC_FAST say. The kit's corner rule files themselves put the routed block
# 8 to 10 ns off its nominal timing in the extractor, even the nominal one,
# so they are not used directly (integration notes).
RC_SCALE_slow := --res $(word 1,$(RC_SLOW)) --cap $(word 2,$(RC_SLOW))
RC_SCALE_typ  := --res 1.0 --cap 1.0
RC_SCALE_fast := --res $(word 1,$(RC_FAST)) --cap $(word 2,$(RC_FAST))

$(VIEWS_DIR)/vaa_nominal.spef: $(HANDOFF).odb $(BLOCK_SETUP) $(FLOW_LIB)/extract.tcl
	mkdir -p $(VIEWS_DIR)
	$(LAYOUT_ENV) SPEF_FILE=$@ $(PNR) $(FLOW_LIB)/extract.tcl > $(LAYOUT_DIR)/extract.log 2>&1

$(VIEWS_DIR)/vaa_%.spef: $(VIEWS_DIR)/vaa_nominal.spef scripts/scale_spef.py
	$(PYTHON) scripts/scale_spef.py $(RC_SCALE_$*) $< $@

$(VIEWS_DIR)/vaa_%.lib: $(VIEWS_DIR)/vaa_%.spef $(LAYOUT_DIR)/views.sdc $(BLOCK_SETUP) $(FLOW_LIB)/views.tcl
	mkdir -p $(VIEWS_DIR)
	$(LAYOUT_ENV) VAA_SCAN_FREE=0 VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(LAYOUT_DIR)/views.sdc \
	  $(PNR) $(FLOW_LIB)/views.tcl > $(LAYOUT_DIR)/views_$*.log 2>&1

$(VIEWS_DIR)/vaa.lef: $(VIEWS_DIR)/vaa_typ.lib

# Setup and hold by mode and corner, on the corner's own parasitics
$(VIEWS_DIR)/timing_%.rpt: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/vaa_$(corner).lib) $(FLOW_LIB)/timing_views.tcl
	$(LAYOUT_ENV) VAA_SCAN_FREE=0 VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  VIEWS_DIR=$(VIEWS_DIR) $(PNR) $(FLOW_LIB)/timing_views.tcl > $(LAYOUT_DIR)/timing_$*.log 2>&1

# Static drop of both rails, its log the report
$(VIEWS_DIR)/ir.rpt: $(HANDOFF).odb $(BLOCK_SETUP) $(FLOW_LIB)/ir_views.tcl
	mkdir -p $(VIEWS_DIR)
	$(LAYOUT_ENV) VIEWS_DIR=$(VIEWS_DIR) $(PNR) $(FLOW_LIB)/ir_views.tcl > $@.log 2>&1
	grep -v '^\[INFO ORD\|^read ' $@.log > $@

$(VIEWS_DIR)/vaa.v: $(FINAL_DIR)/final.v
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/vaa.gds: $(FINAL_DIR)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/vaa_pins.txt: $(FINAL_DIR)/final_pins.txt
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/%.sdc: constraints/%.sdc
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole run, then the project's own checks on the final layout
# Every check runs even when one before it fails, and the level fails if any
# did
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run
SIGNOFF_FLAGS ?=
signoff-level: final gds views $(SYNTH_NETLIST)
	status=0; \
	signoff run signoff/$(SIGNOFF_NAME).toml $(SIGNOFF_FLAGS) --out build/signoff/$(SIGNOFF_NAME) || status=1; \
	$(PYTHON) scripts/check_floorplan.py --self-test || status=1; \
	$(PYTHON) scripts/check_floorplan.py $(FINAL_DIR)/final.def || status=1; \
	$(MAKE) -k --no-print-directory own-checks || status=1; \
	exit $$status

# Timing alone, the judge between layouts
signoff-timing: final gds
	signoff run signoff/$(SIGNOFF_NAME).toml --only slack,electrical,clocks --out build/signoff/$(SIGNOFF_NAME)-timing

# ----------------------------------------------------------------------------
# Kit DRC with its extra rules
# ----------------------------------------------------------------------------

# The full deck of the kit, extra rules and density included, which the
# sign-off command leaves out at this size. It takes over an hour, so it
# runs outside make signoff and its markers are counted by rule. The extra
# rules' deck and the density deck take their thread count from
# --density_thr, else every core.
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: drc-extra
drc-extra: $(FINAL_DIR)/drc_extra/summary.txt

$(FINAL_DIR)/drc_extra/summary.txt: $(FINAL_DIR)/final.gds scripts/count_markers.py
	rm -rf $(FINAL_DIR)/drc_extra
	mkdir -p $(FINAL_DIR)/drc_extra
	$(KLAYOUT_PYTHON) $(KIT_DRC) --path=$< --topcell=$(LAYOUT_TOP) --run_dir=$(FINAL_DIR)/drc_extra \
	  --mp=$(THREADS) --density_thr=$(THREADS) > $(FINAL_DIR)/drc_extra/run.log 2>&1
	$(PYTHON) scripts/count_markers.py $(FINAL_DIR)/drc_extra > $@

# The extra-rule deck alone, in its flat mode, over a grid of windows with
# a margin, in parallel; each marker is kept in the window that holds its
# centre. The whole-block run of that deck had not finished after hours.
KIT_MAXIMAL := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc

.PHONY: drc-tiles
drc-tiles: $(FINAL_DIR)/drc_tiles/summary.txt

$(FINAL_DIR)/drc_tiles/summary.txt: $(FINAL_DIR)/final.gds scripts/drc_tiles.py
	rm -rf $(FINAL_DIR)/drc_tiles $(FINAL_DIR)/drc_tiles_self_test
	$(KLAYOUT_PYTHON) scripts/drc_tiles.py self-test --deck $(KIT_MAXIMAL) --out $(FINAL_DIR)/drc_tiles_self_test
	$(KLAYOUT_PYTHON) scripts/drc_tiles.py run --gds $< --topcell $(LAYOUT_TOP) --deck $(KIT_MAXIMAL) \
	  --out $(FINAL_DIR)/drc_tiles --cols 6 --rows 4 --margin 40 --workers $(THREADS) \
	  > $(FINAL_DIR)/drc_tiles.log 2>&1 || { tail -5 $(FINAL_DIR)/drc_tiles.log; exit 1; }

# ----------------------------------------------------------------------------
# Views and checks
# ----------------------------------------------------------------------------

layout-picture: $(LAYOUT_DIR)/3_place.png
route-picture: $(HANDOFF).png

# The record's picture of the routed block, cut to 32 colours to stay small
runs/$(SIGNOFF_NAME)_routed.png: $(HANDOFF).png
	convert $< -dither None -colors 32 PNG8:$@

$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) LAYOUT_DEF=$(LAYOUT_DIR)/$*.def LAYOUT_PNG=$@ \
	  $(OPENROAD) scripts/layout_picture.tcl > $(LAYOUT_DIR)/$*.png.log 2>&1

# Global-route overflow of the last route of the stage, by region, and its map
.PHONY: congestion-map
congestion-map: $(LAYOUT_DIR)/5_groute.odb
	python3 scripts/congestion_map.py --self-test
	python3 scripts/congestion_map.py $(LAYOUT_DIR)/5_groute_congestion.rpt $(LAYOUT_DIR)/5_groute.def \
	  --png $(LAYOUT_DIR)/5_groute_congestion.png | tee $(LAYOUT_DIR)/5_groute_regions.txt

# Spare clusters of the routed block, and the reach of every logic cell
.PHONY: spare-check
spare-check: $(FINAL_DIR)/final.def
	python3 scripts/spare_table.py --self-test
	python3 scripts/spare_table.py $< --max-distance 150 --output $(FINAL_DIR)/spares.rst

runs/spares_$(SIGNOFF_NAME).rst: $(FINAL_DIR)/final.def scripts/spare_table.py
	python3 scripts/spare_table.py $< --max-distance 150 --output $@

runs/$(SIGNOFF_NAME)_spares.png: $(FINAL_DIR)/final.def scripts/spare_picture.py
	python3 scripts/spare_picture.py $< $@

check-floorplan: $(LAYOUT_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --self-test
	python3 scripts/check_floorplan.py $(LAYOUT_DIR)/3_place.def

power-sources: $(LAYOUT_DIR)/1_floorplan.odb
	$(LAYOUT_ENV) LAYOUT_DEF=$(LAYOUT_DIR)/1_floorplan.def $(PNR) $(FLOW_LIB)/power_sources.tcl

# Skew and insertion delay per clock, at the stage given (default the tree)
CLOCK_STAGE ?= 4_cts

clock-report: $(LAYOUT_DIR)/$(CLOCK_STAGE).odb
	$(LAYOUT_ENV) LAYOUT_STAGE=$(CLOCK_STAGE) $(PNR) $(FLOW_LIB)/clock_report.tcl 2>&1 | tee $(LAYOUT_DIR)/$(CLOCK_STAGE)_clocks.rpt
