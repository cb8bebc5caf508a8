# What lies under the DRC windows

DRC_WINDOWS = $(or $(PYTHON_EXE),python3) scripts/drc_windows.py
DRC_WINDOWS_LEF = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeram7_128x64.lef)
DRC_WINDOWS_HALO := $(shell awk '$$1 == "export" && $$2 == "MACRO_PLACE_HALO" { print $$4 }' flow/config.mk)
DRC_WINDOWS_LAYOUT = $(DRC_WINDOWS) --lef $(DRC_WINDOWS_LEF) --halo $(DRC_WINDOWS_HALO)
DRC_WINDOWS_DEF ?= $(FLOW_RESULTS)/6_final.def
DRC_NETS ?=

.PHONY: drc-windows-classes drc-windows-nets drc-windows-nets-test

# Sort the windows into macro, halo/channel and rows, and list those that no draw took
drc-windows-classes:
	$(DRC_WINDOWS_LAYOUT) --def $(DRC_WINDOWS_DEF) $(DRC_DRAWS)

# Windows that the wires of the nets in DRC_NETS cross, and which draws took them
drc-windows-nets:
	@test -n "$(DRC_NETS)" || { echo "drc windows: give DRC_NETS=<file of net names>"; exit 1; }
	$(DRC_WINDOWS_LAYOUT) --def $(DRC_WINDOWS_DEF) --nets $(DRC_NETS) $(DRC_DRAWS)


# Show the net count failing on a net that the layout lacks and on a net that has no wires
DRC_NETS_CASE = tests/cases/drc_windows/nets
drc-windows-nets-test:
	@mkdir -p $(BUILD)/drc_windows_case
	@if $(DRC_WINDOWS_LAYOUT) --grid 2 --def $(DRC_NETS_CASE)/layout.def --nets $(DRC_NETS_CASE)/nets.txt \
		case=$(DRC_NETS_CASE) > $(BUILD)/drc_windows_case/nets.log 2>&1; then \
		echo "drc windows passed nets without wires"; exit 1; fi
	@grep "FAIL net lane_bit\[2\] is not in the NETS section" $(BUILD)/drc_windows_case/nets.log
	@grep "FAIL net lane_bit\[1\] has no routed wires" $(BUILD)/drc_windows_case/nets.log
	@grep -q "net lane_bit\[0\], 2 windows, 1 checked" $(BUILD)/drc_windows_case/nets.log || \
		{ cat $(BUILD)/drc_windows_case/nets.log; echo "drc windows placed the routed net wrongly"; exit 1; }
	@echo "drc windows fails on nets without wires, as it should"
