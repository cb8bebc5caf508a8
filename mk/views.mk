# Hand-off views

VIEWS_DIR ?= $(BUILD)/views
VIEW_CORNERS := ss tt ff
VIEW_DB = $(FLOW_RESULTS)/6_final.odb
VIEW_SPEF = $(FLOW_RESULTS)/6_final.spef
VIEW_FILES := pbu.gds pbu.lef pbu.v pbu.spef pbu_func.sdc pbu_shift.sdc $(foreach corner,$(VIEW_CORNERS),pbu_$(corner).lib)

# Kit cells of one corner, in both flavors, with the memory's only view
view_liberty = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT SLVT,\
	$(wildcard $(KIT_LIBERTY)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib.gz))) \
	$(foreach vt,LVT SLVT,$(wildcard $(KIT_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_*.lib)) \
	$(KIT_LIBERTY)/fakeram7_128x64.lib
view_kit_corner_ss := SS
view_kit_corner_tt := TT
view_kit_corner_ff := FF

.PHONY: views views-check views-check-test

views: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))
	$(MAKE) --no-print-directory views-check

# Copy the layout, netlist, parasitics and mode constraints as they were signed off
$(VIEWS_DIR)/pbu.gds: $(FLOW_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS_DIR)/pbu.v: $(FLOW_RESULTS)/6_final.def
	@mkdir -p $(@D)
	cp $(FLOW_RESULTS)/6_final.v $@
$(VIEWS_DIR)/pbu.spef: $(FLOW_RESULTS)/6_final.def
	@mkdir -p $(@D)
	cp $(VIEW_SPEF) $@
$(VIEWS_DIR)/pbu_%.sdc: constraints/pbu_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Drop the input drivers from the functional constraints for the timing models
$(VIEWS_DIR)/views.sdc: constraints/pbu_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# Write the abstract from the routed layout
$(VIEWS_DIR)/pbu.lef: $(FLOW_RESULTS)/6_final.def flow/views.tcl
	@mkdir -p $(@D)
	VIEW_DB=$(VIEW_DB) VIEW_LEF=$(abspath $@) $(OPENROAD_EXE) -exit -no_splash flow/views.tcl > $(VIEWS_DIR)/lef.log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/lef.log; exit 1; }
	@grep "^views:" $(VIEWS_DIR)/lef.log

# Write each corner's timing model in a session that loads that corner alone
$(VIEWS_DIR)/pbu_%.lib: $(FLOW_RESULTS)/6_final.def flow/views.tcl $(VIEWS_DIR)/views.sdc
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(VIEW_SPEF) VIEW_SDC=$(abspath $(VIEWS_DIR)/views.sdc) \
		VIEW_LIBS="$(call view_liberty,$(view_kit_corner_$*))" VIEW_LIB=$(abspath $@) \
		$(OPENROAD_EXE) -exit -no_splash flow/views.tcl > $(VIEWS_DIR)/lib_$*.log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/lib_$*.log; exit 1; }
	@grep "^views:" $(VIEWS_DIR)/lib_$*.log

# Hold the views to the layout and the corners to their order
views-check:
	$(PYTHON) scripts/check_views.py --lef $(VIEWS_DIR)/pbu.lef --def $(FLOW_RESULTS)/6_final.def \
		--netlist $(VIEWS_DIR)/pbu.v --liberty $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/pbu_$(corner).lib)

# Show that check failing on a fast view that carries the slow delays
VIEWS_BAD := tests/cases/views_bad
views-check-test:
	@mkdir -p $(VIEWS_DIR)
	@if $(PYTHON) scripts/check_views.py --lef $(VIEWS_BAD)/pbu.lef --def $(VIEWS_BAD)/pbu.def --netlist $(VIEWS_BAD)/pbu.v \
		--liberty $(VIEWS_BAD)/pbu_ss.lib $(VIEWS_BAD)/pbu_tt.lib $(VIEWS_BAD)/pbu_ff.lib > $(VIEWS_DIR)/views_bad.log 2>&1; then \
		echo "views check passed the bad views"; exit 1; fi
	@for fault in "pbu_ff.lib: clock-to-output" "pin scan_out\[0\] missing" "size"; do \
		grep -q "^FAIL: .*$$fault" $(VIEWS_DIR)/views_bad.log || { cat $(VIEWS_DIR)/views_bad.log; \
		echo "views check missed: $$fault"; exit 1; }; done
	@echo "views check fails on the bad views, as it should"
