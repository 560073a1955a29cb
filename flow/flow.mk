# ============================================================================
# flow.mk : layout stages of the vaa block
# ============================================================================

THREADS ?= 4

-include tools/tools.mk

LAYOUT_TOP     ?= vaa
LAYOUT_DIR     ?= build/layout
LAYOUT_NETLIST ?= build/synth/vaa.v
LAYOUT_SDC     ?= constraints/vaa_func.sdc
FLOW_LIB       := flow/lib
BLOCK_DIR      := flow/$(LAYOUT_TOP)

# Scan enable stays free in the layout, so shift paths are timed too
LAYOUT_ENV = VAA_SCAN_FREE=1 LAYOUT_TOP=$(LAYOUT_TOP) LAYOUT_DIR=$(LAYOUT_DIR) \
             LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) \
             FLOW_LIB=$(FLOW_LIB) BLOCK_DIR=$(BLOCK_DIR)

BLOCK_SETUP := $(BLOCK_DIR)/setup.tcl $(FLOW_LIB)/common.tcl

.PHONY: floorplan place cts groute layout-picture check-floorplan power-sources clock-report

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
place: $(LAYOUT_DIR)/3_place.odb
cts: $(LAYOUT_DIR)/4_cts.odb
groute: $(LAYOUT_DIR)/5_groute.odb

# ----------------------------------------------------------------------------
# Stages, each from the saved database of the one before
# ----------------------------------------------------------------------------

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(BLOCK_SETUP) \
    $(FLOW_LIB)/floorplan.tcl $(FLOW_LIB)/scan.tcl $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/pdn.tcl
	mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) $(PNR) $(FLOW_LIB)/floorplan.tcl > $(LAYOUT_DIR)/1_floorplan.log 2>&1

$(LAYOUT_DIR)/2_gplace.odb: $(LAYOUT_DIR)/1_floorplan.odb $(BLOCK_SETUP) \
    $(FLOW_LIB)/gplace.tcl $(FLOW_LIB)/scan.tcl
	$(LAYOUT_ENV) $(PNR) $(FLOW_LIB)/gplace.tcl > $(LAYOUT_DIR)/2_gplace.log 2>&1

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/2_gplace.odb $(BLOCK_SETUP) $(FLOW_LIB)/resize.tcl
	$(LAYOUT_ENV) $(PNR) $(FLOW_LIB)/resize.tcl > $(LAYOUT_DIR)/3_place.log 2>&1

$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/3_place.odb $(BLOCK_SETUP) $(FLOW_LIB)/cts.tcl
	$(LAYOUT_ENV) $(PNR) $(FLOW_LIB)/cts.tcl > $(LAYOUT_DIR)/4_cts.log 2>&1

$(LAYOUT_DIR)/5_groute.odb: $(LAYOUT_DIR)/4_cts.odb $(BLOCK_SETUP) $(FLOW_LIB)/groute.tcl
	$(LAYOUT_ENV) $(PNR) $(FLOW_LIB)/groute.tcl > $(LAYOUT_DIR)/5_groute.log 2>&1

# ----------------------------------------------------------------------------
# Views and checks
# ----------------------------------------------------------------------------

layout-picture: $(LAYOUT_DIR)/3_place.png

$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) LAYOUT_DEF=$(LAYOUT_DIR)/$*.def LAYOUT_PNG=$@ \
	  $(OPENROAD) scripts/layout_picture.tcl > $(LAYOUT_DIR)/$*.png.log 2>&1

check-floorplan: $(LAYOUT_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --self-test
	python3 scripts/check_floorplan.py $(LAYOUT_DIR)/3_place.def

power-sources: $(LAYOUT_DIR)/1_floorplan.odb
	$(LAYOUT_ENV) LAYOUT_DEF=$(LAYOUT_DIR)/1_floorplan.def $(PNR) $(FLOW_LIB)/power_sources.tcl

# Skew and insertion delay per clock, at the stage given (default the tree)
CLOCK_STAGE ?= 4_cts

clock-report: $(LAYOUT_DIR)/$(CLOCK_STAGE).odb
	$(LAYOUT_ENV) LAYOUT_STAGE=$(CLOCK_STAGE) $(PNR) $(FLOW_LIB)/clock_report.tcl 2>&1 | tee $(LAYOUT_DIR)/$(CLOCK_STAGE)_clocks.rpt
