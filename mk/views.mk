# Hand-off views

VIEWS_DIR ?= $(BUILD)/views
VIEW_RESULTS ?= $(FLOW_RESULTS)
VIEW_CORNERS := ss tt ff
VIEW_DB = $(VIEW_RESULTS)/6_final.odb
VIEW_SPEF = $(VIEW_RESULTS)/6_final.spef
# Constraints of each mode, which a product with a clock of its own replaces
VIEW_SDC_FUNC ?= constraints/pbu_func.sdc
VIEW_SDC_SHIFT ?= constraints/pbu_shift.sdc
VIEW_SDC_func = $(VIEW_SDC_FUNC)
VIEW_SDC_shift = $(VIEW_SDC_SHIFT)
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
$(VIEWS_DIR)/pbu.gds: $(VIEW_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS_DIR)/pbu.v: $(VIEW_RESULTS)/6_final.def
	@mkdir -p $(@D)
	cp $(VIEW_RESULTS)/6_final.v $@
$(VIEWS_DIR)/pbu.spef: $(VIEW_RESULTS)/6_final.def
	@mkdir -p $(@D)
	cp $(VIEW_SPEF) $@

# Resolve the constraints' budget references on the routed layout, so that they stand without the helper
.SECONDEXPANSION:
$(VIEWS_DIR)/pbu_%.sdc: $$(VIEW_SDC_$$*) $(VIEW_RESULTS)/6_final.def flow/handoff_sdc.tcl
	@mkdir -p $(@D)
	HANDOFF_DB=$(VIEW_DB) HANDOFF_SPEF=$(VIEW_SPEF) HANDOFF_IN=$(abspath $<) HANDOFF_NAME=$< HANDOFF_OUT=$(abspath $@) \
		HANDOFF_LIBS_SS="$(call view_liberty,SS)" HANDOFF_LIBS_TT="$(call view_liberty,TT)" HANDOFF_LIBS_FF="$(call view_liberty,FF)" \
		$(OPENROAD_EXE) -exit -no_splash flow/handoff_sdc.tcl > $(VIEWS_DIR)/sdc_$*.log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/sdc_$*.log; exit 1; }
	@grep "^handoff:" $(VIEWS_DIR)/sdc_$*.log

# Drop the input drivers from the functional constraints for the timing models
$(VIEWS_DIR)/views.sdc: $(VIEWS_DIR)/pbu_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# Write the abstract from the routed layout
$(VIEWS_DIR)/pbu.lef: $(VIEW_RESULTS)/6_final.def flow/views.tcl
	@mkdir -p $(@D)
	VIEW_DB=$(VIEW_DB) VIEW_LEF=$(abspath $@) $(OPENROAD_EXE) -exit -no_splash flow/views.tcl > $(VIEWS_DIR)/lef.log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/lef.log; exit 1; }
	@grep "^views:" $(VIEWS_DIR)/lef.log

# Write each corner's timing model in a session that loads that corner alone
$(VIEWS_DIR)/pbu_%.lib: $(VIEW_RESULTS)/6_final.def flow/views.tcl $(VIEWS_DIR)/views.sdc
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(VIEW_SPEF) VIEW_SDC=$(abspath $(VIEWS_DIR)/views.sdc) \
		VIEW_LIBS="$(call view_liberty,$(view_kit_corner_$*))" VIEW_LIB=$(abspath $@) \
		$(OPENROAD_EXE) -exit -no_splash flow/views.tcl > $(VIEWS_DIR)/lib_$*.log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/lib_$*.log; exit 1; }
	@grep "^views:" $(VIEWS_DIR)/lib_$*.log

# Hold the views to the layout and the corners to their order
views-check: views-sdc-check
	$(PYTHON) scripts/check_views.py --lef $(VIEWS_DIR)/pbu.lef --def $(VIEW_RESULTS)/6_final.def \
		--netlist $(VIEWS_DIR)/pbu.v --liberty $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/pbu_$(corner).lib)

# Read each mode's hand-off constraints at each corner in a plain timing session, from the views alone
STA_EXE ?= sta
check_mode = $(word 1,$(subst _, ,$(1)))
check_corner = $(word 2,$(subst _, ,$(1)))
VIEW_SDC_CHECKS := $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/check_$(mode)_$(corner).log))
handoff_libs = $(filter-out %_SEQ_LVT_$(1)_nldm_220123.lib %_SEQ_SLVT_$(1)_nldm_220123.lib,$(call view_liberty,$(1))) \
	$(VIEWS_DIR)/kit/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib $(VIEWS_DIR)/kit/asap7sc7p5t_SEQ_SLVT_$(1)_nldm_220123.lib
handoff_check = CHECK_SDC=$(1) CHECK_NETLIST=$(2) CHECK_SPEF=$(3) CHECK_CORNER=$(4) CHECK_ASYNC_RESETS="rst_n presetn" \
	CHECK_LIBS="$(call handoff_libs,$(view_kit_corner_$(4)))" $(STA_EXE) -no_splash -exit scripts/check_handoff_sdc.tcl

# Copy the kit's sequential cells without the clock gate's enable condition, because under it the timer passes no
# edge through a gate whose test enable is held high, and every register behind it would go untimed in shift
$(VIEWS_DIR)/kit/%.lib: $(KIT_LIBERTY)/%.lib
	@mkdir -p $(@D)
	sed 's/^\( *\)when : "(ENA) + (!ENA \* SE)";/\1/' $< > $@.new
	@removed=$$(diff $< $@.new | grep -c '^<'); [ $$removed -gt 0 ] || { echo "handoff check: no clock gate condition in $<"; exit 1; }
	@mv $@.new $@

.PHONY: views-sdc-check
views-sdc-check: $(VIEW_SDC_CHECKS)
	@grep -h "^handoff check: .*\(worst\|scan_en\)" $^

$(VIEWS_DIR)/check_%.log: $(VIEWS_DIR)/pbu.v $(VIEWS_DIR)/pbu.spef $(VIEWS_DIR)/pbu_func.sdc $(VIEWS_DIR)/pbu_shift.sdc \
		scripts/check_handoff_sdc.tcl $(foreach corner,SS TT FF,$(foreach vt,LVT SLVT,$(VIEWS_DIR)/kit/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
	$(call handoff_check,$(VIEWS_DIR)/pbu_$(call check_mode,$*).sdc,$(VIEWS_DIR)/pbu.v,$(VIEWS_DIR)/pbu.spef,$(call check_corner,$*)) > $@.new 2>&1 \
		|| { grep -v "^Warning 1212:" $@.new | tail -20; exit 1; }
	@if grep "^\(Warning\|Error\)" $@.new | grep -qv "^Warning 1212:"; then grep "^\(Warning\|Error\)" $@.new | grep -v "^Warning 1212:" | head; \
		echo "handoff check: $* read with warnings"; exit 1; fi
	@mv $@.new $@

# Show those checks failing on a fast view that carries the slow delays, and on constraints that call the helper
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
	@if $(call handoff_check,$(VIEWS_BAD)/pbu_func.sdc,$(VIEWS_BAD)/pbu.v,/dev/null,ss) > $(VIEWS_DIR)/views_bad_sdc.log 2>&1; then \
		echo "hand-off constraints check passed constraints that source a file"; exit 1; fi
	@grep -q "^FAIL: pbu_func.sdc:7 runs 'source clock_arrival/sdc.tcl'" $(VIEWS_DIR)/views_bad_sdc.log \
		|| { cat $(VIEWS_DIR)/views_bad_sdc.log; echo "hand-off constraints check missed the sourced file"; exit 1; }
	@echo "hand-off constraints check fails on constraints that source a file, as it should"


# Pins of the 12-entry block's abstract, which a drop-in must keep
BLOCK_PINS ?= signoff/pbu_pins.txt
PINS_CASE ?= $(BUILD)/pins_case
.PHONY: pins pins-check pins-check-test pins-write

# The block's own abstract, held to the pins that every product in its place keeps
pins: $(VIEWS_DIR)/pbu.lef
	$(MAKE) --no-print-directory pins-check pins-check-test

# Hold a drop-in's abstract to the block's pins: place, layer and size of every shape
pins-check:
	@test -f $(VIEWS_DIR)/pbu.lef || { echo "pins check: no abstract at $(VIEWS_DIR)/pbu.lef"; exit 1; }
	$(PYTHON) scripts/lef_pins.py check --lef $(VIEWS_DIR)/pbu.lef --pins $(BLOCK_PINS)

# Show the check failing on the same abstract with one signal pin moved by one track (0.144 um in y)
pins-check-test:
	@test -f $(VIEWS_DIR)/pbu.lef || { echo "pins check: no abstract at $(VIEWS_DIR)/pbu.lef"; exit 1; }
	@rm -rf $(PINS_CASE) && mkdir -p $(PINS_CASE)
	@awk '$$1 == "PIN" && moved == "" && $$2 != "VDD" && $$2 != "VSS" { pin = $$2 } \
		pin != "" && moved == "" && $$1 == "RECT" { $$3 += 0.144; $$5 += 0.144; moved = pin } \
		{ print } END { print moved > "$(PINS_CASE)/moved" }' $(VIEWS_DIR)/pbu.lef > $(PINS_CASE)/pbu.lef
	@name=$$(cat $(PINS_CASE)/moved); test -n "$$name" || { echo "pins check: no pin to move"; exit 1; }; \
	echo "pins check: moved $$name by one track"; \
	if $(PYTHON) scripts/lef_pins.py check --lef $(PINS_CASE)/pbu.lef --pins $(BLOCK_PINS) > $(PINS_CASE)/check.log 2>&1; then \
		cat $(PINS_CASE)/check.log; echo "pins check passed an abstract with a moved pin"; exit 1; fi; \
	grep -q "^lef pins: FAIL, .* pins $$name" $(PINS_CASE)/check.log || { cat $(PINS_CASE)/check.log; \
		echo "pins check missed the moved pin $$name"; exit 1; }; \
	cat $(PINS_CASE)/check.log
	@echo "pins check fails on an abstract with one pin moved, as it should"

# Write the block's pin table again from its abstract, only for a new release of the block's outline
PINS_LABEL ?= $(error give PINS_LABEL, the release with its commit and run)
pins-write:
	$(PYTHON) scripts/lef_pins.py write --lef $(VIEWS_DIR)/pbu.lef --out $(BLOCK_PINS) --label "$(PINS_LABEL)"
