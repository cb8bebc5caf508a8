# Floorplan and placement

include tools/flow.mk

FLOW_BUILD := $(abspath $(BUILD)/flow)
FLOW_THREADS ?= 8
# The base's settings, or a derivative's, which include the base's and set only what differs
FLOW_CONFIG ?= $(CURDIR)/flow/config.mk
FLOW_VARIANT ?= base
FLOW_NETLIST ?= $(BUILD)/synth/pbu.v
FLOW_SDC ?= $(CURDIR)/constraints/pbu_func.sdc
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/pbu/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_BUILD)/reports/asap7/pbu/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_BUILD)/logs/asap7/pbu/$(FLOW_VARIANT)
FLOW_KEYS ?= $(FLOW_BUILD)/keys

# Run steps of the flow scripts with the project's settings
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) FLOW_VARIANT=$(FLOW_VARIANT) WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(FLOW_SDC) CONSTRAINTS_SDC=$(FLOW_SDC)

# Run one step into its own log, and show the log's end if it fails
define flow_step
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: $(1)"
	@$(2) > $(FLOW_LOGS)/step_$(1).log 2>&1 || { tail -30 $(FLOW_LOGS)/step_$(1).log; \
		echo "flow: $(1) failed, see $(FLOW_LOGS)/step_$(1).log"; rm -f $@; exit 1; }
endef

# Settings of one stage from the configuration, with those common to all, and then a derivative's own
FLOW_SETTINGS_FILES := flow/config.mk $(filter-out $(CURDIR)/flow/config.mk,$(FLOW_CONFIG))
flow_settings = awk '/^\# [A-Z][a-z]+ settings$$/ { stage = $$2 } stage == "Common" || stage == "$(1)"' $(FLOW_SETTINGS_FILES)

# Record a stage's inputs by content, and touch the record only when they change
define flow_key
	@mkdir -p $(FLOW_KEYS)
	@{ sha256sum $(2); $(call flow_settings,$(1)); cat $(3); $(PNR_VERSION); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(1) changed"; fi
endef

FLOW_IMPORT_INPUTS := $(FLOW_NETLIST) $(FLOW_SDC) tools/flow.mk
FLOW_FLOORPLAN_INPUTS := flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/feed_points.tcl \
	flow/scan_rules.tcl flow/scan_swap.tcl flow/checks.tcl
FLOW_PLACE_INPUTS := flow/global_place_finish.tcl flow/spare_cells.tcl flow/spare_focus.tcl flow/scan_rules.tcl flow/scan_stitch.tcl flow/checks.tcl flow/report_timing.tcl flow/ir_estimate.tcl

# The reports that a stage writes are left out of its inputs, so that a change to them rebuilds nothing
FLOW_CTS_INPUTS := flow/clock_prepare.tcl flow/clock_finish.tcl flow/port_reference.tcl flow/hold_repair.tcl flow/scan_order.tcl flow/scan_rules.tcl flow/checks.tcl
FLOW_GRT_INPUTS := flow/hold_repair.tcl flow/power_recovery.tcl flow/checks.tcl
FLOW_ROUTE_INPUTS := flow/checks.tcl
FLOW_FINAL_INPUTS := flow/final_layers.tcl
FLOW_GDS_INPUTS := scripts/gds_pins.py

.PHONY: floorplan place cts grt route final gds flow-force
flow-force:

# Synthesize first where the netlist has a rule of its own
$(FLOW_KEYS)/import.key: $(FLOW_NETLIST) flow-force
	$(call flow_key,Import,$(FLOW_IMPORT_INPUTS),/dev/null)

$(FLOW_KEYS)/floorplan.key: $(FLOW_KEYS)/import.key flow-force
	$(call flow_key,Floorplan,$(FLOW_FLOORPLAN_INPUTS),$(FLOW_KEYS)/import.key)

$(FLOW_KEYS)/place.key: $(FLOW_KEYS)/floorplan.key flow-force
	$(call flow_key,Placement,$(FLOW_PLACE_INPUTS),$(FLOW_KEYS)/floorplan.key)

$(FLOW_KEYS)/cts.key: $(FLOW_KEYS)/place.key flow-force
	$(call flow_key,Clock,$(FLOW_CTS_INPUTS),$(FLOW_KEYS)/place.key)

$(FLOW_KEYS)/grt.key: $(FLOW_KEYS)/cts.key flow-force
	$(call flow_key,Routing,$(FLOW_GRT_INPUTS),$(FLOW_KEYS)/cts.key)

$(FLOW_KEYS)/route.key: $(FLOW_KEYS)/grt.key flow-force
	$(call flow_key,Routing,$(FLOW_ROUTE_INPUTS),$(FLOW_KEYS)/grt.key)

$(FLOW_KEYS)/final.key: $(FLOW_KEYS)/route.key flow-force
	$(call flow_key,Finishing,$(FLOW_FINAL_INPUTS),$(FLOW_KEYS)/route.key)

$(FLOW_KEYS)/gds.key: $(FLOW_KEYS)/final.key flow-force
	$(call flow_key,Finishing,$(FLOW_GDS_INPUTS),$(FLOW_KEYS)/final.key)

# Import the synthesized netlist and its constraints
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_KEYS)/import.key
	@test -f $(FLOW_NETLIST) || { echo "flow: no netlist at $(FLOW_NETLIST)"; exit 1; }
	$(call flow_step,import,$(FLOW_MAKE) do-yosys do-1_synth)

# Floorplan, macros, taps, grid and scan flops, then the checks that write the DEF
floorplan: $(FLOW_RESULTS)/2_floorplan.def
$(FLOW_RESULTS)/2_floorplan.def: $(FLOW_KEYS)/floorplan.key $(FLOW_RESULTS)/1_synth.odb
	$(call flow_step,floorplan,$(FLOW_MAKE) do-floorplan)
	@grep -h "^outline:\|^macros:\|^scan swap:\|^feed points:" $(FLOW_LOGS)/step_floorplan.log
	$(call flow_step,floorplan_check,CHECK_STAGE=floorplan $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=2_5_check)
	@grep -h "^check floorplan:" $(FLOW_LOGS)/step_floorplan_check.log

# Placement with the scan chains, the checks, and timing after global and detailed placement
place: $(FLOW_RESULTS)/3_place.def
$(FLOW_RESULTS)/3_place.def: $(FLOW_KEYS)/place.key $(FLOW_RESULTS)/2_floorplan.def
	$(call flow_step,place,$(FLOW_MAKE) do-place)
	@grep -h "^spare cells:\|^scan stitch:" $(FLOW_LOGS)/step_place.log
	$(call flow_step,place_check,CHECK_STAGE=place $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=3_6_check)
	@grep -h "^check place:" $(FLOW_LOGS)/step_place_check.log
	$(call flow_step,global_place_timing,TIMING_STEP=3_3_place_gp $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_3_timing)
	$(call flow_step,detail_place_timing,TIMING_STEP=3_5_place_dp $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_5_timing)
	@head -4 $(FLOW_REPORTS)/3_3_place_gp_timing.rpt $(FLOW_REPORTS)/3_5_place_dp_timing.rpt
	$(call flow_step,ir_estimate,$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/ir_estimate.tcl RUN_LOG_NAME_STEM=3_7_ir_estimate)
	@grep -E "^Total  |^Net |Percentage drop" $(FLOW_LOGS)/step_ir_estimate.log

# Clock trees with the memories ahead of the flops, repair after the tree, and the clock report
cts: $(FLOW_RESULTS)/4_cts.def
$(FLOW_RESULTS)/4_cts.def: $(FLOW_KEYS)/cts.key $(FLOW_RESULTS)/3_place.def
	$(call flow_step,cts,$(FLOW_MAKE) do-cts)
	@grep -h "^clock prepare:\|^scan order: all\|^worst slack" $(FLOW_LOGS)/step_cts.log
	$(call flow_step,cts_check,CHECK_STAGE=cts $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=4_2_check)
	@grep -h "^check cts:" $(FLOW_LOGS)/step_cts_check.log
	$(call flow_step,cts_clock_report,CLOCK_STAGE=4_cts $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=4_3_clocks)
	@sed -n '3,7p;/^CLOCK REPORT/p' $(FLOW_REPORTS)/4_cts_clocks.rpt
	$(call flow_step,cts_timing,TIMING_STEP=4_cts $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=4_4_timing)
	@sed -n '1,7p' $(FLOW_REPORTS)/4_cts_timing.rpt

# Global route, which fails on any overflow, with repair on its parasitics and antenna repair
grt: $(FLOW_RESULTS)/5_1_grt.def
$(FLOW_RESULTS)/5_1_grt.def: $(FLOW_KEYS)/grt.key $(FLOW_RESULTS)/4_cts.def
	$(call flow_step,grt,$(FLOW_MAKE) do-5_1_grt)
	@grep -h "overflow\|GRT-0096\|GRT-0018" $(FLOW_LOGS)/step_grt.log | tail -6
	$(call flow_step,grt_check,CHECK_STAGE=grt $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=5_1_check)
	@grep -h "^check grt:" $(FLOW_LOGS)/step_grt_check.log
	$(call flow_step,grt_timing,TIMING_STEP=5_1_grt $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=5_1_timing)
	@sed -n '1,7p' $(FLOW_REPORTS)/5_1_grt_timing.rpt

# Detailed route and filler cells
route: $(FLOW_RESULTS)/5_route.def
$(FLOW_RESULTS)/5_route.def: $(FLOW_KEYS)/route.key $(FLOW_RESULTS)/5_1_grt.def
	$(call flow_step,route,$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	@grep -h "violations\|DRT-9" $(FLOW_LOGS)/step_route.log | tail -4
	$(call flow_step,route_check,CHECK_STAGE=route $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=5_4_check)
	@grep -h "^check route:" $(FLOW_LOGS)/step_route_check.log

# Final database, extraction, and the timing and clock reports on extracted wires
final: $(FLOW_RESULTS)/6_final.def
$(FLOW_RESULTS)/6_final.def: $(FLOW_KEYS)/final.key $(FLOW_RESULTS)/5_route.def
	$(call flow_step,final,$(FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call flow_step,final_timing,TIMING_STEP=6_final $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=6_2_timing)
	@sed -n '1,7p' $(FLOW_REPORTS)/6_final_timing.rpt
	$(call flow_step,final_clock_report,CLOCK_STAGE=6_final $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=6_3_clocks)
	@sed -n '3,7p;/^CLOCK REPORT/p' $(FLOW_REPORTS)/6_final_clocks.rpt

# Layout merged from the final DEF with the cells' layouts, and the pins drawn on metal too
gds: $(FLOW_RESULTS)/6_final.gds
$(FLOW_RESULTS)/6_final.gds: $(FLOW_KEYS)/gds.key $(FLOW_RESULTS)/6_final.def
	$(call flow_step,gds,$(FLOW_MAKE) do-gds)
	$(call flow_step,gds_pins,$(or $(PYTHON_EXE),python3) scripts/gds_pins.py $@)
	@tail -2 $(FLOW_LOGS)/step_gds_pins.log

# Hold the placed layout and the settings to the floorplan and scan targets
# A product that takes over another's outline gives FLOORPLAN_ARGS to hold its die and core to that outline.
.PHONY: floorplan-check floorplan-check-test flow-check-test picture picture-final
FLOORPLAN_ARGS ?=
floorplan-check: $(FLOW_RESULTS)/3_place.def
	python3 scripts/check_floorplan.py --start $(FLOW_RESULTS)/2_floorplan.def --placed $< --settings $(FLOW_SETTINGS_FILES) $(FLOORPLAN_ARGS)

# Show that check failing on a layout and settings that break the targets
FLOORPLAN_BAD := tests/cases/floorplan_bad
floorplan-check-test:
	@mkdir -p $(FLOW_BUILD)
	@if python3 scripts/check_floorplan.py --start $(FLOORPLAN_BAD)/placed.def --placed $(FLOORPLAN_BAD)/placed.def \
		--settings $(FLOORPLAN_BAD)/settings.mk > $(FLOW_BUILD)/floorplan_bad.log; then \
		echo "floorplan check passed the bad case"; exit 1; fi
	@for fault in "starting utilization" "signal routing" "target fixed in R0 or MY" "no cell within" \
		"every pin by the interface table" "chains on clk" "scan_en reaches 0 of 1 scan enables .* with 1 other loads"; do \
		grep -q "^FAIL: .*$$fault" $(FLOW_BUILD)/floorplan_bad.log || { echo "floorplan check missed: $$fault"; exit 1; }; done
	@echo "floorplan check fails on the bad case, as it should"

# Show the flow's own checks failing on a broken placed layout and bad constraints
FLOW_CHECK_BAD := $(FLOW_BUILD)/check_test
flow-check-test: $(FLOW_RESULTS)/3_place.def
	@rm -rf $(FLOW_CHECK_BAD) && mkdir -p $(FLOW_CHECK_BAD)
	@cp $(FLOW_RESULTS)/3_place.odb $(FLOW_CHECK_BAD)/
	@if CHECK_STAGE=place FLOW_SCRIPTS=$(CURDIR)/flow $(FLOW_MAKE) SDC_FILE=$(CURDIR)/tests/cases/flow_checks/bad.sdc \
		RESULTS_DIR=$(FLOW_CHECK_BAD) run RUN_SCRIPT=$(CURDIR)/tests/cases/flow_checks/break_layout.tcl \
		RUN_LOG_NAME_STEM=check_test > $(FLOW_CHECK_BAD)/check.log 2>&1; then \
		echo "flow checks passed the broken layout"; exit 1; fi
	@for fault in "constraint: get_ports port_interrupt matches nothing" "constraint: check_setup found unconstrained" \
		"macro: .* is turned R90" "supply: .*/VDD is on no POWER net"; do \
		grep -q "^check place: $$fault" $(FLOW_CHECK_BAD)/check.log || { echo "flow checks missed: $$fault"; exit 1; }; done
	@echo "flow checks fail on the broken layout, as they should"

# Draw the routed layout with its clock tree, then shrink it to a small picture for the run records
PICTURE_STEM := $(FLOW_BUILD)/pbu$(if $(filter-out base,$(FLOW_VARIANT)),_$(FLOW_VARIANT))
picture-final: $(PICTURE_STEM)_final.png
$(PICTURE_STEM)_final.png: $(FLOW_RESULTS)/6_final.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=900 PICTURE_CLOCKS=1 openroad -exit -no_splash scripts/layout_picture.tcl
	magick $@ -resize 560x560 -colors 32 -strip $@

# Draw the placed layout large enough to show its cells, then shrink it to a small picture
picture: $(PICTURE_STEM)_place.png
$(PICTURE_STEM)_place.png: $(FLOW_RESULTS)/3_place.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=800 openroad -exit -no_splash scripts/layout_picture.tcl
	magick $@ -resize 600x600 -colors 16 -strip $@

# Setup slack of the placed layout by endpoint, unit and path group, for judging a layout before the tree
.PHONY: slack-profile
PROFILE_STEP ?= 3_place
slack-profile: $(FLOW_RESULTS)/3_place.def
	$(call flow_step,slack_profile,PROFILE_STEP=$(PROFILE_STEP) $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/slack_profile.tcl RUN_LOG_NAME_STEM=3_9_slack_profile)
	@cat $(FLOW_REPORTS)/$(PROFILE_STEP)_slack_profile.rpt
