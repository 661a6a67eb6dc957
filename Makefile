# Calpe-FDC implementation

include flow/settings.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD := build
DESIGN_JSON ?= design.json
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3
OPENROAD := openroad -no_init -exit -threads $(THREADS)
OPENROAD_PYTHON := openroad -python -exit -threads $(THREADS)

# Sources and views
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
LIB_DIR := $(BUILD)/lib
STD_GROUPS := AO INVBUF OA SIMPLE
STD_LIBS_SS := $(foreach group,$(STD_GROUPS),$(LIB_DIR)/$(group)_LVT_SS.lib) $(LIB_DIR)/SEQ_LVT_SS.lib
MACRO_NAMES := fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46
MACRO_LIBS := $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
MACRO_LEFS := $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)

export DESIGN FLOW_HOME PLATFORM_DIR THREADS
export STD_LIBS := $(STD_LIBS_SS)
export SEQ_LIB := $(LIB_DIR)/SEQ_LVT_SS.lib
export MACRO_LIBS MACRO_LEFS DONT_USE_CELLS ABC_DELAY_PS
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
export BOX_WIDTH_UM BOX_HEIGHT_UM CORE_MARGIN_UM TARGET_UTILISATION UTILISATION_TOLERANCE
export MACRO_HALO_UM PIN_STRIP_UM PIN_STRIP_DENSITY SOUTH_EAST_FREE_UM PLACE_DENSITY SCAN_CHAINS
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER SYNCHRONISERS GLOBAL_TIMING_DRIVEN
export HOLD_MARGIN_PS HOLD_SETUP_MARGIN_PS SI_HOLD_MARGIN_PS CLOSE_HOLD_TARGET_PS CLOSE_HOLD_SETUP_MARGIN_PS CLOSE_HOLD_SIBLING_PS CLOSE_HOLD_ROUNDS
export SCAN_RUN_GAP
export SPARE_PREFIX SPARE_PITCH_UM SPARE_REACH_UM ERR_CHANNEL_LENGTH_UM ERR_CHANNEL_DEPTH_UM SPARE_TIE_SINKS
export FUNC_SDC := constraints/func.sdc
export SCAN_SDC := constraints/scan_ports.sdc

# Wall time and peak memory of each tool run
timed = /usr/bin/time -f '$(1) %e s %M kB' -a -o $(@D)/runtimes.txt

# Content-hashed stamps
# A stage's stamp is named by the hash of its inputs' content and settings, so a stage reruns when
# either changes and never because of a file date.
digest = $(firstword $(shell { cat $(1) /dev/null; printf '%s' '$(2)'; } | sha256sum))

SYNTH_INPUTS := $(RTL_FILES) flow/synth.tcl scripts/cells_by_unit.py
SYNTH_KEY := $(call digest,$(SYNTH_INPUTS),$(RTL_FILES) $(DONT_USE_CELLS) $(ABC_DELAY_PS))
FLOOR_INPUTS := scripts/outline.py scripts/pin_plan.py scripts/pins.py scripts/macros.py flow/pdn.tcl scripts/scan_swap.py \
  flow/load.tcl flow/check_sdc.tcl $(FUNC_SDC) constraints/shift.sdc
FLOOR_KEY := $(call digest,$(FLOOR_INPUTS),$(SYNTH_KEY) $(BOX_WIDTH_UM) $(BOX_HEIGHT_UM) $(CORE_MARGIN_UM) \
  $(MACRO_HALO_UM) $(PIN_STRIP_UM) $(PIN_STRIP_DENSITY) $(SOUTH_EAST_FREE_UM) $(SYNCHRONISERS))
GLOBAL_INPUTS := flow/global_place.tcl scripts/scan_stitch.py $(SCAN_SDC)
GLOBAL_KEY := $(call digest,$(GLOBAL_INPUTS),$(FLOOR_KEY) $(DONT_USE_CELLS) $(PLACE_DENSITY) $(GLOBAL_TIMING_DRIVEN) $(SCAN_CHAINS) $(SPARE_PREFIX) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))
PLACE_INPUTS := flow/detail_place.tcl flow/timing_report.tcl scripts/layout_image.py
PLACE_KEY := $(call digest,$(PLACE_INPUTS),$(GLOBAL_KEY))

SYNTH_STAMP := $(BUILD)/synth/stamp-$(SYNTH_KEY)
FLOOR_STAMP := $(BUILD)/floorplan/stamp-$(FLOOR_KEY)
GLOBAL_STAMP := $(BUILD)/place/stamp-global-$(GLOBAL_KEY)
PLACE_STAMP := $(BUILD)/place/stamp-detail-$(PLACE_KEY)

.PHONY: synth floorplan place ci-flow check-floorplan check-floorplan-selftest cts groute route close close-markers clean

synth: $(SYNTH_STAMP)
floorplan: $(FLOOR_STAMP)
place: $(PLACE_STAMP)

# Liberty, unpacked once for yosys and ABC
$(LIB_DIR)/%_LVT_SS.lib:
	mkdir -p $(LIB_DIR)
	zcat -f $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$*_LVT_SS_nldm_*.lib*) > $@

# Synthesis
$(SYNTH_STAMP): $(STD_LIBS_SS)
	rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth
	SYNTH_DIR=$(BUILD)/synth RTL_FILES="$(RTL_FILES)" \
	  $(call timed,synth) yosys -c flow/synth.tcl -l $(BUILD)/synth/yosys.log > /dev/null
	$(PYTHON) scripts/cells_by_unit.py $(BUILD)/synth > $(BUILD)/synth/cells_by_unit.txt
	cat $(BUILD)/synth/cells_by_unit.txt
	touch $@

# Floorplan: outline, pins, macros, power grid, scan flops
$(FLOOR_STAMP): $(SYNTH_STAMP)
	rm -rf $(BUILD)/floorplan && mkdir -p $(BUILD)/floorplan
	$(call timed,outline) $(OPENROAD_PYTHON) scripts/outline.py $(BUILD)/synth/$(DESIGN).v $(BUILD)/floorplan/1_outline.odb \
	  2>&1 | tee $(BUILD)/floorplan/1_outline.log
	$(call timed,pins) $(OPENROAD_PYTHON) scripts/pins.py $(BUILD)/floorplan/1_outline.odb $(BUILD)/floorplan/2_pins.odb \
	  2>&1 | tee $(BUILD)/floorplan/2_pins.log
	$(call timed,macros) $(OPENROAD_PYTHON) scripts/macros.py $(BUILD)/floorplan/2_pins.odb $(BUILD)/floorplan/3_macros.odb \
	  2>&1 | tee $(BUILD)/floorplan/3_macros.log
	STAGE_IN=$(BUILD)/floorplan/3_macros.odb STAGE_OUT=$(BUILD)/floorplan/4_pdn.odb \
	  $(call timed,pdn) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/floorplan/4_pdn.log
	$(call timed,scan_swap) $(OPENROAD_PYTHON) scripts/scan_swap.py $(BUILD)/floorplan/4_pdn.odb $(BUILD)/floorplan/5_scan_swap.odb \
	  2>&1 | tee $(BUILD)/floorplan/5_scan_swap.log
	for mode in func shift; do \
	  SDC_FILES=constraints/$$mode.sdc STAGE_IN=$(BUILD)/floorplan/5_scan_swap.odb \
	    $(OPENROAD) flow/check_sdc.tcl > $(BUILD)/floorplan/sdc_$$mode.log 2>&1; \
	done
	touch $@

# Global placement and scan stitching
$(GLOBAL_STAMP): $(FLOOR_STAMP)
	rm -rf $(BUILD)/place && mkdir -p $(BUILD)/place
	STAGE_IN=$(BUILD)/floorplan/5_scan_swap.odb STAGE_OUT=$(BUILD)/place/1_global.odb \
	  $(call timed,global_place) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(BUILD)/place/1_global.log
	$(call timed,scan_stitch) $(OPENROAD_PYTHON) scripts/scan_stitch.py $(BUILD)/place/1_global.odb $(BUILD)/place/2_stitched.odb \
	  2>&1 | tee $(BUILD)/place/2_stitched.log
	touch $@

# Repair, detailed placement and reports
$(PLACE_STAMP): $(GLOBAL_STAMP)
	rm -f $(BUILD)/place/stamp-detail-*
	STAGE_IN=$(BUILD)/place/2_stitched.odb STAGE_OUT=$(BUILD)/place/3_detail.odb \
	  $(call timed,detail_place) $(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(BUILD)/place/3_detail.log
	STAGE_IN=$(BUILD)/place/3_detail.odb REPORT=$(BUILD)/place/timing.rpt \
	  $(call timed,timing_report) $(OPENROAD) flow/timing_report.tcl 2>&1 | tee $(BUILD)/place/timing.log
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/place/3_detail.def $(BUILD)/place/layout.png
	touch $@

# CI: synthesis to global placement, then the design checks
ci-flow: $(GLOBAL_STAMP)
	STAGE_IN=$(BUILD)/place/2_stitched.odb $(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(BUILD)/place/ci_checks.log
	! grep -E '^\[(WARNING|ERROR) STA-[0-9]+\].*(not found|matches nothing)' $(BUILD)/place/ci_checks.log

check-floorplan: $(GLOBAL_STAMP)
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD)/place/2_stitched.odb

# The check must reject a floorplan held to the wrong utilisation target
check-floorplan-selftest: $(GLOBAL_STAMP)
	TARGET_UTILISATION=70 $(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD)/place/2_stitched.odb \
	  > $(BUILD)/place/check_floorplan_selftest.log 2>&1 || true
	grep -q '^FAIL  utilisation' $(BUILD)/place/check_floorplan_selftest.log
	! grep -q '^0 failed' $(BUILD)/place/check_floorplan_selftest.log
	@echo "check_floorplan.py rejects a 70% utilisation target"

include model/model.mk
include tests/tests.mk
include tests/proofs/proofs.mk

# CI: the function checks beside the flow to global placement, then the early sign-off
.PHONY: ci ci-function ci-early
ci:
	$(MAKE) check-vectors
	$(MAKE) mutant-proofs mutant-proofs-selftest
	$(MAKE) -j 2 ci-function ci-layout
	$(MAKE) ci-early

ci-function:
	signoff run signoff/calpe_fdc.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff-function

.PHONY: ci-layout route-report-selftest
ci-layout:
	$(MAKE) ci-flow
	$(MAKE) check-floorplan check-floorplan-selftest
	$(MAKE) route-report-selftest

# The ECO routes stop on a router report with violations (scripts/route_report.py): trial E16's
# report with four must fail, a report cut short must fail, and an empty one must pass; the nets
# of the four markers are listed, and a cut report stops the listing
route-report-selftest:
	! python3 scripts/route_report.py tests/cases/route_report_e16.rpt > $(BUILD)/route_report_selftest.log 2>&1
	grep -q '^4 violations' $(BUILD)/route_report_selftest.log
	! python3 scripts/route_report.py tests/cases/route_report_cut.rpt >> $(BUILD)/route_report_selftest.log 2>&1
	grep -q '^ERROR: unparsed marker' $(BUILD)/route_report_selftest.log
	python3 scripts/route_report.py tests/cases/route_report_clean.rpt >> $(BUILD)/route_report_selftest.log 2>&1
	python3 scripts/route_report.py --nets tests/cases/route_report_e16.rpt $(BUILD)/route_report_nets.txt >> $(BUILD)/route_report_selftest.log 2>&1
	grep -q '^4 markers in .* name 5 nets, 0 markers name no net' $(BUILD)/route_report_selftest.log
	! python3 scripts/route_report.py --nets tests/cases/route_report_cut.rpt $(BUILD)/route_report_nets.txt >> $(BUILD)/route_report_selftest.log 2>&1
	@echo "route_report.py fails on violations and on a cut report, passes a clean one and lists marker nets"

ci-early:
	signoff run signoff/calpe_fdc.toml --early $(BUILD)/place/2_stitched.odb -j 4

# Clock tree and repair
CTS_INPUTS := flow/slvt_lef.tcl flow/load_corners.tcl flow/cts.tcl scripts/scan_restitch.py flow/cts_repair.tcl \
  flow/err_channel.tcl flow/stage_report.tcl scripts/spares.py
CTS_KEY := $(call digest,$(CTS_INPUTS),$(PLACE_KEY) $(SCAN_RUN_GAP) $(SPARE_PREFIX) $(SPARE_PITCH_UM) $(SPARE_REACH_UM) $(ERR_CHANNEL_LENGTH_UM) $(ERR_CHANNEL_DEPTH_UM))
CTS_STAMP := $(BUILD)/cts/stamp-$(CTS_KEY)

cts: $(CTS_STAMP)

$(CTS_STAMP): $(PLACE_STAMP)
	rm -rf $(BUILD)/cts && mkdir -p $(BUILD)/cts
	STAGE_IN=$(BUILD)/place/3_detail.odb STAGE_OUT=$(BUILD)/cts/1_slvt.odb $(OPENROAD) flow/slvt_lef.tcl > $(BUILD)/cts/1_slvt.log
	STAGE_IN=$(BUILD)/cts/1_slvt.odb STAGE_OUT=$(BUILD)/cts/2_tree.odb \
	  $(call timed,cts) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/cts/2_tree.log
	$(call timed,scan_restitch) $(OPENROAD_PYTHON) scripts/scan_restitch.py $(BUILD)/cts/2_tree.odb $(BUILD)/cts/3_restitch.odb \
	  2>&1 | tee $(BUILD)/cts/3_restitch.log
	STAGE_IN=$(BUILD)/cts/3_restitch.odb STAGE_OUT=$(BUILD)/cts/3_repaired.odb \
	  $(call timed,cts_repair) $(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(BUILD)/cts/3_repaired.log
	$(call timed,spares) $(OPENROAD_PYTHON) scripts/spares.py $(BUILD)/cts/3_repaired.odb $(BUILD)/cts/4_cts.odb \
	  2>&1 | tee $(BUILD)/cts/4_cts.log
	STAGE_IN=$(BUILD)/cts/4_cts.odb PARASITICS=placement REPORT=$(BUILD)/cts/timing.rpt \
	  $(call timed,cts_report) $(OPENROAD) flow/stage_report.tcl 2>&1 | tee $(BUILD)/cts/timing.log
	touch $@

# Global routing and repair
GROUTE_INPUTS := flow/route.tcl flow/scan_hold.tcl flow/err_channel.tcl
GROUTE_KEY := $(call digest,$(GROUTE_INPUTS),$(CTS_KEY) $(HOLD_MARGIN_PS) $(HOLD_SETUP_MARGIN_PS) $(SI_HOLD_MARGIN_PS))
GROUTE_STAMP := $(BUILD)/route/stamp-global-$(GROUTE_KEY)

groute: $(GROUTE_STAMP)

$(GROUTE_STAMP): $(CTS_STAMP)
	rm -rf $(BUILD)/route && mkdir -p $(BUILD)/route
	STAGE_IN=$(BUILD)/cts/4_cts.odb STAGE_OUT=$(BUILD)/route/5_global.odb \
	  $(call timed,global_route) $(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/route/5_global.log
	STAGE_IN=$(BUILD)/route/5_global.odb PARASITICS=global_routing REPORT=$(BUILD)/route/timing_global.rpt \
	  $(call timed,global_report) $(OPENROAD) flow/stage_report.tcl 2>&1 | tee $(BUILD)/route/timing_global.log
	touch $@

# Detailed routing
ROUTE_INPUTS := flow/detail_route.tcl
ROUTE_KEY := $(call digest,$(ROUTE_INPUTS),$(GROUTE_KEY) $(ROUTE_THREADS) $(ROUTE_END_ITER))
ROUTE_STAMP := $(BUILD)/route/stamp-detail-$(ROUTE_KEY)

route: $(ROUTE_STAMP)

$(ROUTE_STAMP): $(GROUTE_STAMP)
	$(PYTHON) scripts/route_memory.py $(ROUTE_MEMORY_GB) '$(ROUTE_SWAP_FILE)'
	rm -f $(BUILD)/route/stamp-detail-*
	STAGE_IN=$(BUILD)/route/5_global.odb STAGE_OUT=$(BUILD)/route/6_detail.odb THREADS=$(ROUTE_THREADS) ROUTE_END_ITER=$(ROUTE_END_ITER) \
	  $(call timed,detail_route) openroad -no_init -exit -threads $(ROUTE_THREADS) flow/detail_route.tcl 2>&1 | tee $(BUILD)/route/6_detail.log
	touch $@

# The memory check must stop a route that would run short when it may not add swap
.PHONY: route-memory-selftest
route-memory-selftest:
	! $(PYTHON) scripts/route_memory.py 10000 '' > $(BUILD)/route_memory_selftest.log 2>&1
	grep -q '^route-memory: FAIL need 10000 GB of memory and swap for the detailed route, .* no swap is added' \
	  $(BUILD)/route_memory_selftest.log
	@echo "route_memory.py stops a route that needs 10000 GB"

# Closing ECO on the routed database
# The edits, a route of the released nets in a scratch database that holds every other net as
# special wiring, with keepouts at earlier trials' markers, the routed wires copied back, then
# antennas, extracted timing and clock pin slew.
# Keepouts over held shapes within a reach of earlier trials' markers, widened by a margin
# (scripts/eco_scratch_route.py): 10 nm over the M2 and M3 spacing of 18 nm covers the corner
# spacing of 20 nm and the line-end keepout of 25 nm
CLOSE_KEEPOUT_MARGIN_NM := 10
CLOSE_KEEPOUT_REACH_NM := 10
CLOSE_INPUTS := flow/extract.tcl flow/close.tcl flow/close_hold.tcl flow/err_channel.tcl scripts/clock_wire_boxes.py flow/close_reroute.txt flow/close_keepouts.txt flow/eco_route.tcl scripts/eco_scratch_route.py scripts/route_report.py scripts/eco_splice_wires.py flow/close_report.tcl
CLOSE_KEY := $(call digest,$(CLOSE_INPUTS),$(ROUTE_KEY) $(CLOSE_KEEPOUT_MARGIN_NM) $(CLOSE_KEEPOUT_REACH_NM) $(MACRO_HALO_UM) $(PIN_STRIP_UM) $(SPARE_PREFIX) \
  $(CLOSE_HOLD_TARGET_PS) $(CLOSE_HOLD_SETUP_MARGIN_PS) $(CLOSE_HOLD_SIBLING_PS) $(CLOSE_HOLD_ROUNDS))
CLOSE_STAMP := $(BUILD)/close/stamp-$(CLOSE_KEY)
ECO_CELL_LEFS := $(SC_LEF) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(MACRO_LEFS)

close: $(CLOSE_STAMP)

$(CLOSE_STAMP): $(ROUTE_STAMP)
	rm -rf $(BUILD)/close && mkdir -p $(BUILD)/close
	STAGE_IN=$(BUILD)/route/6_detail.odb SPEF_OUT=$(BUILD)/close/routed.spef \
	  $(call timed,close_extract) $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/close/7_extract.log
	python3 scripts/route_report.py --nets $(BUILD)/route/route_drc.rpt $(BUILD)/close/router_nets.txt | tee $(BUILD)/close/7_router_nets.log
	STAGE_IN=$(BUILD)/route/6_detail.odb BOXES_OUT=$(BUILD)/close/clock_boxes.txt $(OPENROAD_PYTHON) scripts/clock_wire_boxes.py
	STAGE_IN=$(BUILD)/route/6_detail.odb SPEF=$(BUILD)/close/routed.spef STAGE_OUT=$(BUILD)/close/7_patched.odb \
	  ROUTE_NETS=$(BUILD)/close/route_nets.txt CLOSE_REROUTE=flow/close_reroute.txt TOUCHED_INSTS=$(BUILD)/close/touched.txt \
	  ROUTER_NETS=$(BUILD)/close/router_nets.txt CLOCK_BOXES=$(BUILD)/close/clock_boxes.txt \
	  $(call timed,close_edits) $(OPENROAD) flow/close.tcl 2>&1 | tee $(BUILD)/close/7_edits.log
	PATCHED_DEF=$(BUILD)/close/7_patched.def ROUTE_NETS=$(BUILD)/close/route_nets.txt SCRATCH_OUT=$(BUILD)/close/scratch.odb \
	  TOUCHED_INSTS=$(BUILD)/close/touched.txt RELEASED_OUT=$(BUILD)/close/released.txt \
	  KEEPOUTS=flow/close_keepouts.txt KEEPOUT_MARGIN_NM=$(CLOSE_KEEPOUT_MARGIN_NM) \
	  KEEPOUT_REACH_NM=$(CLOSE_KEEPOUT_REACH_NM) CELL_LEFS="$(ECO_CELL_LEFS)" $(call timed,close_route) $(OPENROAD_PYTHON) scripts/eco_scratch_route.py 2>&1 | tee $(BUILD)/close/7_route.log
	STAGE_IN=$(BUILD)/close/7_patched.odb SCRATCH_IN=$(BUILD)/close/scratch.odb ROUTE_NETS=$(BUILD)/close/route_nets.txt \
	  RELEASED=$(BUILD)/close/released.txt STAGE_OUT=$(BUILD)/close/7_close.odb $(call timed,close_splice) $(OPENROAD_PYTHON) scripts/eco_splice_wires.py 2>&1 | tee $(BUILD)/close/7_splice.log
	STAGE_IN=$(BUILD)/close/7_close.odb $(call timed,close_report) $(OPENROAD) flow/close_report.tcl 2>&1 | tee $(BUILD)/close/7_report.log
	touch $@

# The router's rule check around the closing ECO's wires, before and after it
# It steers the next trial: build/close/keepouts.txt is flow/close_keepouts.txt with the places that
# the closed database adds. It is no sign-off check, and the chain does not run it.
close-markers: $(CLOSE_STAMP)
	STAGE_IN=$(BUILD)/close/7_close.odb NET_FILES="$(BUILD)/close/route_nets.txt $(BUILD)/close/released.txt" \
	  BOX_OUT=$(BUILD)/close/marker_box.txt $(OPENROAD_PYTHON) scripts/close_marker_box.py
	STAGE_IN=$(BUILD)/route/6_detail.odb MARKER_BOX="$$(cat $(BUILD)/close/marker_box.txt)" MARKERS_OUT=$(BUILD)/close/markers_before.rpt \
	  $(OPENROAD) flow/close_markers.tcl > $(BUILD)/close/markers_before.log 2>&1
	STAGE_IN=$(BUILD)/close/7_close.odb MARKER_BOX="$$(cat $(BUILD)/close/marker_box.txt)" MARKERS_OUT=$(BUILD)/close/markers_after.rpt \
	  $(OPENROAD) flow/close_markers.tcl > $(BUILD)/close/markers_after.log 2>&1
	cp flow/close_keepouts.txt $(BUILD)/close/keepouts.txt
	python3 scripts/new_markers.py $(BUILD)/close/markers_before.rpt $(BUILD)/close/markers_after.rpt $(BUILD)/close/keepouts.txt \
	  "$$(git rev-parse --short HEAD)"

# The last routed database, which the finishing stage takes
# The closing ECO splits the two clock leaves whose far pins missed the slew limit (trial E18).
ROUTED_ODB := $(BUILD)/close/7_close.odb
ROUTED_KEY := $(CLOSE_KEY)
ROUTED_STAMP := $(CLOSE_STAMP)

-include flow/finish.mk
-include flow/checks.mk
-include eco/eco.mk
-include flow/integration.mk

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/route $(BUILD)/close $(LIB_DIR)

# Full build and sign-off, outside CI
# Every stage from a clean checkout to both revisions' GDS, then signoff on each revision and our
# own checks. Each step runs to its end so that one report shows every miss.
# The two sign-off runs and our checks only read the finished databases and views, so they run side
# by side, each sign-off run on 4 jobs.
.PHONY: signoff
SIGNOFF_DIR := $(BUILD)/signoff
# A recipe line that holds $(MAKE) runs even under make -n. Lines that start the sign-off runs or
# write check logs beside a sub-make call it as $(SUBMAKE), so that make -n only prints them.
SUBMAKE = $(MAKE)
signoff_timed = /usr/bin/time -f '$(1) %e s %M kB' -a -o $(SIGNOFF_DIR)/runtimes.txt
signoff:
	$(MAKE) views
	$(MAKE) eco
	$(MAKE) views-revb
	mkdir -p $(SIGNOFF_DIR)
	rm -f $(SIGNOFF_DIR)/runtimes.txt
	status=0; \
	$(call signoff_timed,signoff_calpe_fdc) signoff run signoff/calpe_fdc.toml -j 4 --out $(SIGNOFF_DIR)/calpe_fdc \
	  > $(SIGNOFF_DIR)/calpe_fdc.log 2>&1 & revision_a=$$!; \
	$(call signoff_timed,signoff_calpe_fdc_revb) signoff run signoff/calpe_fdc_revb.toml -j 4 --out $(SIGNOFF_DIR)/calpe_fdc_revb \
	  > $(SIGNOFF_DIR)/calpe_fdc_revb.log 2>&1 & revision_b=$$!; \
	$(call signoff_timed,checks) $(SUBMAKE) checks || status=1; \
	wait $$revision_a || status=1; \
	wait $$revision_b || status=1; \
	tail -n 1 $(SIGNOFF_DIR)/calpe_fdc.log; \
	tail -n 1 $(SIGNOFF_DIR)/calpe_fdc_revb.log; \
	grep -q '^SIGNOFF PASS' $(SIGNOFF_DIR)/calpe_fdc.log || status=1; \
	grep -q '^SIGNOFF PASS' $(SIGNOFF_DIR)/calpe_fdc_revb.log || status=1; \
	exit $$status
