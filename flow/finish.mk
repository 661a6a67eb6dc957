# Fill, GDS and hand-off views

FINAL_DIR := $(BUILD)/final
VIEWS_DIR := $(BUILD)/views
FINAL := $(FINAL_DIR)/$(DESIGN)
SELFTEST_DIR := $(FINAL_DIR)/selftest
SLVT_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MODE_SDC_FILES := $(FUNC_SDC) $(SCAN_SDC) constraints/shift.sdc

# The platform's fill and decap cells in both Vt, since the filler keeps each row segment to its neighbours' implant
FILL_CELLS := $(foreach vt,L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

# The fakeregfile macros have no layout and stay black boxes in the GDS
GDS_BLACK_BOXES := fake.*

.PHONY: finish views finish-selftest gds-selftest views-selftest

# Fill, final database, DEF, netlist, GDS and picture
FINISH_INPUTS := flow/finish.tcl scripts/gds.py scripts/layout_image.py $(MODE_SDC_FILES)
FINISH_KEY := $(call digest,$(FINISH_INPUTS),$(ROUTED_KEY) $(FILL_CELLS) $(GDS_BLACK_BOXES))
FINISH_STAMP := $(FINAL_DIR)/stamp-$(FINISH_KEY)

finish: $(FINISH_STAMP)

$(FINISH_STAMP): $(ROUTED_STAMP)
	rm -rf $(FINAL_DIR) && mkdir -p $(FINAL_DIR)
	STAGE_IN=$(ROUTED_ODB) STAGE_OUT=$(FINAL).odb FILL_CELLS="$(FILL_CELLS)" \
	  $(call timed,finish) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(FINAL_DIR)/finish.log
	cp $(MODE_SDC_FILES) $(FINAL_DIR)/
	$(call timed,gds) klayout -zz -r scripts/gds.py -rd platform=$(PLATFORM_DIR) -rd def_file=$(FINAL).def \
	  -rd technology_lef=$(TECH_LEF) -rd macro_lefs="$(MACRO_LEFS)" -rd top=$(DESIGN) -rd black_boxes='$(GDS_BLACK_BOXES)' -rd out=$(FINAL).gds \
	  2>&1 | tee $(FINAL_DIR)/gds.log
	MACRO_LEFS="$(MACRO_LEFS) $(SLVT_LEF)" $(PYTHON_EXE) scripts/layout_image.py $(FINAL).def $(FINAL_DIR)/layout.png
	touch $@

# gds.py must reject a stream that lost the technology LEF's vias, and a macro without layout that is not listed
gds-selftest: $(FINISH_STAMP)
	rm -rf $(SELFTEST_DIR)/gds && mkdir -p $(SELFTEST_DIR)/gds
	awk '/^VIA /{skip = 1} !skip; /^END /{skip = 0}' $(TECH_LEF) > $(SELFTEST_DIR)/gds/no_vias.lef
	! klayout -zz -r scripts/gds.py -rd platform=$(PLATFORM_DIR) -rd def_file=$(FINAL).def \
	  -rd technology_lef=$(SELFTEST_DIR)/gds/no_vias.lef -rd macro_lefs="$(MACRO_LEFS)" -rd top=$(DESIGN) \
	  -rd black_boxes='none' -rd out=$(SELFTEST_DIR)/gds/bad.gds > $(SELFTEST_DIR)/gds/bad.log 2>&1
	grep -q '^ERROR: via ' $(SELFTEST_DIR)/gds/bad.log
	grep -q '^ERROR: fakeregfile_.* has no layout' $(SELFTEST_DIR)/gds/bad.log
	@echo "gds.py rejects a GDS without the technology LEF's vias and with unlisted black boxes"

# Hand-off views: GDS, LEF, Liberty at each corner, netlist, SPEF and the post-tree SDC of each mode
VIEWS_INPUTS := flow/views.tcl flow/views_sdc.tcl flow/views_model.tcl flow/load_corners.tcl
VIEWS_KEY := $(call digest,$(VIEWS_INPUTS),$(FINISH_KEY))
VIEWS_STAMP := $(VIEWS_DIR)/stamp-$(VIEWS_KEY)

views: $(VIEWS_STAMP)

$(VIEWS_STAMP): $(FINISH_STAMP)
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	cp $(FINAL).gds $(FINAL).v $(VIEWS_DIR)/
	STAGE_IN=$(FINAL).odb VIEWS_DIR=$(VIEWS_DIR) \
	  $(call timed,lef_spef) $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/lef_spef.log
	STAGE_IN=$(FINAL).odb SPEF=$(VIEWS_DIR)/$(DESIGN).spef SDC_FILES="$(FUNC_SDC) $(SCAN_SDC)" SDC_OUT=$(VIEWS_DIR)/$(DESIGN)_func.sdc \
	  $(call timed,sdc_func) $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(VIEWS_DIR)/sdc_func.log
	STAGE_IN=$(FINAL).odb SPEF=$(VIEWS_DIR)/$(DESIGN).spef SDC_FILES="constraints/shift.sdc $(SCAN_SDC)" SDC_OUT=$(VIEWS_DIR)/$(DESIGN)_shift.sdc \
	  $(call timed,sdc_shift) $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(VIEWS_DIR)/sdc_shift.log
	CORNER=slow STAGE_IN=$(FINAL).odb SPEF=$(VIEWS_DIR)/$(DESIGN).spef SDC_FILES="$(FUNC_SDC) $(SCAN_SDC)" MODEL_OUT=$(VIEWS_DIR)/$(DESIGN)_slow.lib \
	  $(call timed,model_slow) $(OPENROAD) flow/views_model.tcl 2>&1 | tee $(VIEWS_DIR)/model_slow.log
	CORNER=fast STAGE_IN=$(FINAL).odb SPEF=$(VIEWS_DIR)/$(DESIGN).spef SDC_FILES="$(FUNC_SDC) $(SCAN_SDC)" MODEL_OUT=$(VIEWS_DIR)/$(DESIGN)_fast.lib \
	  $(call timed,model_fast) $(OPENROAD) flow/views_model.tcl 2>&1 | tee $(VIEWS_DIR)/model_fast.log
	touch $@

# views.tcl must stop on a database without wires, from which nothing is extracted
views-selftest: $(PLACE_STAMP)
	rm -rf $(SELFTEST_DIR)/views && mkdir -p $(SELFTEST_DIR)/views
	! STAGE_IN=$(BUILD)/place/3_detail.odb VIEWS_DIR=$(SELFTEST_DIR)/views \
	  $(OPENROAD) flow/views.tcl > $(SELFTEST_DIR)/views/views.log 2>&1
	grep -q 'no parasitics in' $(SELFTEST_DIR)/views/views.log
	@echo "views.tcl rejects an empty extraction"

finish-selftest: gds-selftest views-selftest
