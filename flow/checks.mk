# Our own checks of a database: scan shift, Vt share, clock tree

# The final database is timed with the hand-off SPEF, and any other with estimates unless one is given.
CHECK_ODB ?= $(BUILD)/final/$(DESIGN).odb
CHECK_SPEF ?= $(if $(filter $(BUILD)/final/$(DESIGN).odb,$(CHECK_ODB)),$(BUILD)/views/$(DESIGN).spef)
CHECKS_DIR := $(BUILD)/checks
need_database = test -f $(CHECK_ODB) || { echo "no database $(CHECK_ODB)"; exit 1; }

.PHONY: checks checks-selftest scan-shift scan-shift-selftest vt-share vt-share-selftest clock-tree clock-tree-selftest

# Scan shift through every chain
SCAN_DIR := $(CHECKS_DIR)/scan_shift
SCAN_SELFTEST_DIR := $(CHECKS_DIR)/scan_shift_selftest
SCAN_MODELS := sim/icg_cell.v $(wildcard sim/fakeregfile_*.v)
SCAN_TIMEOUT_S := 1200
BROKEN_CHAIN := 5

scan-shift:
	$(need_database)
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	$(OPENROAD_PYTHON) scripts/scan_shift_sim.py $(CHECK_ODB) $(SCAN_DIR) > $(SCAN_DIR)/prepare.log 2>&1 \
	  || { tail -n 5 $(SCAN_DIR)/prepare.log; exit 1; }
	iverilog -g2012 -o $(SCAN_DIR)/sim -s scan_shift_sim_tb -I $(SCAN_DIR) \
	  scripts/scan_shift_sim.sv $(SCAN_DIR)/netlist.v $(SCAN_DIR)/cells.v $(SCAN_MODELS)
	timeout $(SCAN_TIMEOUT_S) vvp -n $(SCAN_DIR)/sim > $(SCAN_DIR)/sim.log 2>&1 || { tail -n 20 $(SCAN_DIR)/sim.log; exit 1; }
	grep -x 'scan-shift: .*, PASS' $(SCAN_DIR)/sim.log

# The chain with an open scan input must be the one that fails, and the run must fail.
scan-shift-selftest:
	$(need_database)
	rm -rf $(SCAN_SELFTEST_DIR) && mkdir -p $(SCAN_SELFTEST_DIR)
	$(OPENROAD_PYTHON) scripts/scan_shift_sim.py $(CHECK_ODB) $(SCAN_SELFTEST_DIR) $(BROKEN_CHAIN) \
	  > $(SCAN_SELFTEST_DIR)/prepare.log 2>&1 || { tail -n 5 $(SCAN_SELFTEST_DIR)/prepare.log; exit 1; }
	iverilog -g2012 -o $(SCAN_SELFTEST_DIR)/sim -s scan_shift_sim_tb -I $(SCAN_SELFTEST_DIR) \
	  scripts/scan_shift_sim.sv $(SCAN_SELFTEST_DIR)/netlist_broken.v $(SCAN_SELFTEST_DIR)/cells.v $(SCAN_MODELS)
	! timeout $(SCAN_TIMEOUT_S) vvp -n $(SCAN_SELFTEST_DIR)/sim > $(SCAN_SELFTEST_DIR)/sim.log 2>&1
	grep -E '^chain +$(BROKEN_CHAIN): .*, FAIL$$' $(SCAN_SELFTEST_DIR)/sim.log
	grep -x 'scan-shift: $(shell expr $(SCAN_CHAINS) - 1) of $(SCAN_CHAINS) chains passed, .*, FAIL' $(SCAN_SELFTEST_DIR)/sim.log
	@echo "scan-shift: chain $(BROKEN_CHAIN) with an open scan input is reported, and only that chain"

# Vt share
VT_SHARE_LIMIT := 32

vt-share:
	$(need_database)
	$(OPENROAD_PYTHON) scripts/vt_share.py $(CHECK_ODB) --limit=$(VT_SHARE_LIMIT)

# A limit one point under the measured share must fail.
vt-share-selftest:
	$(need_database)
	mkdir -p $(CHECKS_DIR)
	$(OPENROAD_PYTHON) scripts/vt_share.py $(CHECK_ODB) --limit=100 > $(CHECKS_DIR)/vt_share_selftest.log 2>&1
	share=$$(sed -n 's/^vt-share: SLVT \([0-9.]*\)% .*, PASS$$/\1/p' $(CHECKS_DIR)/vt_share_selftest.log); \
	test -n "$$share"; \
	limit=$$(awk "BEGIN { print $$share - 1 }"); \
	! $(OPENROAD_PYTHON) scripts/vt_share.py $(CHECK_ODB) --limit=$$limit >> $(CHECKS_DIR)/vt_share_selftest.log 2>&1; \
	grep "limit $$limit%, FAIL$$" $(CHECKS_DIR)/vt_share_selftest.log

# Clock insertion delay, skew and slew
# The specification sets no limit on insertion delay, so its figures are only printed unless
# CLOCK_INSERTION_LIMIT_PS is given.
CLOCK_SLEW_LIMIT_PS := 60
CLOCK_INSERTION_LIMIT_PS :=
clock_tree = CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$(CHECK_SPEF) CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) \
  CLOCK_INSERTION_LIMIT_PS=$(CLOCK_INSERTION_LIMIT_PS) $(OPENROAD) scripts/clock_tree.tcl

clock-tree:
	$(need_database)
	$(clock_tree)

# A slew limit of 1 ps must fail.
clock-tree-selftest:
	$(need_database)
	mkdir -p $(CHECKS_DIR)
	! CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$(CHECK_SPEF) CLOCK_SLEW_LIMIT_PS=1 CLOCK_INSERTION_LIMIT_PS= \
	  $(OPENROAD) scripts/clock_tree.tcl > $(CHECKS_DIR)/clock_tree_selftest.log 2>&1
	grep '^failed: clock slew at typical' $(CHECKS_DIR)/clock_tree_selftest.log
	grep -E '^clock-tree: .*\(limit 1\), FAIL$$' $(CHECKS_DIR)/clock_tree_selftest.log

# All checks, each run to its end, with one summary line per check
CHECK_TARGETS := scan-shift vt-share clock-tree fourstate check-floorplan

checks:
	mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/summary.txt
	for check in $(CHECK_TARGETS); do \
	  log=$(CHECKS_DIR)/$$check.log; \
	  if $(MAKE) --no-print-directory $$check > $$log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  case $$check in \
	    fourstate) \
	      passed=$$(grep -c '^fourstate: .* passed$$' $$log || true); \
	      figure="$$passed of $(words $(FOURSTATE_TESTS)) tests passed" ;; \
	    check-floorplan) \
	      items=$$(grep -c -E '^(pass|FAIL)  ' $$log || true); \
	      failed=$$(grep -c '^FAIL  ' $$log || true); \
	      figure=""; \
	      [ "$$items" -eq 0 ] || figure="$$failed of $$items items failed" ;; \
	    *) \
	      figure=$$(sed -n "s/^$$check: \(.*\), \(PASS\|FAIL\)$$/\1/p" $$log | tail -n 1) ;; \
	  esac; \
	  if [ -z "$$figure" ]; then figure="no figure in $$log"; verdict=FAIL; fi; \
	  printf '%-16s %-90s %s\n' $$check "$$figure" $$verdict >> $(CHECKS_DIR)/summary.txt; \
	done
	cat $(CHECKS_DIR)/summary.txt
	! grep -q ' FAIL$$' $(CHECKS_DIR)/summary.txt

checks-selftest: scan-shift-selftest vt-share-selftest clock-tree-selftest fourstate-selftest
