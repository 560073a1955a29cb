# ============================================================================
# Makefile : lint, synthesis, equivalence, layout and CI of vaa
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -eu -o pipefail -c

THREADS := 8
LANES   ?= 2

# Utilisation that the outline was sized for, and that the final revision's
# added logic brings
UTILISATION       ?= 0.50
FINAL_UTILISATION := 0.54

# RTL in the order of design.json
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage is redone when the hashes of its inputs change, not their dates.
# The stamp is rewritten only when its text changes, so make sees it as new
# only then. Arguments: input files, and settings that count as inputs.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

include tools/tools.mk
-include flow/flow.mk
-include flow/rc_compare.mk
-include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))

# ----------------------------------------------------------------------------
# Front end
# ----------------------------------------------------------------------------

.PHONY: all lint synth eqcheck model

all: synth

lint:
	$(VERILATOR) $(LINT_FLAGS) $(addprefix -v ,$(CELL_MODELS)) $(RTL)

synth: $(SYNTH_NETLIST)

eqcheck: $(EQ_DIR)/passed

# Murphi models of the slot protocol, outside CI (each has a 5-minute limit)
model:
	MODEL_DIR=build/model model/murphi/check.sh model/murphi/slot_messages.m
	MODEL_DIR=build/model model/murphi/check.sh model/murphi/tracker_pipeline.m

# ----------------------------------------------------------------------------
# Final revision sources
# ----------------------------------------------------------------------------

# The final revision is the base RTL, model and testbench with the patches of
# eco/ applied in name order, in a copy under build/. Its design file names
# the copies.
FINAL_SRC   := build/final/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
BASE_SRC    := design.json $(RTL) $(wildcard model/*.sv tb/*.sv)

.PHONY: final-src
final-src: $(FINAL_SRC)/design.json

$(FINAL_SRC)/design.json: $(BASE_SRC) $(ECO_PATCHES)
	rm -rf $(FINAL_SRC)
	mkdir -p $(FINAL_SRC)
	cp -r rtl model tb design.json $(FINAL_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(FINAL_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	python3 -c "import json, sys; \
	  d = json.load(open('$(FINAL_SRC)/design.json')); \
	  prefix = lambda files: ['$(FINAL_SRC)/' + f for f in files]; \
	  d['files'] = prefix(d['files']); \
	  d['bench']['files'] = prefix(d['bench']['files']); \
	  d['model'] = '$(FINAL_SRC)/' + d['model']; \
	  json.dump(d, open('$(FINAL_SRC)/design.json.new', 'w'), indent=2)"
	mv $(FINAL_SRC)/design.json.new $@

# Layout, views and sign-off of the final revision, made by make's own
# recursion with the final revision's folders
FINAL_RTL  = $(addprefix $(FINAL_SRC)/,$(RTL))
FINAL_VARS = LAYOUT_DIR=build/layout_final BLOCK_DIR=flow/vaa_final FINAL_DIR=build/vaa_final \
             SYNTH_DIR=build/synth_final LAYOUT_NETLIST=build/synth_final/vaa.v \
             EQ_DIR=build/eqcheck_final FROZEN_DEF=build/vaa/frozen.def \
             SIGNOFF_NAME=vaa_final UTILISATION=$(FINAL_UTILISATION) RTL="$(FINAL_RTL)" \
             BLOCK_BASE_FILES="$(wildcard flow/vaa/*.tcl)" HANDOFF_STAGE=7_final
FINAL_MAKE = $(MAKE) --no-print-directory $(FINAL_VARS)

.PHONY: final-synth final-place final-groute final-layout final-signoff final-drc-extra final-drc-tiles final-own-checks final-picture signoff

final-synth: final-src
	$(FINAL_MAKE) synth

# Placement and routing need only the held abstract; the checks need the
# base's frozen DEF
final-place: final-synth
	$(FINAL_MAKE) place

final-groute: final-synth
	$(FINAL_MAKE) groute

final-layout: final-synth
	$(FINAL_MAKE) final gds views

final-signoff: final-synth frozen-def
	$(FINAL_MAKE) signoff-level

final-drc-extra: final-synth frozen-def
	$(FINAL_MAKE) drc-extra

final-drc-tiles: final-synth frozen-def
	$(FINAL_MAKE) drc-tiles

final-own-checks: final-synth frozen-def
	$(FINAL_MAKE) own-checks

final-picture: final-synth frozen-def
	$(FINAL_MAKE) runs/vaa_final_routed.png runs/vaa_final_spares.png runs/spares_vaa_final.rst

# Both revisions, the base first, since the final one starts from its
# frozen DEF
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-level || status=1; \
	$(MAKE) --no-print-directory final-signoff || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# The project's own checks of the final layout
# ----------------------------------------------------------------------------

.PHONY: check-targets own-checks

# Feedthrough stages, pin edges and order, utilisation, clock skew and delay
check-targets: final
	$(MAKE) --no-print-directory clock-report CLOCK_STAGE=$(HANDOFF_STAGE) > /dev/null
	python3 scripts/check_targets.py --self-test
	python3 scripts/check_targets.py --netlist $(FINAL_DIR)/final.v --def $(FINAL_DIR)/final.def \
	  --pins $(FINAL_DIR)/final_pins.txt --synth $(SYNTH_NETLIST) --clocks $(HANDOFF)_clocks.rpt \
	  --utilisation $(UTILISATION) --frozen $(or $(FROZEN_DEF),$(HELD_ABSTRACT))

# Worst setup and hold of the hand-off views, every mode and corner
.PHONY: view-check
view-check: views
	python3 scripts/view_summary.py --self-test
	status=0; \
	python3 scripts/view_summary.py --label $(SIGNOFF_NAME) $(VIEWS_DIR) > $(VIEWS_DIR)/summary.txt || status=1; \
	cat $(VIEWS_DIR)/summary.txt; \
	exit $$status

# Run by make signoff after the sign-off command
own-checks: xcheck scan-shift check-targets view-check spare-check

# ----------------------------------------------------------------------------
# Area record
# ----------------------------------------------------------------------------

# Cells by class in both revisions' hand-off layouts, beside their
# synthesised netlists, and the tables of the area record. The release 1.4
# figures come from a rebuild of 17e2786 and stay as committed.
.PHONY: area-record
area-record: runs/area_tables.rst

runs/area/classes.csv: build/vaa/final.def build/vaa_final/final.def build/synth/vaa.v build/synth_final/vaa.v \
                       scripts/area_classes.py
	python3 scripts/area_classes.py --self-test
	{ echo "# Generated by scripts/area_classes.py (make area-record) from the hand-off DEFs and synthesised netlists of the build"; \
	  python3 scripts/area_classes.py base=build/synth/vaa.v:build/vaa/final.def \
	    final=build/synth_final/vaa.v:build/vaa_final/final.def; } > $@

runs/area/units.csv: tools/area_units.py tools/synth_units.tcl $(RTL) $(ECO_PATCHES)
	$(MAKE) --no-print-directory area-units
	{ echo "# Generated by tools/area_units.py (make area-units) from both revisions synthesised with their units kept whole"; \
	  cat $(UNITS_DIR)/units.csv; } > $@

runs/area_tables.rst: runs/area/classes_rel14.csv runs/area/classes.csv runs/area/units.csv scripts/area_record.py
	python3 scripts/area_record.py --out $@ --note "Release 1.4 from a rebuild of 17e2786, the rest from the build that make area-record read." \
	  --classes "Cells by class in release 1.4, synthesised netlist beside the layout=runs/area/classes_rel14.csv" \
	  --classes "Cells by class in this build, synthesised netlist beside the layout=runs/area/classes.csv" \
	  --units "Synthesised area by unit in um2, units kept whole=runs/area/units.csv"

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

PLACED_DEF     = $(LAYOUT_DIR)/3_place.def
PLACED_NETLIST = $(LAYOUT_DIR)/3_place_gates.v
SIGNOFF_FRONT  := lock,design,bench,coverage,mutants

# A passing proof takes under a minute, so CI stops a search early
CI_EQ_BUDGET := 600

.PHONY: ci ci-signoff-front ci-placed ci-eqcheck-placed ci-early

ci-signoff-front:
	signoff run signoff/vaa.toml --only $(SIGNOFF_FRONT) --out build/signoff/vaa-front

ci-placed: place check-placed-self-test
	$(call check_placed_run,$(PLACED_DEF),$(SYNTH_SDC),$(PLACED_DEF).check.log)

ci-eqcheck-placed: place
	$(MAKE) --no-print-directory eqcheck EQ_NETLIST=$(PLACED_NETLIST) EQ_DIR=build/eqcheck_placed

ci-early: place
	signoff run signoff/vaa.toml --early $(PLACED_DEF) --out build/signoff/vaa-early

# Final revision: the same front end, and the early check on its placed
# layout
.PHONY: ci-final-front ci-final-early

ci-final-front: final-src
	signoff run signoff/vaa_final.toml --only $(SIGNOFF_FRONT) --out build/signoff/vaa_final-front

ci-final-early: final-place
	signoff run signoff/vaa_final.toml --early build/layout_final/3_place.def --out build/signoff/vaa_final-early

# Three lanes run side by side: the base's RTL and bench checks, the final
# revision's, and the flow up to placement. The benches take most of the
# time (about 14 and 20 minutes). The final revision's sources are copied
# first, since every lane reads them.
CI_LANE_FRONT := lint ci-signoff-front
CI_LANE_FINAL := ci-final-front
CI_LANE_FLOW  := synth eqcheck place ci-placed ci-eqcheck-placed ci-early check-floorplan ci-final-early
CI_STEP_COUNT := $(words $(CI_LANE_FRONT) $(CI_LANE_FINAL) $(CI_LANE_FLOW))

# Every step runs; the summary counts them, and a step without a result
# counts as failed
ci:
	@mkdir -p build/ci; \
	lane() { \
	  log=$$1; shift; \
	  for step in "$$@"; do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step EQ_BUDGET=$(CI_EQ_BUDGET); then \
	      echo "=== $$step passed"; \
	    else \
	      echo "=== $$step FAILED"; \
	    fi; \
	  done > $$log 2>&1; \
	}; \
	$(MAKE) --no-print-directory final-src; \
	lane build/ci/front.log $(CI_LANE_FRONT) & \
	lane build/ci/final.log $(CI_LANE_FINAL) & \
	lane build/ci/flow.log $(CI_LANE_FLOW) & \
	wait; \
	logs="build/ci/front.log build/ci/final.log build/ci/flow.log"; \
	cat $$logs; \
	passed=$$(cat $$logs | grep -c '^=== [a-z-]* passed$$' || true); \
	failed=$$(cat $$logs | grep -c '^=== [a-z-]* FAILED$$' || true); \
	failed=$$((failed + $(CI_STEP_COUNT) - passed - failed)); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
