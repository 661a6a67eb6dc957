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
