# ============================================================================
# tools.mk : tool commands, kit views, synthesis and eqcheck rules
# ============================================================================

# Read once, whichever makefile comes first
ifndef TOOLS_MK
TOOLS_MK := 1

THREADS ?= 4

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

SYNTH     := gatesyn
PNR       := laypnr -no_init -no_splash -exit -threads $(THREADS)
SIM       := poppy
EQCHECK   := eqcheck
OPENROAD  := openroad -no_init -no_splash -exit -threads $(THREADS)
VERILATOR := verilator

# Router commands that the layout scripts reach through procs
LAYOUT_HOOKS := tools/layout_hooks.tcl
PYTHON    := python3

# Versions go into the content stamps, so a new tool reruns its stage
SYNTH_VERSION   := $(shell $(SYNTH) --version 2>/dev/null | head -1)
PNR_VERSION     := $(shell laypnr -version 2>/dev/null | head -1)
EQCHECK_VERSION := $(shell $(EQCHECK) --version 2>/dev/null | head -1)

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

PDK_ROOT ?= /opt/pdk
KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref

LIB_SLOW  := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIB_TYP   := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
LIB_FAST  := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# Layouts are written with the flow platform's LEF, as sign-off reads them
FLOW_HOME     ?= /opt/orfs/flow
# The layout scripts read both from the environment
export PDK_ROOT FLOW_HOME
PLATFORM_LEF  := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
TECH_LEF      := $(PLATFORM_LEF)/sg13g2_tech.lef
CELL_LEF      := $(PLATFORM_LEF)/sg13g2_stdcell.lef

SRAMS          := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_LIB_SLOW  := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
SRAM_LIB_TYP   := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
SRAM_LIB_FAST  := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
SRAM_LEF       := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(m).lef)

# Simulation models for lint
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(m).v) \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

LINT_FLAGS := --lint-only -Wall -Wno-UNUSED -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --top-module vaa -GLANES=$(LANES) tools/lint.vlt

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR     ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/vaa.v
SYNTH_SDC     := constraints/vaa_func.sdc

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL) $(SYNTH_SDC) tools/synth.tcl,LANES=$(LANES) threads=$(THREADS) $(SYNTH_VERSION))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(LANES) $(THREADS) $(SYNTH_SDC) $(RTL) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Area by unit: both revisions synthesised again with their units kept
# whole, for the area record alone
UNITS_DIR := build/synth_units

.PHONY: area-units
area-units: final-src
	mkdir -p $(UNITS_DIR)/base $(UNITS_DIR)/final
	$(SYNTH) tools/synth_units.tcl $(UNITS_DIR)/base $(LANES) $(THREADS) $(SYNTH_SDC) $(RTL) > $(UNITS_DIR)/base/synth.log 2>&1
	$(SYNTH) tools/synth_units.tcl $(UNITS_DIR)/final $(LANES) $(THREADS) $(SYNTH_SDC) \
	  $(addprefix $(FINAL_SRC)/,$(RTL)) > $(UNITS_DIR)/final/synth.log 2>&1
	$(PYTHON) tools/area_units.py --self-test
	$(PYTHON) tools/area_units.py base=$(UNITS_DIR)/base/synth.log final=$(UNITS_DIR)/final/synth.log \
	  > $(UNITS_DIR)/units.csv

# ----------------------------------------------------------------------------
# Equivalence, netlist against RTL
# ----------------------------------------------------------------------------

# Any netlist of the flow can be given; scan_out is taken off both sides
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR     ?= build/eqcheck
EQ_BUDGET  ?= 1800
EQ_LIBS    := $(LIB_SLOW) $(SRAM_LIB_SLOW)

$(EQ_DIR)/inputs.sha: $(EQ_NETLIST) FORCE
	$(call stamp,$(RTL) $(EQ_NETLIST) tools/eqcheck.yaml.in tools/eqcheck_job.py,LANES=$(LANES) $(EQCHECK_VERSION))

# The checker refuses links and inputs beside its job, so it runs in the
# real folder with the inputs one level below
$(EQ_DIR)/passed: $(EQ_DIR)/inputs.sha
	rm -rf $@ $(EQ_DIR)/in
	mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top vaa -G LANES=$(LANES) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --threads $(THREADS) -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $(RTL)
	$(PYTHON) tools/eqcheck_job.py --dir $(EQ_DIR) --netlist $(EQ_NETLIST) --stages $(SYNTH_DIR)/stages \
	  --liberty $(EQ_LIBS) --remove-port scan_out --threads $(THREADS) --budget $(EQ_BUDGET)
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml 2>&1 | tee stdout.log
	touch $@

# ----------------------------------------------------------------------------
# Netlist of a placed layout, for the equivalence check
# ----------------------------------------------------------------------------

%_gates.v: %.def tools/def_to_verilog.tcl
	LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" DEF_FILE=$< VERILOG_FILE=$@ \
	  $(OPENROAD) tools/def_to_verilog.tcl > $@.log 2>&1

# ----------------------------------------------------------------------------
# Placed layout: macros, supplies and constraints
# ----------------------------------------------------------------------------

# Fails on a faulty macro or an open supply pin, on a warning of check_setup
# other than the asynchronous resets' missing input delay, and on an
# unmatched name in the SDC. Arguments: DEF, SDC, log.
UNTIMED_INPUTS := rst_n cfg_rst_n

define check_placed_run
	status=0; \
	LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" LIB_FILES="$(LIB_SLOW) $(SRAM_LIB_SLOW)" \
	  DEF_FILE=$(1) SDC_FILE=$(2) UNTIMED_INPUTS="$(UNTIMED_INPUTS)" \
	  $(OPENROAD) tools/check_placed.tcl > $(3) 2>&1 || status=$$?; \
	cat $(3); \
	! grep 'not found' $(3) && test $$status -eq 0
endef

# Two flip-flops, the second fed by an input without a delay: one port
# without a delay and one unconstrained endpoint, both in the singular
PLACED_CASE := tests/cases/placed_missing_delay

.PHONY: check-placed-self-test
check-placed-self-test:
	mkdir -p build/check_placed_case
	if $(call check_placed_run,$(PLACED_CASE).def,$(PLACED_CASE).sdc,build/check_placed_case/check.log); then \
	  echo "self-test: the broken case passed"; exit 1; fi
	grep -q '^FAULT input port b has no delay$$' build/check_placed_case/check.log
	grep -q '^FAULT 1 unconstrained endpoint$$' build/check_placed_case/check.log
	echo "self-test: the broken case failed as expected"

endif
