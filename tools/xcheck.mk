# ============================================================================
# xcheck.mk : four-state reset check in poppy, RTL and netlist
# ============================================================================

-include tools/tools.mk

XCHECK_DIR     ?= build/checks/$(SIGNOFF_NAME)/xcheck
XCHECK_TB      := tools/xcheck/xcheck_tb.sv
XCHECK_CASE    := tests/cases/xcheck_unreset_ack.sv
XCHECK_SEED    ?= 1
XCHECK_TIMEOUT ?= 900
# The revision's own RTL: the top Makefile's list, which the final
# revision's make replaces with its patched copies
XCHECK_RTL     ?= $(RTL)
XCHECK_NETLIST ?= $(SYNTH_NETLIST)

# Kit models are read where they lie, never as tops
XCHECK_SIM = timeout $(XCHECK_TIMEOUT) $(SIM) sim -f $(XCHECK_DIR)/kit.f --top xcheck_tb --seed $(XCHECK_SEED) \
             --threads $(THREADS) --build-threads $(THREADS)

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-self-test

xcheck: xcheck-self-test xcheck-rtl xcheck-netlist

$(XCHECK_DIR)/kit.f: FORCE
	mkdir -p $(XCHECK_DIR)
	printf -- '-v %s\n' $(CELL_MODELS) > $@

xcheck-rtl: $(XCHECK_DIR)/kit.f
	$(XCHECK_SIM) $(XCHECK_RTL) $(XCHECK_TB) > $(XCHECK_DIR)/rtl.log 2>&1 || { tail -20 $(XCHECK_DIR)/rtl.log; exit 1; }
	grep -q '^xcheck: PASS' $(XCHECK_DIR)/rtl.log
	grep '^xcheck:' $(XCHECK_DIR)/rtl.log

xcheck-netlist: $(XCHECK_DIR)/kit.f $(XCHECK_NETLIST)
	$(XCHECK_SIM) -nospecify $(XCHECK_NETLIST) $(XCHECK_TB) > $(XCHECK_DIR)/netlist.log 2>&1 || { tail -20 $(XCHECK_DIR)/netlist.log; exit 1; }
	grep -q '^xcheck: PASS' $(XCHECK_DIR)/netlist.log
	grep '^xcheck:' $(XCHECK_DIR)/netlist.log

# The bad case must fail, and on an unknown output rather than a build error
xcheck-self-test: $(XCHECK_DIR)/kit.f
	! $(XCHECK_SIM) $(XCHECK_CASE) $(XCHECK_TB) > $(XCHECK_DIR)/self_test.log 2>&1
	grep -q 'register port outputs unknown' $(XCHECK_DIR)/self_test.log
	@echo "xcheck: self-test failed as expected on $(XCHECK_CASE)"
