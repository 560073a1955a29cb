# ============================================================================
# rc_compare.mk : kit's extraction rules compared on the block
# ============================================================================

# The routed block is extracted with the flow's rules (the reference), the
# kit's three magic rules files, the same three with their coupling column
# halved, and two probe files that tell how the extractor counts the
# coupling and fringe columns. The report compares the files' tables with
# the layer stack, fits resistance and capacitance per um of each layer to
# the extractions, lists example nets and the worst setup slack of each.
#
# The routed database is read as it lies and is not rebuilt, so that a
# snapshot can be named: make rc-compare LAYOUT_DIR=FOLDER. The SPEF files,
# about 100 MB each, stay in RC_DIR beside the report.

RC_DIR       ?= build/rc_compare
RC_NETS      ?= _06878_
RC_KIT_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
RC_ITF       := $(PDK_ROOT)/ihp-sg13g2/libs.tech/parasitics/itf/sg13g2_typ.itf
RC_MAGIC     := $(PDK_ROOT)/ihp-sg13g2/libs.tech/magic/ihp-sg13g2-extract.tech
RC_PATTERNS  := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

RC_KIT_LABELS := magic_nom=$(RC_KIT_RULES)/ihp-sg13g2.nom.magic.rules \
                 magic_max=$(RC_KIT_RULES)/ihp-sg13g2.max.magic.rules \
                 magic_min=$(RC_KIT_RULES)/ihp-sg13g2.min.magic.rules
RC_LABELS     := patterns=$(RC_PATTERNS) $(RC_KIT_LABELS) \
                 $(foreach kit,magic_nom magic_max magic_min,$(kit)_cc_half=$(RC_DIR)/$(kit)_cc_half.rules) \
                 unit_fr=$(RC_DIR)/unit_fr.rules unit_cc=$(RC_DIR)/unit_cc.rules

.PHONY: rc-compare
rc-compare: $(BLOCK_SETUP) $(FLOW_LIB)/rc_compare.tcl scripts/rc_compare.py
	test -f $(HANDOFF).odb
	mkdir -p $(RC_DIR)
	$(PYTHON) scripts/rc_compare.py self-test
	$(PYTHON) scripts/rc_compare.py variants --patterns $(RC_PATTERNS) --out $(RC_DIR) $(RC_KIT_LABELS)
	$(LAYOUT_ENV) VAA_SCAN_FREE=0 RC_DIR=$(RC_DIR) RC_RULES="$(subst =, ,$(RC_LABELS))" \
	  $(PNR) $(FLOW_LIB)/rc_compare.tcl > $(RC_DIR)/rc_compare.log 2>&1
	$(PYTHON) scripts/rc_compare.py report --dir $(RC_DIR) --itf $(RC_ITF) --reference patterns \
	  --magic-tech $(RC_MAGIC) --sidewall magic_nom=nominal --sidewall magic_max=hrhc --sidewall magic_min=hrlc \
	  $(addprefix --rules ,patterns=$(RC_PATTERNS) $(RC_KIT_LABELS)) \
	  --extracted $(foreach pair,$(RC_LABELS),$(firstword $(subst =, ,$(pair)))) \
	  $(addprefix --net ,$(RC_NETS)) > $(RC_DIR)/report.txt
	cat $(RC_DIR)/report.txt
