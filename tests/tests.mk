# Our own simulations: four-state reset check, fault runs

FOURSTATE_DIR := $(BUILD)/fourstate
FOURSTATE_TESTS := resets startup

.PHONY: fourstate

# Icarus keeps X and Z, so every output that a missing reset leaves
# unknown fails the bench's $isunknown check.
fourstate:
	rm -rf $(FOURSTATE_DIR) && mkdir -p $(FOURSTATE_DIR)
	iverilog -g2012 -o $(FOURSTATE_DIR)/sim -s calpe_fdc_tb \
	  $(RTL_FILES) sim/fakeregfile_64x64.v sim/fakeregfile_32x46.v sim/fakeregfile_128x64.v sim/icg_cell.v \
	  tb/calpe_fdc_tb.sv
	for test in $(FOURSTATE_TESTS); do \
	  vvp -n $(FOURSTATE_DIR)/sim +test=$$test > $(FOURSTATE_DIR)/$$test.log; \
	  tail -n 1 $(FOURSTATE_DIR)/$$test.log | grep -qx 'BENCH PASS' || { tail -n 5 $(FOURSTATE_DIR)/$$test.log; echo "fourstate: $$test failed"; exit 1; }; \
	  echo "fourstate: $$test passed"; \
	done

# Unit testbenches against vectors from model/arith.py
UNIT_DIR := $(BUILD)/unit
UNIT_BENCHES := $(basename $(notdir $(wildcard tb/unit/*_tb.sv)))

.PHONY: unit-tests unit-vectors

unit-vectors:
	$(PYTHON) tests/unit/fft_vectors.py
	$(PYTHON) tests/unit/perbin_vectors.py
	$(PYTHON) tests/unit/solver_vectors.py

unit-tests:
	for bench in $(UNIT_BENCHES); do \
	  rm -rf $(UNIT_DIR)/$$bench && mkdir -p $(UNIT_DIR)/$$bench; \
	  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module $$bench -Mdir $(UNIT_DIR)/$$bench \
	    $(RTL_FILES) sim/fakeregfile_64x64.v sim/fakeregfile_32x46.v sim/fakeregfile_128x64.v sim/icg_cell.v \
	    tb/unit/$$bench.sv > $(UNIT_DIR)/$$bench/build.log 2>&1 || { tail -20 $(UNIT_DIR)/$$bench/build.log; exit 1; }; \
	  $(UNIT_DIR)/$$bench/V$$bench > $(UNIT_DIR)/$$bench/run.log 2>&1 || { tail -5 $(UNIT_DIR)/$$bench/run.log; echo "unit: $$bench failed"; exit 1; }; \
	  tail -n 1 $(UNIT_DIR)/$$bench/run.log; \
	done

# The four-state run must fail when one control register misses its reset
FOURSTATE_SELFTEST_DIR := $(BUILD)/fourstate_selftest

.PHONY: fourstate-selftest
fourstate-selftest:
	rm -rf $(FOURSTATE_SELFTEST_DIR) && mkdir -p $(FOURSTATE_SELFTEST_DIR)
	sed 's/^      sending <= 1.b0;/      sending <= sending;/' rtl/output_stage.sv > $(FOURSTATE_SELFTEST_DIR)/output_stage.sv
	! cmp -s rtl/output_stage.sv $(FOURSTATE_SELFTEST_DIR)/output_stage.sv
	iverilog -g2012 -o $(FOURSTATE_SELFTEST_DIR)/sim -s calpe_fdc_tb \
	  $(filter-out rtl/output_stage.sv,$(RTL_FILES)) $(FOURSTATE_SELFTEST_DIR)/output_stage.sv \
	  sim/fakeregfile_64x64.v sim/fakeregfile_32x46.v sim/fakeregfile_128x64.v sim/icg_cell.v tb/calpe_fdc_tb.sv
	vvp -n $(FOURSTATE_SELFTEST_DIR)/sim +test=resets > $(FOURSTATE_SELFTEST_DIR)/resets.log || true
	! tail -n 1 $(FOURSTATE_SELFTEST_DIR)/resets.log | grep -qx 'BENCH PASS'
	@echo "fourstate: a send window without reset is caught"
