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

# Stage handed off. The base revision is release 1.3's routed layout with
# its metal-only change (8_metal); the final revision is routed by its own
# flow (7_final).
HANDOFF_STAGE ?= 8_metal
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
# Base revision: release 1.3's routed layout and its metal-only change
# ----------------------------------------------------------------------------

# The start is rebuilt by its own commit's flow in a tree of its own, and the
# build stops unless its routed DEF has the digest of the release 1.3 build.
# It also gives the base's frozen DEF, against which the final revision is
# judged.
START_COMMIT := 2e5e2c50e6bd2fefe5d2a0d293c0d83ef833a6e0
START_DIGEST := 2274dd27f45f9c557c35361a6e68ef760ed410ea403f7dabc29a6f319e2e1816
START_DIR    := build/start
START_DEF    := $(START_DIR)/build/layout/7_final.def

# Change level 1, made in metal and vias alone with the spare cells. Its
# routed DEF must stay release 1.4's, whatever the flow files of later
# releases change (digest of a rebuild of 17e2786, whose base is release
# 1.4's).
METAL_SCRIPT ?= eco/drift_hold.tcl
METAL_DIGEST := 2b375d5bf2699f77f42385c2b62d1a3ed2e5f67abc313bc73632a13f35fdbca2

.PHONY: start eco-metal eco-metal-logic
start: $(START_DIR)/start.txt
eco-metal: $(LAYOUT_DIR)/8_metal.odb

build/start.sha: FORCE
	mkdir -p $(@D)
	@echo 'commit=$(START_COMMIT) digest=$(START_DIGEST) threads=8' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(START_DIR)/start.txt: build/start.sha
	rm -rf $(START_DIR)
	mkdir -p $(START_DIR)
	git archive $(START_COMMIT) | tar -x -C $(START_DIR)
	MAKEFLAGS= $(MAKE) -C $(START_DIR) THREADS=8 final frozen-def > build/start.log 2>&1 || { tail -20 build/start.log; exit 1; }
	cd $(START_DIR) && echo "$(START_DIGEST)  build/layout/7_final.def" | sha256sum --check --strict
	echo "release 1.3 base: commit $(START_COMMIT), routed DEF sha256 $(START_DIGEST)" > $@

$(LAYOUT_DIR)/8_metal.sha: $(START_DIR)/start.txt FORCE
	$(call stamp,$(START_DIR)/start.txt $(METAL_SCRIPT) $(BLOCK_SETUP) $(FLOW_LIB)/eco_metal.tcl \
	  $(FLOW_LIB)/eco_metal_final.tcl scripts/def_splice.py scripts/scale_spef.py,$(STAGE_SETTINGS))

# The change routed with every other net held, its nets spliced into the
# start's DEF, and the stage written from that
$(LAYOUT_DIR)/8_metal.odb: $(LAYOUT_DIR)/8_metal.sha
	mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) ECO_START=$(START_DEF) ECO_TO=8_metal ECO_SCRIPT=$(METAL_SCRIPT) \
	  $(PNR) $(FLOW_LIB)/eco_metal.tcl > $(LAYOUT_DIR)/8_metal.log 2>&1
	python3 scripts/def_splice.py --self-test > /dev/null
	python3 scripts/def_splice.py --start $(START_DEF) --routed $(LAYOUT_DIR)/8_metal_routed.def \
	  --nets $(LAYOUT_DIR)/8_metal_nets.txt --out $(LAYOUT_DIR)/8_metal_spliced.def
	$(LAYOUT_ENV) ECO_TO=8_metal $(PNR) $(FLOW_LIB)/eco_metal_final.tcl > $(LAYOUT_DIR)/8_metal_final.log 2>&1
	echo "$(METAL_DIGEST)  $(LAYOUT_DIR)/8_metal.def" | sha256sum --check --strict || { rm -f $@; exit 1; }

# Record of the change: spares, nets, layers and the slack through each
# changed net at every view, with sign-off's frozen figures, and a picture
.PHONY: metal-record
metal-record: runs/change_level1_tables.rst runs/vaa_metal.png

runs/change_level1_tables.rst: $(FINAL_DIR)/final.def $(VIEWS_DIR)/timing_func_slow.rpt scripts/metal_record.py FORCE
	python3 scripts/metal_record.py --self-test
	python3 scripts/metal_record.py --start $(START_DEF) --changed $(FINAL_DIR)/final.def \
	  --nets $(LAYOUT_DIR)/8_metal_nets.txt --changes $(LAYOUT_DIR)/8_metal_changes.txt \
	  --lef $(TECH_LEF) --cell-lef $(CELL_LEF) --views $(VIEWS_DIR) \
	  --signoff build/signoff/$(SIGNOFF_NAME)/report.json --output $@

runs/vaa_metal.png: $(FINAL_DIR)/final.def scripts/spare_picture.py
	python3 scripts/spare_picture.py $< $@ --nets $(LAYOUT_DIR)/8_metal_nets.txt --tech-lef $(TECH_LEF)

# The change's connections alone, unrouted, for a proof ahead of routing
eco-metal-logic: $(START_DIR)/start.txt
	mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) ECO_START=$(START_DEF) ECO_TO=8_metal ECO_LOGIC=1 ECO_SCRIPT=$(METAL_SCRIPT) \
	  $(PNR) $(FLOW_LIB)/eco_metal.tcl > $(LAYOUT_DIR)/8_metal_logic.log 2>&1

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

$(BASE_FROZEN_DEF): $(START_DIR)/start.txt
	mkdir -p $(@D)
	cp $(START_DIR)/$@ $@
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
	  VIEWS_DIR=$(VIEWS_DIR) METAL_NETS=$(HANDOFF)_nets.txt $(PNR) $(FLOW_LIB)/timing_views.tcl > $(LAYOUT_DIR)/timing_$*.log 2>&1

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
# The base's layout no longer follows its synthesis, which sign-off reads
# as files.synth, so the netlist is named here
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
