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
