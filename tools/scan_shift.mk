# ============================================================================
# scan_shift.mk : scan shift simulation in poppy on the final netlist
# ============================================================================

-include tools/tools.mk

SCAN_DIR     ?= build/checks/$(SIGNOFF_NAME)/scan
# The revision's own routed netlist
SCAN_NETLIST ?= $(FINAL_DIR)/final.v
SCAN_CASE    := tests/cases/scan_broken_chain.v
SCAN_TIMEOUT ?= 900
SCAN_SCRIPT  := scripts/scan_shift_sim.py

SCAN_SIM = timeout $(SCAN_TIMEOUT) $(SIM) sim -f $(SCAN_DIR)/kit.f -nospecify --top scan_shift_tb --seed 1 \
           --threads $(THREADS) --build-threads $(THREADS)

.PHONY: scan-shift scan-shift-self-test

$(SCAN_DIR)/kit.f: FORCE
	mkdir -p $(SCAN_DIR)
	printf -- '-v %s\n' $(CELL_MODELS) > $@

# Bench and traced lengths from the netlist, then the run, then the check
scan-shift: $(SCAN_DIR)/kit.f $(SCAN_NETLIST) scan-shift-self-test
	$(PYTHON) $(SCAN_SCRIPT) bench --netlist $(SCAN_NETLIST) --bench $(SCAN_DIR)/scan_shift_tb.sv \
	  --expected $(SCAN_DIR)/expected.txt
	$(SCAN_SIM) $(SCAN_NETLIST) $(SCAN_DIR)/scan_shift_tb.sv > $(SCAN_DIR)/sim.log 2>&1 || { tail -20 $(SCAN_DIR)/sim.log; exit 1; }
	$(PYTHON) $(SCAN_SCRIPT) check --log $(SCAN_DIR)/sim.log --expected $(SCAN_DIR)/expected.txt

# The cut chain must fail in the simulation itself
scan-shift-self-test: $(SCAN_DIR)/kit.f
	$(PYTHON) $(SCAN_SCRIPT) bench --netlist $(SCAN_CASE) --bench $(SCAN_DIR)/self_test_tb.sv \
	  --expected $(SCAN_DIR)/self_test_expected.txt
	$(SCAN_SIM) $(SCAN_CASE) $(SCAN_DIR)/self_test_tb.sv > $(SCAN_DIR)/self_test.log 2>&1 || { tail -20 $(SCAN_DIR)/self_test.log; exit 1; }
	! $(PYTHON) $(SCAN_SCRIPT) check --log $(SCAN_DIR)/self_test.log --expected $(SCAN_DIR)/self_test_expected.txt \
	  > $(SCAN_DIR)/self_test.check
	grep -q 'marker never reached scan_out\[3\]' $(SCAN_DIR)/self_test.check
	@echo "scan shift: self-test failed as expected on $(SCAN_CASE)"
