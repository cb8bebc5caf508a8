# Metal-only changes on the spare cells

# A change is a folder that holds rtl.patch, and tb.patch where the testbench changes too, both made against the
# repository's root
ECO ?=
ECO_NAME = $(notdir $(abspath $(ECO)))
ECO_DIR = $(BUILD)/eco/$(ECO_NAME)
ECO_VARIANT = eco_$(ECO_NAME)
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/pbu/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_BUILD)/reports/asap7/pbu/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_BUILD)/logs/asap7/pbu/$(ECO_VARIANT)
ECO_SOURCES = $(addprefix $(ECO_DIR)/source/,$(SYNTH_FILES))
ECO_FLOW_MAKE = $(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT)

# A gate takes a spare within twice the reach that the spare grid guarantees. Every site lies within the reach of one
# cluster, and a change larger than that cluster's twenty gates takes the ring of clusters around it.
ECO_REACH ?= $(shell awk '$$1 == "export" && $$2 == "SPARE_REACH" { print 2 * $$4 }' flow/config.mk)

# Run one step of the change into its own log, and show the log's end if it fails
define eco_step
	@mkdir -p $(ECO_LOGS)
	@echo "eco: $(1)"
	@$(2) > $(ECO_LOGS)/step_$(1).log 2>&1 || { tail -30 $(ECO_LOGS)/step_$(1).log; \
		echo "eco: $(1) failed, see $(ECO_LOGS)/step_$(1).log"; exit 1; }
endef

.PHONY: eco eco-source eco-synth eco-patch eco-layout eco-timing eco-signoff eco-case \
	eco-extract-base eco-extract-changed eco-timing-base-slow eco-timing-base-fast eco-timing-changed-slow eco-timing-changed-fast

# Patched copy of the RTL and, where the change has a tb.patch, of the testbench, with a design description that
# points at them
eco-source:
	@test -n "$(ECO)" && test -f $(ECO)/rtl.patch || { echo "eco: give ECO=<folder that holds rtl.patch>"; exit 1; }
	rm -rf $(ECO_DIR)/source
	mkdir -p $(ECO_DIR)/source
	cp -r rtl tb $(ECO_DIR)/source/
	patch -p1 --no-backup-if-mismatch -d $(ECO_DIR)/source < $(ECO)/rtl.patch
	if [ -f $(ECO)/tb.patch ]; then patch -p1 --no-backup-if-mismatch -d $(ECO_DIR)/source < $(ECO)/tb.patch; fi
	$(PYTHON) scripts/eco_design.py --design design.json --source $(ECO_DIR)/source \
		$(if $(wildcard $(ECO)/tb.patch),--bench) > $(ECO_DIR)/design.json

# Changed RTL through the same synthesis as the base
eco-synth: eco-source
	$(MAKE) --no-print-directory synth-netlist SYNTH_DIR=$(ECO_DIR)/synth SYNTH_FILES="$(ECO_SOURCES)"

# Cones that changed, mapped onto the nearest spares
eco-patch: eco-synth
	@test -f $(FLOW_RESULTS)/6_final.def || { echo "eco: no base layout at $(FLOW_RESULTS), run make gds first"; exit 1; }
	$(PYTHON) scripts/eco_patch.py --base-netlist $(FLOW_RESULTS)/6_final.v --base-def $(FLOW_RESULTS)/6_final.def \
		--new-netlist $(ECO_DIR)/synth/pbu.v --liberty $$(cat $(ECO_DIR)/synth/liberty.txt) --reach $(ECO_REACH) \
		--work $(ECO_DIR)/patch $(ECO_MAP_ARGS)

# The base layout with the patch, its changed nets routed again, as a flow variant of its own
eco-layout: eco-patch
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_base.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_eco_base.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(call eco_step,route,ECO_PATCH=$(abspath $(ECO_DIR)/patch/patch.tcl) $(ECO_FLOW_MAKE) run \
		RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco)
	@grep -h "^eco:\|violations" $(ECO_LOGS)/step_route.log | tail -6
	$(call eco_step,final,$(ECO_FLOW_MAKE) do-6_final.sdc do-6_report)
	$(call eco_step,gds,$(ECO_FLOW_MAKE) do-gds)
	$(call eco_step,gds_pins,$(or $(PYTHON_EXE),python3) scripts/gds_pins.py $(ECO_RESULTS)/6_final.gds)

# Extract and time both layouts in the open tool that sign-off runs, each corner in a session of its own. The router's
# extraction reads more capacitance than sign-off's, and its timer differs on some cells, which put a changed path 19 ps
# short of sign-off's figure. Run these with make -j, one thread a session.
OPENROAD_TIMING ?= $(shell command -v openroad)
ECO_OPEN_MAKE = $(ECO_FLOW_MAKE) OPENROAD_EXE=$(OPENROAD_TIMING) NUM_CORES=1 run
ECO_BASE_TIMING = $(ECO_RESULTS)/6_timing_base
ECO_CHANGED_TIMING = $(ECO_RESULTS)/6_timing_changed
ECO_TIMING_REPORTS = $(ECO_REPORTS)/6_timing_changed_slow.rpt $(ECO_REPORTS)/6_timing_changed_fast.rpt

eco-extract-base:
	$(call eco_step,extract_base,ECO_DEF=$(FLOW_RESULTS)/6_final.def ECO_TIMING_ODB=$(ECO_BASE_TIMING).odb \
		ECO_SPEF=$(ECO_BASE_TIMING).spef $(ECO_OPEN_MAKE) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_4_extract_base)

eco-extract-changed:
	$(call eco_step,extract_changed,ECO_DEF=$(ECO_RESULTS)/6_final.def ECO_TIMING_ODB=$(ECO_CHANGED_TIMING).odb \
		ECO_SPEF=$(ECO_CHANGED_TIMING).spef $(ECO_OPEN_MAKE) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_4_extract_changed)

# Time one layout at one corner: the layout, the corner
eco_time = $(call eco_step,timing_$(1)_$(2),ECO_ROLE=$(1) ECO_CORNER=$(2) ECO_TIMING_ODB=$(ECO_RESULTS)/6_timing_$(1).odb \
	ECO_SPEF=$(ECO_RESULTS)/6_timing_$(1).spef ECO_REPORT=$(ECO_REPORTS)/6_timing_$(1)_$(2).rpt $(ECO_OPEN_MAKE) \
	RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=6_5_timing_$(1)_$(2))

eco-timing-base-slow eco-timing-base-fast: eco-timing-base-%: eco-extract-base
	$(call eco_time,base,$*)

eco-timing-changed-slow eco-timing-changed-fast: eco-timing-changed-%: eco-extract-changed
	$(call eco_time,changed,$*)

# Slack before and after the change at both corners. Repair may not resize or add cells, so a miss stops here.
eco-timing: eco-timing-base-slow eco-timing-base-fast eco-timing-changed-slow eco-timing-changed-fast
	@echo "eco: base layout" && grep -h "worst slack" $(ECO_REPORTS)/6_timing_base_slow.rpt $(ECO_REPORTS)/6_timing_base_fast.rpt
	@echo "eco: changed layout" && grep -h "worst slack\|changed paths: none" $(ECO_TIMING_REPORTS)
	@if grep -q "worst slack *-" $(ECO_TIMING_REPORTS); then \
		echo "eco: the change misses timing, and the stage may take only spares to mend it"; exit 1; fi

eco:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory eco-layout && $(MAKE) --no-print-directory -j 4 eco-timing; status=$$?; \
	echo "eco: $(ECO_NAME) took $$(( $$(date +%s) - start )) s"; exit $$status

# Sign-off of a changed layout against its base, with the checks that judge the layout
ECO_LOGIC_CHECKS := lock,size,structure,crossings,frozen,equiv,rtl
ECO_LAYOUT_CHECKS := placement,macros,grid,routing,antenna,power,ir,drc,lvs
ECO_TIMING_CHECKS := corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
ECO_CHECKS ?= $(ECO_LOGIC_CHECKS),$(ECO_LAYOUT_CHECKS),$(ECO_TIMING_CHECKS)
eco-signoff:
	signoff run signoff/pbu_eco.toml -D eco=$(ECO_NAME) --only $(ECO_CHECKS) -j $(SIGNOFF_THREADS) \
		--out $(BUILD)/signoff/pbu_eco_$(ECO_NAME)

# The release's metal-only revision, built on the base layout by the ECO stage
RELEASE_ECO ?= eco/revision_2
RELEASE_ECO_NAME = $(notdir $(abspath $(RELEASE_ECO)))
RELEASE_ECO_CONFIG ?= signoff/pbu_$(RELEASE_ECO_NAME).toml
RELEASE_ECO_RESULTS = $(FLOW_BUILD)/results/asap7/pbu/eco_$(RELEASE_ECO_NAME)
RELEASE_ECO_SOURCE = $(BUILD)/eco/$(RELEASE_ECO_NAME)/source

.PHONY: scan-shift-eco xcheck-eco floorplan-check-eco spare-record-eco check-withdrawn-eco

# Flush every chain of the revision's netlist, with the base's chain order
scan-shift-eco:
	@test -f $(RELEASE_ECO_RESULTS)/6_final.v || { echo "scan shift: no netlist at $(RELEASE_ECO_RESULTS)"; exit 1; }
	$(subst $(FINAL_NETLIST),$(RELEASE_ECO_RESULTS)/6_final.v,$(SCAN_SHIFT)) --work $(SCAN_SHIFT_DIR)/$(RELEASE_ECO_NAME)

# Four-state reset check of the revision's patched RTL
xcheck-eco:
	@test -d $(RELEASE_ECO_SOURCE)/rtl || { echo "xcheck: no patched copy at $(RELEASE_ECO_SOURCE)"; exit 1; }
	$(MAKE) --no-print-directory xcheck BENCH_DIR=$(BUILD)/bench_$(RELEASE_ECO_NAME) \
		BENCH_DESIGN="$(RELEASE_ECO_SOURCE)/rtl/pbu_pkg.sv $(filter-out %/pbu_pkg.sv,$(sort $(wildcard $(RELEASE_ECO_SOURCE)/rtl/*.sv))) \
		models/fakeram7_128x64.sv models/kit_cells.sv" XCHECK_TB_DIR=$(RELEASE_ECO_SOURCE)/tb

# Floorplan and scan targets on the revision's layout
floorplan-check-eco:
	$(PYTHON) scripts/check_floorplan.py --start $(FLOW_RESULTS)/2_floorplan.def \
		--placed $(RELEASE_ECO_RESULTS)/6_final.def --settings $(FLOW_SETTINGS_FILES)

# What each spare cluster still holds after the revision
spare-record-eco:
	$(SPARE_RECORD_COMMAND) --def $(RELEASE_ECO_RESULTS)/6_final.def --reach $(SPARE_REACH) \
		--out $(FLOW_REPORTS)/spare_cells_$(RELEASE_ECO_NAME).rst

# No withdrawn shape in the revision's RTL, netlists, DEF or GDS
check-withdrawn-eco:
	$(MAKE) --no-print-directory check-withdrawn LAYOUT_RESULTS=$(RELEASE_ECO_RESULTS) \
		CHECK_RTL="$(wildcard $(RELEASE_ECO_SOURCE)/rtl/*.sv)" \
		CHECK_NETLISTS="$(BUILD)/eco/$(RELEASE_ECO_NAME)/synth/pbu.v $(wildcard $(RELEASE_ECO_RESULTS)/*.v)"

.PHONY: views-eco drc-windows-eco

# Views of the release's revision, from its own layout
views-eco:
	@test -f $(RELEASE_ECO_RESULTS)/6_final.def || { echo "views: no layout at $(RELEASE_ECO_RESULTS)"; exit 1; }
	$(MAKE) --no-print-directory views VIEW_RESULTS=$(RELEASE_ECO_RESULTS) VIEWS_DIR=$(BUILD)/views_$(RELEASE_ECO_NAME)

# The same for the nets that an ECO routed again, as its routing step listed them, on the ECO's own layout
drc-windows-eco:
	@test -n "$(ECO)" || { echo "drc windows: give ECO=<folder of the change>"; exit 1; }
	@test -f $(ECO_RESULTS)/eco_nets.txt || { echo "drc windows: no list of changed nets at $(ECO_RESULTS)"; exit 1; }
	@logged=$$(sed -n 's/^eco: \([0-9]*\) nets changed,.*/\1/p' $(ECO_LOGS)/6_eco.log); \
	listed=$$(grep -c . $(ECO_RESULTS)/eco_nets.txt); \
	test -n "$$logged" || { echo "drc windows: no count of changed nets in $(ECO_LOGS)/6_eco.log"; exit 1; }; \
	test "$$logged" -eq "$$listed" || { echo "drc windows: the list names $$listed nets, the log $$logged"; exit 1; }; \
	echo "drc windows: $$listed nets from the routing step's list"
	$(DRC_WINDOWS_LAYOUT) --def $(ECO_RESULTS)/6_final.def --nets $(ECO_RESULTS)/eco_nets.txt $(DRC_DRAWS)
