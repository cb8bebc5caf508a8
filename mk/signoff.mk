# Sign-off from a clean build, and the checks of the layout's own

SIGNOFF_CONFIG ?= signoff/pbu.toml
SIGNOFF_THREADS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS_DIR ?= $(BUILD)/signoff_steps
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v
SCAN_SHIFT_DIR ?= $(BUILD)/flow/scan_shift
KIT_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_SHIFT_LIBERTY := $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT SLVT,\
	$(wildcard $(KIT_LIBERTY)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib.gz))) \
	$(foreach vt,LVT SLVT,$(wildcard $(KIT_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_*.lib))
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --netlist $(FINAL_NETLIST) --chains $(FLOW_RESULTS)/scan_chains.txt \
	--liberty $(SCAN_SHIFT_LIBERTY) --models models/kit_cells.sv models/fakeram7_128x64.sv --threads $(SIGNOFF_THREADS)

.PHONY: signoff signoff-build scan-shift scan-shift-test clock-report clock-report-test slvt-share-final floorplan-check-final \
	hold-buffer-report spare-record spare-record-placed spare-record-test drc-windows drc-windows-test

# Flush a random pattern through every chain of the final netlist
scan-shift: $(FLOW_RESULTS)/6_final.def
	$(SCAN_SHIFT) --work $(SCAN_SHIFT_DIR)/final

# Show the flush failing on a chain cut in two
scan-shift-test: $(FLOW_RESULTS)/6_final.def
	@if $(SCAN_SHIFT) --work $(SCAN_SHIFT_DIR)/broken --break-chain 3 > $(SCAN_SHIFT_DIR)/broken.log 2>&1; then \
		echo "scan shift passed a broken chain"; exit 1; fi
	@grep -q "^scan shift: chain 3 FAILS" $(SCAN_SHIFT_DIR)/broken.log || { tail -20 $(SCAN_SHIFT_DIR)/broken.log; \
		echo "scan shift missed the broken chain"; exit 1; }
	@grep "^scan shift: chain 3 \|chains broken" $(SCAN_SHIFT_DIR)/broken.log
	@echo "scan shift fails on the broken chain, as it should"

# Skew and insertion at the port registers of the final layout, on extracted wires
clock-report: $(FLOW_RESULTS)/6_final.def
	$(call flow_step,clock_report,CLOCK_STAGE=6_final $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=6_3_clocks)
	@cat $(FLOW_REPORTS)/6_final_clocks.rpt

# Show the report failing on the placed layout, which has no clock tree yet
clock-report-test: $(FLOW_RESULTS)/3_place.def
	@if CLOCK_STAGE=3_place $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=3_8_clocks \
		> $(FLOW_BUILD)/clock_report_bad.log 2>&1; then echo "clock report passed a layout without a tree"; exit 1; fi
	@grep -q "^FAIL: clk has no tree" $(FLOW_REPORTS)/3_place_clocks.rpt || { echo "clock report missed the missing tree"; exit 1; }
	@grep "^FAIL\|^CLOCK REPORT" $(FLOW_REPORTS)/3_place_clocks.rpt
	@echo "clock report fails without a tree, as it should"

# Hold buffers of the final layout by load and cell
hold-buffer-report: $(FLOW_RESULTS)/6_final.def
	$(call flow_step,hold_buffer_report,HOLD_STAGE=6_final $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/hold_buffer_report.tcl RUN_LOG_NAME_STEM=6_5_hold_buffers)
	@cat $(FLOW_REPORTS)/6_final_hold_buffers.rpt

# Spare cell clusters of the final layout, and the farthest standard-cell site from them
SPARE_RECORD ?= $(FLOW_REPORTS)/spare_cells.rst
SPARE_RUN ?= $(notdir $(realpath $(BUILD)))
SPARE_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef
SPARE_LIBERTY := $(wildcard $(foreach group,INVBUF SIMPLE AO OA,$(KIT_LIBERTY)/asap7sc7p5t_$(group)_LVT_TT_nldm_*.lib.gz)) \
	$(wildcard $(KIT_LIBERTY)/asap7sc7p5t_SEQ_LVT_TT_nldm_*.lib)
SPARE_REACH := $(shell awk '$$1 == "export" && $$2 == "SPARE_REACH" { print $$4 }' flow/config.mk)
SPARE_RECORD_COMMAND = $(PYTHON) scripts/spare_record.py --lef $(SPARE_LEF) --liberty $(SPARE_LIBERTY) --run $(SPARE_RUN)
spare-record: $(FLOW_RESULTS)/6_final.def
	$(SPARE_RECORD_COMMAND) --def $< --reach $(SPARE_REACH) --out $(SPARE_RECORD)

# The same on the placed layout, where the spares already stand fixed
spare-record-placed: $(FLOW_RESULTS)/3_place.def
	$(SPARE_RECORD_COMMAND) --def $< --reach $(SPARE_REACH) --out $(FLOW_REPORTS)/spare_cells_placed.rst

# Show the record failing when the clusters can't serve a reach of half the specified one
spare-record-test: $(FLOW_RESULTS)/3_place.def
	@if $(SPARE_RECORD_COMMAND) --def $< --reach 10 --out $(FLOW_REPORTS)/spare_cells_short.rst \
		> $(FLOW_REPORTS)/spare_cells_short.log 2>&1; then echo "spare record passed a reach of 10 um"; exit 1; fi
	@grep "FAIL" $(FLOW_REPORTS)/spare_cells_short.log || { tail -5 $(FLOW_REPORTS)/spare_cells_short.log; exit 1; }
	@echo "spare record fails on a reach that the clusters can't serve, as it should"

# Windows of the die that the sign-off runs' DRC draws took, given as name=folder of each run's drc check
DRC_DRAWS ?= default=$(BUILD)/signoff/pbu/drc
drc-windows:
	$(or $(PYTHON_EXE),python3) scripts/drc_windows.py $(DRC_DRAWS)

# Show the count failing on a window that holds no supply straps to place it by
drc-windows-test:
	@mkdir -p $(BUILD)/drc_windows_case
	@if $(or $(PYTHON_EXE),python3) scripts/drc_windows.py bad=tests/cases/drc_windows > $(BUILD)/drc_windows_case/log 2>&1; then \
		echo "drc windows placed a window without straps"; exit 1; fi
	@grep "no M8 straps" $(BUILD)/drc_windows_case/log
	@echo "drc windows fails on a window it can't place, as it should"

# SLVT share of the final netlist
slvt-share-final: $(FLOW_RESULTS)/6_final.def
	$(PYTHON) scripts/slvt_share.py $(FINAL_NETLIST)

# Floorplan and scan targets on the final layout
floorplan-check-final: $(FLOW_RESULTS)/6_final.def
	$(PYTHON) scripts/check_floorplan.py --start $(FLOW_RESULTS)/2_floorplan.def --placed $(FLOW_RESULTS)/6_final.def \
		--settings $(FLOW_SETTINGS_FILES) $(FLOORPLAN_ARGS)

# Synthesize again and rebuild the layout from nothing, through to the merged layout
signoff-build:
	rm -f $(SYNTH_DIR)/pbu.v
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects $(FLOW_KEYS)
	$(MAKE) --no-print-directory gds

# Sign-off run in full and every check of the project's own, each judged alone, on the released block, on the
# 16-entry derivative and on the 1.25 GHz speed grade. Each product is one flat level, so no flat
# timing across a hierarchy stands among the steps.
signoff: signoff-build
	CI_LOG_DIR=$(SIGNOFF_STEPS_DIR) scripts/ci_steps.sh \
		"signoff=signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)" \
		"scan_shift=$(MAKE) --no-print-directory scan-shift" \
		"scan_shift_broken=$(MAKE) --no-print-directory scan-shift-test" \
		"xcheck=$(MAKE) --no-print-directory xcheck" \
		"xcheck_bad=$(MAKE) --no-print-directory xcheck-test" \
		"slvt_share=$(MAKE) --no-print-directory slvt-share-final" \
		"floorplan=$(MAKE) --no-print-directory floorplan-check-final" \
		"clock_report=$(MAKE) --no-print-directory clock-report" \
		"spare_record=$(MAKE) --no-print-directory spare-record" \
		"withdrawn=$(MAKE) --no-print-directory check-withdrawn" \
		"pins=$(MAKE) --no-print-directory pins" \
		"build_$(DERIVATIVE_VARIANT)=$(MAKE) --no-print-directory w16-signoff-build" \
		"signoff_$(DERIVATIVE_VARIANT)=$(MAKE) --no-print-directory w16-signoff" \
		"scan_shift_$(DERIVATIVE_VARIANT)=$(MAKE) --no-print-directory w16-scan-shift" \
		"scan_shift_broken_$(DERIVATIVE_VARIANT)=$(MAKE) --no-print-directory w16-scan-shift-test" \
		"xcheck_$(DERIVATIVE_VARIANT)=$(MAKE) --no-print-directory w16-xcheck" \
		"slvt_share_$(DERIVATIVE_VARIANT)=$(MAKE) --no-print-directory w16-slvt-share-final" \
		"floorplan_$(DERIVATIVE_VARIANT)=$(MAKE) --no-print-directory w16-floorplan-check-final" \
		"clock_report_$(DERIVATIVE_VARIANT)=$(MAKE) --no-print-directory w16-clock-report" \
		"spare_record_$(DERIVATIVE_VARIANT)=$(MAKE) --no-print-directory w16-spare-record" \
		"withdrawn_$(DERIVATIVE_VARIANT)=$(MAKE) --no-print-directory w16-check-withdrawn" \
		"build_f1250=$(MAKE) --no-print-directory f1250-signoff-build" \
		"signoff_f1250=$(MAKE) --no-print-directory f1250-signoff" \
		"scan_shift_f1250=$(MAKE) --no-print-directory f1250-scan-shift" \
		"scan_shift_broken_f1250=$(MAKE) --no-print-directory f1250-scan-shift-test" \
		"xcheck_f1250=$(MAKE) --no-print-directory f1250-xcheck" \
		"slvt_share_f1250=$(MAKE) --no-print-directory f1250-slvt-share-final" \
		"floorplan_f1250=$(MAKE) --no-print-directory f1250-floorplan-check-final" \
		"clock_report_f1250=$(MAKE) --no-print-directory f1250-clock-report" \
		"spare_record_f1250=$(MAKE) --no-print-directory f1250-spare-record" \
		"withdrawn_f1250=$(MAKE) --no-print-directory f1250-check-withdrawn" \
		"pins_f1250=$(MAKE) --no-print-directory f1250-pins"

# Tracker read cycle path by path on the sign-off run's extracted wires
READ_CYCLE_SPEF ?= $(abspath $(BUILD)/signoff/pbu/parasitics/SS.spef)
.PHONY: read-cycle-report
read-cycle-report: $(FLOW_RESULTS)/6_final.def
	@test -f $(READ_CYCLE_SPEF) || { echo "read cycle: no extracted wires at $(READ_CYCLE_SPEF)"; exit 1; }
	$(call flow_step,read_cycle,READ_CYCLE_SPEF=$(READ_CYCLE_SPEF) $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/read_cycle_report.tcl RUN_LOG_NAME_STEM=6_4_read_cycle)
	@head -12 $(FLOW_REPORTS)/6_final_read_cycle.rpt

# Hold on input port paths at the fast corner on sign-off's extraction: read as the flow reads it, with both corners
# loaded and the budgets of the stage's constraints, and as sign-off reads it, with the fast corner alone
PORT_HOLD_SIGNOFF ?= $(BUILD)/signoff/pbu
PORT_HOLD_SPEF = $(abspath $(PORT_HOLD_SIGNOFF))/parasitics
.PHONY: port-hold-report
port-hold-report: $(FLOW_RESULTS)/6_final.def
	@test -f $(PORT_HOLD_SPEF)/FF.spef || { echo "port hold: no sign-off extraction in $(PORT_HOLD_SIGNOFF)"; exit 1; }
	$(call flow_step,port_hold_flow,PORT_HOLD_STAGE=6_final PORT_HOLD_CORNERS="slow fast" PORT_HOLD_SDC=stage \
		PORT_HOLD_REPORT=$(FLOW_REPORTS)/6_final_port_hold_flow.rpt PORT_HOLD_SPEF_SLOW=$(PORT_HOLD_SPEF)/SS.spef \
		PORT_HOLD_SPEF_FAST=$(PORT_HOLD_SPEF)/FF.spef $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/port_hold_report.tcl \
		RUN_LOG_NAME_STEM=6_6_port_hold_flow)
	$(call flow_step,port_hold_signoff,PORT_HOLD_STAGE=6_final PORT_HOLD_CORNERS=fast PORT_HOLD_SDC=constraints \
		PORT_HOLD_REPORT=$(FLOW_REPORTS)/6_final_port_hold_signoff.rpt PORT_HOLD_SPEF_FAST=$(PORT_HOLD_SPEF)/FF.spef \
		$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/port_hold_report.tcl RUN_LOG_NAME_STEM=6_6_port_hold_signoff)
	@head -8 $(FLOW_REPORTS)/6_final_port_hold_flow.rpt $(FLOW_REPORTS)/6_final_port_hold_signoff.rpt
