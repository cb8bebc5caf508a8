# The 16-entry derivative: revision 2's function at WINDOW_ENTRIES = 16, a base of its own in its own outline

# A derivative is a folder that holds rtl.patch and tb.patch, made against revision 2's patched copies, and config.mk,
# the layout settings that differ from the base's. Make applies revision 2's patches and then the derivative's to
# copies of rtl/ and tb/, and builds everything from those copies in a build folder of its own.
DERIVATIVE ?= derivatives/pbu_w16
DERIVATIVE_NAME = $(notdir $(abspath $(DERIVATIVE)))
DERIVATIVE_ENTRIES ?= 16
DERIVATIVE_REVISION ?= eco/revision_2
DERIVATIVE_VARIANT ?= w16
DERIVATIVE_DIR = $(BUILD)/$(DERIVATIVE_VARIANT)
DERIVATIVE_SOURCE = $(DERIVATIVE_DIR)/source
DERIVATIVE_SOURCES = $(addprefix $(DERIVATIVE_SOURCE)/,$(SYNTH_FILES))
DERIVATIVE_CONFIG ?= signoff/pbu_$(DERIVATIVE_VARIANT).toml

# Every rule of the derivative runs make again with the derivative's entry count, netlist, build folders, flow
# variant and settings, so that no rule of the derivative reads the base's WINDOW_ENTRIES of 12.
DERIVATIVE_MAKE = $(MAKE) --no-print-directory WINDOW_ENTRIES=$(DERIVATIVE_ENTRIES) \
	SYNTH_DIR=$(DERIVATIVE_DIR)/synth SYNTH_FILES="$(DERIVATIVE_SOURCES)" EQUIV_DIR=$(DERIVATIVE_DIR)/eq \
	FLOW_VARIANT=$(DERIVATIVE_VARIANT) FLOW_CONFIG=$(CURDIR)/$(DERIVATIVE)/config.mk \
	FLOW_NETLIST=$(DERIVATIVE_DIR)/synth/pbu.v FLOW_KEYS=$(FLOW_BUILD)/keys_$(DERIVATIVE_VARIANT) \
	SIGNOFF_CONFIG=$(DERIVATIVE_CONFIG) SCAN_SHIFT_DIR=$(BUILD)/flow/scan_shift_$(DERIVATIVE_VARIANT) \
	BENCH_DIR=$(BUILD)/bench_$(DERIVATIVE_VARIANT) DERIVATIVE_BUILD=1

.PHONY: w16-source w16-synth w16-equiv w16-floorplan w16-place w16-cts w16-grt w16-route w16-final w16-gds \
	w16-equiv-placed w16-picture w16-picture-final

# Patched copies of the RTL and the testbench, with a design description that points at them. The copies are made
# in a scratch folder and only files whose content changed replace those of the last build, so that synthesis
# redoes only when a source changed.
w16-source:
	@test -f $(DERIVATIVE)/rtl.patch && test -f $(DERIVATIVE)/tb.patch || { echo "derivative: $(DERIVATIVE) lacks its patches"; exit 1; }
	@rm -rf $(DERIVATIVE_DIR)/scratch && mkdir -p $(DERIVATIVE_DIR)/scratch $(DERIVATIVE_SOURCE)
	@cp -r rtl tb $(DERIVATIVE_DIR)/scratch/
	@for step in $(DERIVATIVE_REVISION)/rtl.patch $(DERIVATIVE_REVISION)/tb.patch $(DERIVATIVE)/rtl.patch $(DERIVATIVE)/tb.patch; do \
		patch -p1 --no-backup-if-mismatch -s -d $(DERIVATIVE_DIR)/scratch < $$step || { echo "derivative: $$step does not apply"; exit 1; }; \
	done
	@rsync -rc --delete $(DERIVATIVE_DIR)/scratch/ $(DERIVATIVE_SOURCE)/
	@rm -rf $(DERIVATIVE_DIR)/scratch
	@$(PYTHON) scripts/eco_design.py --design design.json --source $(DERIVATIVE_SOURCE) --bench > $(DERIVATIVE_DIR)/design.json.new
	@cmp -s $(DERIVATIVE_DIR)/design.json.new $(DERIVATIVE_DIR)/design.json && rm $(DERIVATIVE_DIR)/design.json.new \
		|| mv $(DERIVATIVE_DIR)/design.json.new $(DERIVATIVE_DIR)/design.json
	@echo "derivative: $(DERIVATIVE_NAME) sources in $(DERIVATIVE_SOURCE), WINDOW_ENTRIES=$(DERIVATIVE_ENTRIES)"

# Synthesis and equivalence at the derivative's entry count, each in a folder of its own
w16-synth: w16-source
	$(DERIVATIVE_MAKE) synth

w16-equiv: w16-synth
	$(DERIVATIVE_MAKE) equiv

w16-equiv-placed: w16-place
	$(DERIVATIVE_MAKE) equiv-placed PLACED_DEF=$(FLOW_BUILD)/results/asap7/pbu/$(DERIVATIVE_VARIANT)/3_place.def

# Layout stages of the derivative, each redone when its inputs or the derivative's settings change
w16-floorplan w16-place w16-cts w16-grt w16-route w16-final w16-gds w16-picture w16-picture-final: w16-%: w16-synth
	$(DERIVATIVE_MAKE) $*

# The base run's own steps on the derivative
DERIVATIVE_RESULTS = $(FLOW_BUILD)/results/asap7/pbu/$(DERIVATIVE_VARIANT)
DERIVATIVE_BENCH_DESIGN = $(DERIVATIVE_SOURCE)/rtl/pbu_pkg.sv \
	$(filter-out %/pbu_pkg.sv,$(sort $(wildcard $(DERIVATIVE_SOURCE)/rtl/*.sv))) models/fakeram7_128x64.sv models/kit_cells.sv

.PHONY: w16-scan-shift w16-scan-shift-test w16-xcheck w16-slvt-share-final w16-floorplan-check w16-floorplan-check-final \
	w16-clock-report w16-spare-record w16-spare-record-placed w16-check-withdrawn w16-hold-buffer-report

w16-scan-shift w16-scan-shift-test w16-slvt-share-final w16-floorplan-check-final w16-clock-report w16-spare-record \
w16-hold-buffer-report: w16-%:
	@test -f $(DERIVATIVE_RESULTS)/6_final.def || { echo "derivative: no final layout at $(DERIVATIVE_RESULTS)"; exit 1; }
	$(DERIVATIVE_MAKE) $*

w16-floorplan-check w16-spare-record-placed: w16-%:
	@test -f $(DERIVATIVE_RESULTS)/3_place.def || { echo "derivative: no placed layout at $(DERIVATIVE_RESULTS)"; exit 1; }
	$(DERIVATIVE_MAKE) $*

# Four-state reset check of the derivative's RTL, with its own copy of the check's testbench
w16-xcheck: w16-source
	$(DERIVATIVE_MAKE) xcheck BENCH_DESIGN="$(DERIVATIVE_BENCH_DESIGN)" XCHECK_TB_DIR=$(DERIVATIVE_SOURCE)/tb

# No withdrawn shape in the derivative's RTL, netlists, DEF or GDS
w16-check-withdrawn: w16-source
	$(DERIVATIVE_MAKE) check-withdrawn LAYOUT_RESULTS=$(DERIVATIVE_RESULTS) \
		CHECK_RTL="$(wildcard $(DERIVATIVE_SOURCE)/rtl/*.sv)" \
		CHECK_NETLISTS="$(DERIVATIVE_DIR)/synth/pbu.v $(wildcard $(DERIVATIVE_RESULTS)/*.v)" \
		CHECK_DEFS="$(wildcard $(DERIVATIVE_RESULTS)/*.def)" CHECK_GDS="$(wildcard $(DERIVATIVE_RESULTS)/*.gds)"

# Sign-off of the derivative in full, and the same run with the figures recorded
.PHONY: w16-signoff w16-signoff-record
w16-signoff:
	signoff run $(DERIVATIVE_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

w16-signoff-record:
	signoff run $(DERIVATIVE_CONFIG) -j $(SIGNOFF_THREADS) --record --out $(BUILD)/signoff/pbu_$(DERIVATIVE_VARIANT)_record

# Synthesize the derivative again and rebuild its layout from nothing, through to the merged layout
.PHONY: w16-signoff-build
w16-signoff-build:
	rm -rf $(DERIVATIVE_DIR)/synth $(DERIVATIVE_RESULTS) $(FLOW_BUILD)/logs/asap7/pbu/$(DERIVATIVE_VARIANT) \
		$(FLOW_BUILD)/reports/asap7/pbu/$(DERIVATIVE_VARIANT) $(FLOW_BUILD)/objects/asap7/pbu/$(DERIVATIVE_VARIANT) \
		$(FLOW_BUILD)/keys_$(DERIVATIVE_VARIANT)
	$(MAKE) --no-print-directory w16-gds
