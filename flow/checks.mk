# Our own checks of a database and of the hand-off views: scan shift, Vt share, clock tree, spare cells, view load, clamp lanes

# The final database is timed with the hand-off SPEF, and any other with estimates unless one is given.
CHECK_ODB ?= $(BUILD)/final/$(DESIGN).odb
CHECK_SPEF ?= $(if $(filter $(BUILD)/final/$(DESIGN).odb,$(CHECK_ODB)),$(BUILD)/views/$(DESIGN).spef)
CHECKS_DIR := $(BUILD)/checks
need_database = test -f $(CHECK_ODB) || { echo "no database $(CHECK_ODB)"; exit 1; }

.PHONY: checks checks-selftest scan-shift scan-shift-selftest vt-share vt-share-selftest clock-tree clock-tree-selftest \
  check-spares check-spares-selftest spare-table check-views check-views-selftest lane-proof lane-proof-selftest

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

# Spare cells
check-spares:
	$(need_database)
	$(OPENROAD_PYTHON) scripts/check_spares.py $(CHECK_ODB)

# The database as it is must pass. Each case, broken once in memory, must fail and be the only case
# named, except that a spare output joined to a scan input is also a loaded output.
SPARES_SELFTEST_DIR := $(CHECKS_DIR)/spares_selftest
SPARE_BREAKS := untied loaded scan:loaded,scan tie-sinks dont-touch keepout channel reach roles

check-spares-selftest:
	$(need_database)
	rm -rf $(SPARES_SELFTEST_DIR) && mkdir -p $(SPARES_SELFTEST_DIR)
	$(OPENROAD_PYTHON) scripts/check_spares.py $(CHECK_ODB) > $(SPARES_SELFTEST_DIR)/intact.log 2>&1 \
	  || { tail -n 25 $(SPARES_SELFTEST_DIR)/intact.log; exit 1; }
	grep -E '^check-spares: .*, 0 failed, PASS$$' $(SPARES_SELFTEST_DIR)/intact.log
	for item in $(SPARE_BREAKS); do \
	  case=$${item%%:*}; \
	  named=$${item#*:}; \
	  log=$(SPARES_SELFTEST_DIR)/$$case.log; \
	  if $(OPENROAD_PYTHON) scripts/check_spares.py $(CHECK_ODB) --break $$case > $$log 2>&1; then \
	    echo "check-spares passed with $$case broken"; exit 1; \
	  fi; \
	  grep '^selftest: ' $$log; \
	  grep -m 1 "^FAIL $$case: " $$log; \
	  grep -x "failed cases: $${named//,/ }" $$log; \
	  grep -E '^check-spares: .*, FAIL$$' $$log; \
	done
	@echo "check-spares: every broken case fails and is named alone"

# Table of the spare groups with their nearest clock leaf, written into the documents
SPARE_TABLE ?= doc/spares.rst

spare-table:
	$(need_database)
	CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$(CHECK_SPEF) CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) SPARE_TABLE=$(SPARE_TABLE) \
	  $(OPENROAD) scripts/spare_table.tcl

# Hand-off views of both revisions, loaded in OpenROAD
# Each revision is REVISION:VIEWS_DIR:DEF, the DEF giving the die outline that the abstract must match.
# Each Liberty model and each mode's SDC is read in its own session. OpenROAD reads no GDS, so KLayout
# reads it and holds its top cell, extent, black boxes and pin labels to the abstract. The signal pins of
# the abstract, both models and the netlist must be the same.
VIEW_SETS := A:$(BUILD)/views:$(BUILD)/final/$(DESIGN).def B:$(BUILD)/views_revb:$(BUILD)/revb/$(DESIGN).def
VIEW_FILES := $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN).v $(DESIGN).spef $(DESIGN)_func.sdc $(DESIGN)_shift.sdc \
  $(DESIGN).gds
VIEWS_LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
VIEWS_CHECK_DIR := $(CHECKS_DIR)/views
VIEWS_SELFTEST_DIR := $(BUILD)/check_views_selftest

check-views:
	rm -rf $(VIEWS_CHECK_DIR) && mkdir -p $(VIEWS_CHECK_DIR)
	sessions_failed=0; \
	for set in $(VIEW_SETS); do \
	  IFS=: read -r revision directory def <<< "$$set"; \
	  for session in lef slow fast netlist func shift; do \
	    log=$(VIEWS_CHECK_DIR)/$${revision}_$$session.log; \
	    REVISION=$$revision VIEWS_DIR=$$directory DIE_DEF=$$def SESSION=$$session PINS_DIR=$(VIEWS_CHECK_DIR) \
	      openroad -no_init -exit -threads 2 flow/check_views.tcl > $$log 2>&1 \
	      || { echo "$$revision $$session session: exit status $$?, see $$log"; sessions_failed=1; }; \
	  done; \
	  $(PYTHON_EXE) scripts/check_gds_view.py $$revision $$directory/$(DESIGN).gds $$directory/$(DESIGN).lef \
	    $(VIEWS_LAYER_MAP) '$(GDS_BLACK_BOXES)' > $(VIEWS_CHECK_DIR)/$${revision}_gds.log 2>&1 || true; \
	  lists=$(VIEWS_CHECK_DIR)/$$revision; \
	  if [ -s $${lists}_netlist.pins ] && cmp -s $${lists}_netlist.pins $${lists}_lef.pins \
	    && cmp -s $${lists}_netlist.pins $${lists}_slow.pins && cmp -s $${lists}_netlist.pins $${lists}_fast.pins; then \
	    echo "$$revision pins: $$(wc -l < $${lists}_netlist.pins) signal pins, the same in LEF, both models and netlist, PASS"; \
	  else \
	    echo "$$revision pins: the LEF, models and netlist do not list the same signal pins, FAIL"; \
	  fi > $(VIEWS_CHECK_DIR)/$${revision}_pins.log 2>&1; \
	done; \
	loaded=0; total=0; \
	for set in $(VIEW_SETS); do \
	  revision=$${set%%:*}; \
	  for view in $(VIEW_FILES) pins; do \
	    line=$$(cat $(VIEWS_CHECK_DIR)/$${revision}_*.log | grep -E "^$$revision $$view: .*, (PASS|FAIL)$$" | tail -n 1 || true); \
	    [ -n "$$line" ] || line="$$revision $$view: no result, FAIL"; \
	    echo "$$line"; \
	    total=$$((total + 1)); \
	    [[ "$$line" != *", PASS" ]] || loaded=$$((loaded + 1)); \
	  done; \
	done; \
	verdict=PASS; \
	[ $$loaded -eq $$total ] && [ $$sessions_failed -eq 0 ] || verdict=FAIL; \
	echo "check-views: $$loaded of $$total views and pin lists passed, $$verdict"; \
	[ $$verdict = PASS ]

# Revision A's views with six of them broken, its GDS being revision B's, and revision B's with the
# abstract's blockages left over the whole bounding box, a SPEF that ends after 100 nets and a fast model
# whose err_valid pin is renamed.
# Every broken view and both pin lists must fail and be named, and every intact view must pass.
check-views-selftest:
	rm -rf $(VIEWS_SELFTEST_DIR) && mkdir -p $(VIEWS_SELFTEST_DIR)/A $(VIEWS_SELFTEST_DIR)/B
	for view in $(VIEW_FILES); do \
	  ln -s $(abspath $(BUILD)/views/$$view) $(VIEWS_SELFTEST_DIR)/A/$$view; \
	  ln -s $(abspath $(BUILD)/views_revb/$$view) $(VIEWS_SELFTEST_DIR)/B/$$view; \
	done
	cd $(VIEWS_SELFTEST_DIR)/A && rm $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN).spef $(DESIGN)_func.sdc $(DESIGN)_shift.sdc $(DESIGN).gds
	ln -s $(abspath $(BUILD)/views_revb/$(DESIGN).gds) $(VIEWS_SELFTEST_DIR)/A/$(DESIGN).gds
	head -n 1000 $(BUILD)/views/$(DESIGN).lef > $(VIEWS_SELFTEST_DIR)/A/$(DESIGN).lef
	sed '/^  cell (/,$$d' $(BUILD)/views/$(DESIGN)_slow.lib > $(VIEWS_SELFTEST_DIR)/A/$(DESIGN)_slow.lib
	echo '}' >> $(VIEWS_SELFTEST_DIR)/A/$(DESIGN)_slow.lib
	touch $(VIEWS_SELFTEST_DIR)/A/$(DESIGN).spef
	{ cat $(BUILD)/views/$(DESIGN)_func.sdc; echo 'set_load 5 [get_ports no_such_port]'; } > $(VIEWS_SELFTEST_DIR)/A/$(DESIGN)_func.sdc
	grep -v '^create_clock' $(BUILD)/views/$(DESIGN)_shift.sdc > $(VIEWS_SELFTEST_DIR)/A/$(DESIGN)_shift.sdc
	rm $(VIEWS_SELFTEST_DIR)/B/$(DESIGN).lef $(VIEWS_SELFTEST_DIR)/B/$(DESIGN).spef $(VIEWS_SELFTEST_DIR)/B/$(DESIGN)_fast.lib
	sed 's/pin("err_valid")/pin("err_ready")/' $(BUILD)/views_revb/$(DESIGN)_fast.lib > $(VIEWS_SELFTEST_DIR)/B/$(DESIGN)_fast.lib
	awk '$$1 == "SIZE" { box = "0 0 " $$2 " " $$4 } $$1 == "OBS" { obs = 1 } obs && $$1 == "RECT" { $$0 = "    RECT " box " ;" } 1' \
	  $(BUILD)/views_revb/$(DESIGN).lef > $(VIEWS_SELFTEST_DIR)/B/$(DESIGN).lef
	awk '/^\*D_NET/ { nets++ } nets <= 100' $(BUILD)/views_revb/$(DESIGN).spef > $(VIEWS_SELFTEST_DIR)/B/$(DESIGN).spef
	! $(SUBMAKE) --no-print-directory check-views CHECKS_DIR=$(VIEWS_SELFTEST_DIR) \
	  VIEW_SETS="A:$(VIEWS_SELFTEST_DIR)/A:$(BUILD)/final/$(DESIGN).def B:$(VIEWS_SELFTEST_DIR)/B:$(BUILD)/revb/$(DESIGN).def" \
	  > $(VIEWS_SELFTEST_DIR)/check_views.log 2>&1
	for view in $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN).spef $(DESIGN)_func.sdc $(DESIGN)_shift.sdc $(DESIGN).gds pins; do \
	  grep -E "^A $$view: .*, FAIL$$" $(VIEWS_SELFTEST_DIR)/check_views.log; \
	done
	grep -E '^B $(DESIGN).lef: .* 20 not the 6-corner outline, FAIL$$' $(VIEWS_SELFTEST_DIR)/check_views.log
	grep -E '^B $(DESIGN).spef: .*, FAIL$$' $(VIEWS_SELFTEST_DIR)/check_views.log
	grep -E '^B $(DESIGN)_fast.lib: .*, PASS$$' $(VIEWS_SELFTEST_DIR)/check_views.log
	grep -E '^B $(DESIGN).gds: .*, PASS$$' $(VIEWS_SELFTEST_DIR)/check_views.log
	grep -E '^B pins: .*, FAIL$$' $(VIEWS_SELFTEST_DIR)/check_views.log
	test $$(grep -c -E '^[AB] .*, PASS$$' $(VIEWS_SELFTEST_DIR)/check_views.log) -eq 8
	grep -x 'check-views: 8 of 18 views and pin lists passed, FAIL' $(VIEWS_SELFTEST_DIR)/check_views.log
	grep -q '^problem: pin err_i\[0\] labelled on M5 at 255.900 0.042, outside its abstract shape$$' $(VIEWS_SELFTEST_DIR)/views/A_gds.log
	@echo "check-views names each broken view and fails"

# Lanes of the bin-statistics clamp registers
# Synthesis shares clamp_low_3 and clamp_high_3 between the lanes of each group, so low_4 and high_4 of
# lanes 1 to 3 and 5 to 7 are proved equal to lanes 0 and 4 with only old_3 renamed. The sign-off rtl check
# covers lanes 0 and 4.
LANE_PROOF_DIR := $(CHECKS_DIR)/lane_proof
LANE_PROOF_SELFTEST_DIR := $(CHECKS_DIR)/lane_proof_selftest
# Only the combinational groups are read, because read_liberty stops at the clock gates of the SEQ group,
# which have no output function.
LANE_PROOF_LIBS := $(foreach group,$(STD_GROUPS),$(LIB_DIR)/$(group)_LVT_SS.lib \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_SLVT_SS_nldm_*.lib*))
LANE_PROOF_BREAKS := rewire:2 extra-leaf:1 swap:7

lane-proof: $(LANE_PROOF_LIBS)
	$(need_database)
	rm -rf $(LANE_PROOF_DIR) && mkdir -p $(LANE_PROOF_DIR)
	$(OPENROAD_PYTHON) scripts/lane_proof.py $(CHECK_ODB) $(LANE_PROOF_DIR) --liberty $(LANE_PROOF_LIBS)

# The intact database must pass. Each broken copy must fail in its own lane alone.
lane-proof-selftest: $(LANE_PROOF_LIBS)
	$(need_database)
	rm -rf $(LANE_PROOF_SELFTEST_DIR) && mkdir -p $(LANE_PROOF_SELFTEST_DIR)
	$(OPENROAD_PYTHON) scripts/lane_proof.py $(CHECK_ODB) $(LANE_PROOF_SELFTEST_DIR)/intact --liberty $(LANE_PROOF_LIBS) \
	  > $(LANE_PROOF_SELFTEST_DIR)/intact.log 2>&1 || { tail -n 10 $(LANE_PROOF_SELFTEST_DIR)/intact.log; exit 1; }
	grep -x 'lane-proof: 6 of 6 lanes .*, PASS' $(LANE_PROOF_SELFTEST_DIR)/intact.log
	for item in $(LANE_PROOF_BREAKS); do \
	  case=$${item%%:*}; \
	  lane=$${item#*:}; \
	  log=$(LANE_PROOF_SELFTEST_DIR)/$$case.log; \
	  if $(OPENROAD_PYTHON) scripts/lane_proof.py $(CHECK_ODB) $(LANE_PROOF_SELFTEST_DIR)/$$case --break $$case \
	    --liberty $(LANE_PROOF_LIBS) > $$log 2>&1; then \
	    echo "lane-proof passed with $$case broken"; exit 1; \
	  fi; \
	  grep '^selftest: ' $$log; \
	  grep -E "^lane $$lane against lane [04]: .*, FAIL$$" $$log; \
	  test $$(grep -c -E '^lane [0-9] against lane [04]: .*, PASS$$' $$log) -eq 5; \
	  grep -x 'lane-proof: 5 of 6 lanes .*, FAIL' $$log; \
	done
	grep -x 'lane 1: leaves not in lane 0: u_stats.old_3\[2\]\[0\]$$_DFF_P_/QN' $(LANE_PROOF_SELFTEST_DIR)/extra-leaf.log
	grep -E '^lane 2: counterexample in .* differs at ' $(LANE_PROOF_SELFTEST_DIR)/rewire.log
	grep -E '^lane 7: counterexample in .* differs at ' $(LANE_PROOF_SELFTEST_DIR)/swap.log
	@echo "lane-proof: every broken lane fails and is named alone"

# All checks, each run to its end, with one summary line per check
CHECK_TARGETS := scan-shift vt-share clock-tree check-spares fourstate check-floorplan check-views lane-proof

checks:
	mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/summary.txt
	for check in $(CHECK_TARGETS); do \
	  log=$(CHECKS_DIR)/$$check.log; \
	  if $(SUBMAKE) --no-print-directory $$check > $$log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  case $$check in \
	    fourstate) \
	      passed=$$(grep -c '^fourstate: .* passed$$' $$log || true); \
	      figure="$$passed of $(words $(FOURSTATE_TESTS)) tests passed"; \
	      [ "$$passed" -eq $(words $(FOURSTATE_TESTS)) ] || verdict=FAIL ;; \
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

checks-selftest: scan-shift-selftest vt-share-selftest clock-tree-selftest check-spares-selftest fourstate-selftest \
  check-views-selftest lane-proof-selftest
