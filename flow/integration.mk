# Pin tables of both revisions for the integration notes

PIN_TABLES_SELFTEST_DIR := $(BUILD)/pin_tables_selftest

.PHONY: pin-tables pin-tables-selftest

# The tables are read from the signed-off databases as they stand, and nothing is rebuilt for them.
pin-tables:
	test -f $(FINAL).odb || { echo "no database $(FINAL).odb"; exit 1; }
	test -f $(REVB).odb || { echo "no database $(REVB).odb"; exit 1; }
	$(OPENROAD_PYTHON) scripts/pin_table.py $(FINAL).odb doc/pins_rev_a.rst "Pins of revision A"
	$(OPENROAD_PYTHON) scripts/pin_table.py $(REVB).odb doc/pins_rev_b.rst "Pins of revision B"

# The floorplan's first database has ports but no pin shapes, so the table must not be written
pin-tables-selftest:
	test -f $(BUILD)/floorplan/1_outline.odb || { echo "no database $(BUILD)/floorplan/1_outline.odb"; exit 1; }
	rm -rf $(PIN_TABLES_SELFTEST_DIR) && mkdir -p $(PIN_TABLES_SELFTEST_DIR)
	! $(OPENROAD_PYTHON) scripts/pin_table.py $(BUILD)/floorplan/1_outline.odb $(PIN_TABLES_SELFTEST_DIR)/pins.rst \
	  "Unplaced pins" > $(PIN_TABLES_SELFTEST_DIR)/pin_table.log 2>&1
	grep -q '^ERROR: br_a_i\[0\] has no placed shape$$' $(PIN_TABLES_SELFTEST_DIR)/pin_table.log
	grep -q '^ERROR: [0-9]* of [0-9]* ports cannot be tabled, ' $(PIN_TABLES_SELFTEST_DIR)/pin_table.log
	test ! -e $(PIN_TABLES_SELFTEST_DIR)/pins.rst
	@echo "pin_table.py rejects a database whose pins are not placed"

# Port slacks of each revision at its own budgets, for the integration notes
# eco/port_slack.tcl heads its report for the ECO's before and after runs, so the heading is
# rewritten to name the revision.
PORT_SLACKS_DIR := $(BUILD)/port_slacks

.PHONY: port-slacks

port-slacks:
	test -f $(FINAL).odb || { echo "no database $(FINAL).odb"; exit 1; }
	test -f $(REVB).odb || { echo "no database $(REVB).odb"; exit 1; }
	rm -rf $(PORT_SLACKS_DIR) && mkdir -p $(PORT_SLACKS_DIR)
	STAGE_IN=$(FINAL).odb FUNC_SDC=$(FUNC_SDC) LABEL=revision_a REPORT=$(PORT_SLACKS_DIR)/port_slacks.rpt \
	  $(OPENROAD) eco/port_slack.tcl > $(PORT_SLACKS_DIR)/revision_a.log 2>&1
	STAGE_IN=$(REVB).odb FUNC_SDC=$(REVB_FUNC_SDC) LABEL=revision_b REPORT=$(PORT_SLACKS_DIR)/port_slacks.rpt \
	  $(OPENROAD) eco/port_slack.tcl > $(PORT_SLACKS_DIR)/revision_b.log 2>&1
	sed -i 's/^Port slacks \(revision_[ab]\) the ECO, /Port slacks of \1 at its own budgets, /' $(PORT_SLACKS_DIR)/port_slacks.rpt
	test $$(grep -c '^Port slacks of revision_[ab] at its own budgets' $(PORT_SLACKS_DIR)/port_slacks.rpt) -eq 2
	cat $(PORT_SLACKS_DIR)/port_slacks.rpt

# Clearance of every layer's shapes to the notch edges, for the block that abuts them
EDGE_DIR := $(BUILD)/edge_clearance
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt

.PHONY: edge-clearance edge-clearance-selftest

edge-clearance:
	rm -rf $(EDGE_DIR) && mkdir -p $(EDGE_DIR)
	$(PYTHON_EXE) scripts/edge_clearance.py $(FINAL).gds $(LAYER_MAP) | tee $(EDGE_DIR)/revision_a.txt
	$(PYTHON_EXE) scripts/edge_clearance.py $(REVB).gds $(LAYER_MAP) | tee $(EDGE_DIR)/revision_b.txt

# A rectangular die has no notch, so the script must stop
edge-clearance-selftest:
	mkdir -p $(EDGE_DIR)
	$(PYTHON_EXE) -c 'import klayout.db as kdb; layout = kdb.Layout(); top = layout.create_cell("box"); \
	  top.shapes(layout.layer(235, 0)).insert(kdb.Box(0, 0, 10000, 10000)); \
	  top.shapes(layout.layer(20, 0)).insert(kdb.Box(100, 100, 200, 9900)); layout.write("$(EDGE_DIR)/box.gds")'
	! $(PYTHON_EXE) scripts/edge_clearance.py $(EDGE_DIR)/box.gds $(LAYER_MAP) > $(EDGE_DIR)/selftest.log 2>&1
	grep -q '^ERROR: the die area has 4 corners, expected the 6 of an L$$' $(EDGE_DIR)/selftest.log
	@echo "edge_clearance.py rejects a die without a notch"

# Final layout pictures of both revisions for the record, with each signal pin marked by group.
# They are drawn from the finished DEFs as they stand; nothing is rebuilt for them.
FINAL_IMAGES_DIR := $(BUILD)/final_images

.PHONY: final-images final-images-selftest

# Pictures of the released design, release 1.2
FINAL_IMAGE_A ?= runs/release_1_2_revA.png
FINAL_IMAGE_B ?= runs/release_1_2_revB.png

final-images:
	test -f $(FINAL).def || { echo "no DEF $(FINAL).def"; exit 1; }
	test -f $(REVB).def || { echo "no DEF $(REVB).def"; exit 1; }
	MACRO_LEFS="$(MACRO_LEFS) $(SLVT_LEF)" $(PYTHON_EXE) scripts/final_image.py $(FINAL).def $(FINAL_IMAGE_A)
	MACRO_LEFS="$(MACRO_LEFS) $(SLVT_LEF)" $(PYTHON_EXE) scripts/final_image.py $(REVB).def $(FINAL_IMAGE_B)

# Revision A's DEF with one more signal pin that has no placement must be refused, with no picture drawn
final-images-selftest:
	test -f $(FINAL).def || { echo "no DEF $(FINAL).def"; exit 1; }
	rm -rf $(FINAL_IMAGES_DIR) && mkdir -p $(FINAL_IMAGES_DIR)
	awk '/^PINS/{p = 1} p && /^ *- /{print "    - stray_pin + NET stray_pin + DIRECTION INPUT + USE SIGNAL ;"; p = 0} {print}' \
	  $(FINAL).def > $(FINAL_IMAGES_DIR)/unplaced.def
	! MACRO_LEFS="$(MACRO_LEFS) $(SLVT_LEF)" $(PYTHON_EXE) scripts/final_image.py $(FINAL_IMAGES_DIR)/unplaced.def \
	  $(FINAL_IMAGES_DIR)/unplaced.png > $(FINAL_IMAGES_DIR)/unplaced.log 2>&1
	grep -q '^ERROR: signal pin stray_pin is not placed in ' $(FINAL_IMAGES_DIR)/unplaced.log
	test ! -e $(FINAL_IMAGES_DIR)/unplaced.png
	@echo "final_image.py rejects a DEF with a signal pin that is not placed"

# Comparison of a rebuild of record with the build it repeats: make compare-builds REFERENCE=folder
COMPARE_SELFTEST_DIR := $(BUILD)/compare_builds_selftest

.PHONY: compare-builds compare-builds-selftest

compare-builds:
	test -n "$(REFERENCE)" || { echo "give REFERENCE=build folder to compare with"; exit 1; }
	$(PYTHON_EXE) scripts/compare_builds.py $(REFERENCE) $(BUILD)

# A changed netlist, a missing netlist, a changed sign-off figure and a changed sign-off item must each be named, and the
# same folders with the change undone must compare the same
compare-builds-selftest:
	test -f $(SIGNOFF_DIR)/calpe_fdc/report.json || { echo "no report $(SIGNOFF_DIR)/calpe_fdc/report.json"; exit 1; }
	test -f $(SIGNOFF_DIR)/calpe_fdc_revb/report.json || { echo "no report $(SIGNOFF_DIR)/calpe_fdc_revb/report.json"; exit 1; }
	rm -rf $(COMPARE_SELFTEST_DIR)
	for side in reference new; do for run in calpe_fdc calpe_fdc_revb; do \
	  mkdir -p $(COMPARE_SELFTEST_DIR)/$$side/signoff/$$run $(COMPARE_SELFTEST_DIR)/$$side/synth; \
	  cp $(SIGNOFF_DIR)/$$run/report.json $(COMPARE_SELFTEST_DIR)/$$side/signoff/$$run/; done; done
	echo 'module a; endmodule' > $(COMPARE_SELFTEST_DIR)/reference/synth/a.v
	echo 'module b; endmodule' > $(COMPARE_SELFTEST_DIR)/reference/synth/b.v
	echo 'module a; wire w; endmodule' > $(COMPARE_SELFTEST_DIR)/new/synth/a.v
	$(PYTHON_EXE) -c 'import json, sys; path = sys.argv[1]; report = json.load(open(path)); \
	  report["figures"]["die_area_um2"] += 1; report["checks"]["slack"]["items"][0]["status"] = "fail"; \
	  json.dump(report, open(path, "w"))' \
	  $(COMPARE_SELFTEST_DIR)/new/signoff/calpe_fdc/report.json
	! $(PYTHON_EXE) scripts/compare_builds.py $(COMPARE_SELFTEST_DIR)/reference $(COMPARE_SELFTEST_DIR)/new synth signoff \
	  > $(COMPARE_SELFTEST_DIR)/changed.log
	grep -q '^differs: synth/a.v: bytes differ' $(COMPARE_SELFTEST_DIR)/changed.log
	grep -q '^ERROR: missing or unreadable: synth/b.v$$' $(COMPARE_SELFTEST_DIR)/changed.log
	grep -q '^differs: signoff/calpe_fdc figure die_area_um2: ' $(COMPARE_SELFTEST_DIR)/changed.log
	grep -q '^differs: signoff/calpe_fdc item slack/.*: pass: .* and fail: ' $(COMPARE_SELFTEST_DIR)/changed.log
	grep -q '^compare-builds: INCOMPLETE$$' $(COMPARE_SELFTEST_DIR)/changed.log
	cp $(COMPARE_SELFTEST_DIR)/reference/synth/*.v $(COMPARE_SELFTEST_DIR)/new/synth/
	cp $(SIGNOFF_DIR)/calpe_fdc/report.json $(COMPARE_SELFTEST_DIR)/new/signoff/calpe_fdc/
	$(PYTHON_EXE) scripts/compare_builds.py $(COMPARE_SELFTEST_DIR)/reference $(COMPARE_SELFTEST_DIR)/new synth signoff \
	  > $(COMPARE_SELFTEST_DIR)/same.log
	grep -q '^compare-builds: SAME$$' $(COMPARE_SELFTEST_DIR)/same.log
	@echo "compare_builds.py names a changed file, a missing file, a changed sign-off figure and a changed item"
