# Revision B, an ECO on the routed revision A database

REVB_DIR := $(BUILD)/revb
REVB := $(REVB_DIR)/$(DESIGN)
REVB_FUNC_SDC := constraints/revb/func.sdc
ECO_TOUCH_PCT := 3
# Keepouts over held shapes near B7's marker (scripts/eco_scratch_route.py). On M4 the line-end
# keepout reaches 48 nm ahead of a line end against a spacing of 24, and B7's held line end stood
# 23 nm from the marker's box, so reach and margin are wider than the closing ECO's.
REVB_KEEPOUT_MARGIN_NM := 25
REVB_KEEPOUT_REACH_NM := 50
REVB_HOLD_MARGIN_PS := $(CLOSE_HOLD_TARGET_PS)

.PHONY: eco eco-markers eco-macros-selftest

ECO_INPUTS := eco/revb.tcl eco/revb_keepouts.txt eco/revb_reroute.txt flow/eco_route.tcl scripts/eco_scratch_route.py scripts/route_report.py scripts/eco_splice_wires.py eco/port_slack.tcl eco/macros_fixed.py flow/load_corners.tcl flow/finish.tcl scripts/gds.py \
  $(REVB_FUNC_SDC) $(FUNC_SDC) $(SCAN_SDC)
ECO_KEY := $(call digest,$(ECO_INPUTS),$(FINISH_STAMP) $(ECO_TOUCH_PCT) $(DONT_USE_CELLS) $(MIN_ROUTING_LAYER) \
  $(MAX_ROUTING_LAYER) $(FILL_CELLS) $(GDS_BLACK_BOXES) $(REVB_KEEPOUT_MARGIN_NM) $(REVB_KEEPOUT_REACH_NM) $(REVB_HOLD_MARGIN_PS))
ECO_STAMP := $(REVB_DIR)/stamp-$(ECO_KEY)

eco: $(ECO_STAMP)

# Port slacks before, the ECO, fill and outputs as revision A writes them, then port slacks after
# The scratch route keeps out of the places where an earlier trial left a routing marker (eco/revb_keepouts.txt),
# and routes the held nets that such a marker named again (eco/revb_reroute.txt).
# Sign-off's frozen check compares no macro places, so macros_fixed.py holds the macros to revision A's.
$(ECO_STAMP): $(FINISH_STAMP)
	rm -rf $(REVB_DIR) && mkdir -p $(REVB_DIR)
	STAGE_IN=$(FINAL).odb FUNC_SDC=$(REVB_FUNC_SDC) LABEL=before REPORT=$(REVB_DIR)/eco.rpt \
	  $(call timed,slack_before) $(OPENROAD) eco/port_slack.tcl 2>&1 | tee $(REVB_DIR)/slack_before.log
	STAGE_IN=$(FINAL).odb STAGE_OUT=$(REVB_DIR)/1_patched.odb FUNC_SDC=$(REVB_FUNC_SDC) SPEF=$(REVB_DIR)/before.spef \
	  ROUTE_NETS=$(REVB_DIR)/route_nets.txt REPORT=$(REVB_DIR)/eco.rpt ECO_TOUCH_PCT=$(ECO_TOUCH_PCT) \
	  REVB_REROUTE=eco/revb_reroute.txt REVB_HOLD_MARGIN_PS=$(REVB_HOLD_MARGIN_PS) \
	  $(call timed,eco) $(OPENROAD) eco/revb.tcl 2>&1 | tee $(REVB_DIR)/1_eco.log
	PATCHED_DEF=$(REVB_DIR)/1_patched.def ROUTE_NETS=$(REVB_DIR)/route_nets.txt SCRATCH_OUT=$(REVB_DIR)/scratch.odb \
	  KEEPOUTS=eco/revb_keepouts.txt KEEPOUT_MARGIN_NM=$(REVB_KEEPOUT_MARGIN_NM) KEEPOUT_REACH_NM=$(REVB_KEEPOUT_REACH_NM) \
	  CELL_LEFS="$(ECO_CELL_LEFS)" $(call timed,eco_route) $(OPENROAD_PYTHON) scripts/eco_scratch_route.py 2>&1 | tee $(REVB_DIR)/1_route.log
	STAGE_IN=$(REVB_DIR)/1_patched.odb SCRATCH_IN=$(REVB_DIR)/scratch.odb ROUTE_NETS=$(REVB_DIR)/route_nets.txt \
	  STAGE_OUT=$(REVB_DIR)/1_eco.odb $(call timed,eco_splice) $(OPENROAD_PYTHON) scripts/eco_splice_wires.py 2>&1 | tee $(REVB_DIR)/1_splice.log
	STAGE_IN=$(REVB_DIR)/1_eco.odb STAGE_OUT=$(REVB).odb FILL_CELLS="$(FILL_CELLS)" \
	  $(call timed,finish) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(REVB_DIR)/finish.log
	$(call timed,gds) klayout -zz -r scripts/gds.py -rd platform=$(PLATFORM_DIR) -rd def_file=$(REVB).def \
	  -rd technology_lef=$(TECH_LEF) -rd macro_lefs="$(MACRO_LEFS)" -rd top=$(DESIGN) -rd black_boxes='$(GDS_BLACK_BOXES)' \
	  -rd out=$(REVB).gds 2>&1 | tee $(REVB_DIR)/gds.log
	STAGE_IN=$(REVB).odb FUNC_SDC=$(REVB_FUNC_SDC) LABEL=after REPORT=$(REVB_DIR)/eco.rpt \
	  $(call timed,slack_after) $(OPENROAD) eco/port_slack.tcl 2>&1 | tee $(REVB_DIR)/slack_after.log
	cat $(REVB_DIR)/eco.rpt
	touch $@

# The router's rule check around revision B's wires, on revision A's finished database and on revision B's
# Like close-markers, it steers the next trial: build/revb/keepouts.txt is eco/revb_keepouts.txt with
# the places that revision B adds. It is no sign-off check, and the chain does not run it.
eco-markers: $(ECO_STAMP)
	STAGE_IN=$(REVB).odb NET_FILES=$(REVB_DIR)/route_nets.txt BOX_OUT=$(REVB_DIR)/marker_box.txt \
	  $(OPENROAD_PYTHON) scripts/close_marker_box.py
	STAGE_IN=$(FINAL).odb MARKER_BOX="$$(cat $(REVB_DIR)/marker_box.txt)" MARKERS_OUT=$(REVB_DIR)/markers_before.rpt \
	  $(OPENROAD) flow/close_markers.tcl > $(REVB_DIR)/markers_before.log 2>&1
	STAGE_IN=$(REVB).odb MARKER_BOX="$$(cat $(REVB_DIR)/marker_box.txt)" MARKERS_OUT=$(REVB_DIR)/markers_after.rpt \
	  $(OPENROAD) flow/close_markers.tcl > $(REVB_DIR)/markers_after.log 2>&1
	cp eco/revb_keepouts.txt $(REVB_DIR)/keepouts.txt
	python3 scripts/new_markers.py $(REVB_DIR)/markers_before.rpt $(REVB_DIR)/markers_after.rpt $(REVB_DIR)/keepouts.txt \
	  "$$(git rev-parse --short HEAD)"

# The macro check must reject a database whose macros are not placed yet
eco-macros-selftest: $(FINISH_STAMP) $(FLOOR_STAMP)
	mkdir -p $(REVB_DIR)
	! $(OPENROAD_PYTHON) eco/macros_fixed.py $(FINAL).odb $(BUILD)/floorplan/2_pins.odb > $(REVB_DIR)/macros_selftest.log 2>&1
	grep -q '^FAIL  u_weights.u_ram.u_macro was ' $(REVB_DIR)/macros_selftest.log
	@echo "macros_fixed.py rejects unplaced macros"

# Hand-off views of revision B at its own budgets
VIEWS_REVB_DIR := $(BUILD)/views_revb
VIEWS_REVB_KEY := $(call digest,$(VIEWS_INPUTS),$(ECO_KEY))
VIEWS_REVB_STAMP := $(VIEWS_REVB_DIR)/stamp-$(VIEWS_REVB_KEY)
REVB_FUNC_SDC_FILES := $(REVB_FUNC_SDC) $(SCAN_SDC)

.PHONY: views-revb

views-revb: $(VIEWS_REVB_STAMP)

$(VIEWS_REVB_STAMP): $(ECO_STAMP)
	rm -rf $(VIEWS_REVB_DIR) && mkdir -p $(VIEWS_REVB_DIR)
	cp $(REVB).gds $(REVB).v $(VIEWS_REVB_DIR)/
	STAGE_IN=$(REVB).odb VIEWS_DIR=$(VIEWS_REVB_DIR) \
	  $(call timed,lef_spef) $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_REVB_DIR)/lef_spef.log
	STAGE_IN=$(REVB).odb SPEF=$(VIEWS_REVB_DIR)/$(DESIGN).spef SDC_FILES="$(REVB_FUNC_SDC_FILES)" SDC_OUT=$(VIEWS_REVB_DIR)/$(DESIGN)_func.sdc \
	  $(call timed,sdc_func) $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(VIEWS_REVB_DIR)/sdc_func.log
	STAGE_IN=$(REVB).odb SPEF=$(VIEWS_REVB_DIR)/$(DESIGN).spef SDC_FILES="constraints/shift.sdc $(SCAN_SDC)" SDC_OUT=$(VIEWS_REVB_DIR)/$(DESIGN)_shift.sdc \
	  $(call timed,sdc_shift) $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(VIEWS_REVB_DIR)/sdc_shift.log
	CORNER=slow STAGE_IN=$(REVB).odb SPEF=$(VIEWS_REVB_DIR)/$(DESIGN).spef SDC_FILES="$(REVB_FUNC_SDC_FILES)" MODEL_OUT=$(VIEWS_REVB_DIR)/$(DESIGN)_slow.lib \
	  $(call timed,model_slow) $(OPENROAD) flow/views_model.tcl 2>&1 | tee $(VIEWS_REVB_DIR)/model_slow.log
	CORNER=fast STAGE_IN=$(REVB).odb SPEF=$(VIEWS_REVB_DIR)/$(DESIGN).spef SDC_FILES="$(REVB_FUNC_SDC_FILES)" MODEL_OUT=$(VIEWS_REVB_DIR)/$(DESIGN)_fast.lib \
	  $(call timed,model_fast) $(OPENROAD) flow/views_model.tcl 2>&1 | tee $(VIEWS_REVB_DIR)/model_fast.log
	touch $@
