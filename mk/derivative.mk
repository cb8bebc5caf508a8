# Products built beside the 12-entry base, each a base of its own

# A product is a folder that holds config.mk, the layout settings that differ from the base's, and the patches that
# make applies to copies of rtl/ and tb/. Every product is built from those copies in a build
# folder of its own, with its own entry count, constraints of each mode and core clock period. What a product leaves
# unset below is the base's.
DERIVATIVES := w16 f1250

# The 16-entry derivative of release 1.4, in an outline of its own
w16_FOLDER := derivatives/pbu_w16
w16_ENTRIES := 16
w16_PATCHES := rtl.patch tb.patch

# The 1.25 GHz speed grade of the 12-entry block, a drop-in in its outline and pins. Its floorplan check holds die and
# core to the base's settings and reports starting utilization beside the base's 56.00%, in place of the 56% band.
f1250_FOLDER := derivatives/pbu_f1250
f1250_ENTRIES := 12
f1250_PATCHES :=
f1250_SDC_FUNC := constraints/pbu_f1250_func.sdc
f1250_SDC_SHIFT := constraints/pbu_f1250_shift.sdc
f1250_PERIOD_NS := 0.800
f1250_FLOORPLAN_ARGS := --drop-in flow/config.mk --drop-in-utilization 56.00
f1250_PINS := signoff/pbu_pins.txt

# The base's constraints and period where a product sets none
$(foreach product,$(DERIVATIVES),\
	$(eval $(product)_SDC_FUNC ?= constraints/pbu_func.sdc)\
	$(eval $(product)_SDC_SHIFT ?= constraints/pbu_shift.sdc)\
	$(eval $(product)_PERIOD_NS ?= 0.941)\
	$(eval $(product)_FLOORPLAN_ARGS ?=))

# Names kept from release 1.4, which had one product
DERIVATIVE_VARIANT ?= w16
DERIVATIVE_CONFIG ?= signoff/pbu_$(DERIVATIVE_VARIANT).toml

# Each product's build folders, results and sign-off configuration
product_dir = $(BUILD)/$(1)
product_source = $(BUILD)/$(1)/source
product_results = $(FLOW_BUILD)/results/asap7/pbu/$(1)
product_config = signoff/pbu_$(1).toml
product_design = $(call product_source,$(1))/rtl/pbu_pkg.sv \
	$(filter-out %/pbu_pkg.sv,$(sort $(wildcard $(call product_source,$(1))/rtl/*.sv))) models/fakeram7_128x64.sv models/kit_cells.sv

# The rules below are expanded where this file is read, before the includes that set the build's threads, folders
# and programs, so every such variable in them is written to expand when the rule runs.

# Run make again with the product's entry count, netlist, constraints, period, build folders, flow variant and settings,
# so that no rule of the product reads the base's WINDOW_ENTRIES, constraints or period
product_make = $(MAKE) --no-print-directory WINDOW_ENTRIES=$($(1)_ENTRIES) \
	SYNTH_DIR=$(call product_dir,$(1))/synth SYNTH_FILES="$(addprefix $(call product_source,$(1))/,$(SYNTH_FILES))" \
	SYNTH_SDC=$($(1)_SDC_FUNC) EQUIV_DIR=$(call product_dir,$(1))/eq \
	FLOW_VARIANT=$(1) FLOW_CONFIG=$(CURDIR)/$($(1)_FOLDER)/config.mk FLOW_SDC=$(CURDIR)/$($(1)_SDC_FUNC) \
	FLOW_NETLIST=$(call product_dir,$(1))/synth/pbu.v FLOW_KEYS=$(FLOW_BUILD)/keys_$(1) \
	SIGNOFF_CONFIG=$(call product_config,$(1)) SCAN_SHIFT_DIR=$(BUILD)/flow/scan_shift_$(1) \
	BENCH_DIR=$(BUILD)/bench_$(1) BENCH_PERIOD_NS=$($(1)_PERIOD_NS) \
	VIEW_SDC_FUNC=$($(1)_SDC_FUNC) VIEW_SDC_SHIFT=$($(1)_SDC_SHIFT) DERIVATIVE_BUILD=1

define product_rules
.PHONY: $(1)-source $(1)-synth $(1)-equiv $(1)-equiv-placed $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route \
	$(1)-final $(1)-gds $(1)-picture $(1)-picture-final $(1)-bench $(1)-scan-shift $(1)-scan-shift-test $(1)-xcheck \
	$(1)-slvt-share-final $(1)-floorplan-check $(1)-floorplan-check-final $(1)-clock-report $(1)-spare-record \
	$(1)-spare-record-placed $(1)-check-withdrawn $(1)-hold-buffer-report $(1)-signoff $(1)-signoff-record \
	$(1)-signoff-build $(1)-slack-profile $(1)-pins $(1)-port-hold-report views-$(1)

# Patched copies of the RTL and the testbench, with a design description that points at them and gives the product's
# period and constraints. The copies are made in a scratch folder and only files whose content changed replace those
# of the last build, so that synthesis redoes only when a source changed.
$(1)-source:
	@for patch in $($(1)_PATCHES); do test -f $($(1)_FOLDER)/$$$$patch || { echo "derivative: $($(1)_FOLDER) lacks $$$$patch"; exit 1; }; done
	@rm -rf $$(call product_dir,$(1))/scratch && mkdir -p $$(call product_dir,$(1))/scratch $$(call product_source,$(1))
	@cp -r rtl tb $$(call product_dir,$(1))/scratch/
	@for step in $(addprefix $($(1)_FOLDER)/,$($(1)_PATCHES)); do \
		patch -p1 --no-backup-if-mismatch -s -d $$(call product_dir,$(1))/scratch < $$$$step || { echo "derivative: $$$$step does not apply"; exit 1; }; \
	done
	@rsync -rc --delete $$(call product_dir,$(1))/scratch/ $$(call product_source,$(1))/
	@rm -rf $$(call product_dir,$(1))/scratch
	@$$(PYTHON) scripts/eco_design.py --design design.json --source $$(call product_source,$(1)) --bench \
		--period-ns $($(1)_PERIOD_NS) --sdc $($(1)_SDC_FUNC) > $$(call product_dir,$(1))/design.json.new
	@cmp -s $$(call product_dir,$(1))/design.json.new $$(call product_dir,$(1))/design.json && rm $$(call product_dir,$(1))/design.json.new \
		|| mv $$(call product_dir,$(1))/design.json.new $$(call product_dir,$(1))/design.json
	@echo "derivative: $(notdir $($(1)_FOLDER)) sources in $$(call product_source,$(1)), WINDOW_ENTRIES=$($(1)_ENTRIES)"
	@echo "derivative: $(notdir $($(1)_FOLDER)) clock period $($(1)_PERIOD_NS) ns, constraints $($(1)_SDC_FUNC) and $($(1)_SDC_SHIFT)"

# Synthesis and equivalence at the product's entry count and clock, each in a folder of its own
$(1)-synth: $(1)-source
	$$(call product_make,$(1)) synth

$(1)-equiv: $(1)-synth
	$$(call product_make,$(1)) equiv

$(1)-equiv-placed: $(1)-place
	$$(call product_make,$(1)) equiv-placed PLACED_DEF=$$(call product_results,$(1))/3_place.def

# Layout stages, each redone when its inputs or the product's settings change
$(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-gds $(1)-picture $(1)-picture-final: $(1)-%: $(1)-synth
	$$(call product_make,$(1)) $$*

# The testbench on the patched copies, at the product's clock period
$(1)-bench: $(1)-source
	$$(call product_make,$(1)) bench BENCH_DESIGN="$$(call product_design,$(1))" BENCH_FILES="$(addprefix $$(call product_source,$(1))/,$(BENCH_FILES))"

# The base run's own steps on the product's final layout
$(1)-scan-shift $(1)-scan-shift-test $(1)-slvt-share-final $(1)-floorplan-check-final $(1)-clock-report $(1)-spare-record \
$(1)-hold-buffer-report $(1)-port-hold-report: $(1)-%:
	@test -f $$(call product_results,$(1))/6_final.def || { echo "derivative: no final layout at $$(call product_results,$(1))"; exit 1; }
	$$(call product_make,$(1)) $$* FLOORPLAN_ARGS="$($(1)_FLOORPLAN_ARGS)"

$(1)-floorplan-check $(1)-spare-record-placed $(1)-slack-profile: $(1)-%:
	@test -f $$(call product_results,$(1))/3_place.def || { echo "derivative: no placed layout at $$(call product_results,$(1))"; exit 1; }
	$$(call product_make,$(1)) $$* FLOORPLAN_ARGS="$($(1)_FLOORPLAN_ARGS)"

# Four-state reset check of the product's RTL, with its own copy of the check's testbench
$(1)-xcheck: $(1)-source
	$$(call product_make,$(1)) xcheck BENCH_DESIGN="$$(call product_design,$(1))" XCHECK_TB_DIR=$$(call product_source,$(1))/tb

# No withdrawn shape in the product's RTL, netlists, DEF or GDS
$(1)-check-withdrawn: $(1)-source
	$$(call product_make,$(1)) check-withdrawn LAYOUT_RESULTS=$$(call product_results,$(1)) \
		CHECK_RTL="$$(wildcard $$(call product_source,$(1))/rtl/*.sv)" \
		CHECK_NETLISTS="$$(call product_dir,$(1))/synth/pbu.v $$(wildcard $$(call product_results,$(1))/*.v)" \
		CHECK_DEFS="$$(wildcard $$(call product_results,$(1))/*.def)" CHECK_GDS="$$(wildcard $$(call product_results,$(1))/*.gds)"

# Sign-off of the product in full, and the same run with the figures recorded
$(1)-signoff:
	signoff run $$(call product_config,$(1)) -j $$(SIGNOFF_THREADS) $$(SIGNOFF_FLAGS)

$(1)-signoff-record:
	signoff run $$(call product_config,$(1)) -j $$(SIGNOFF_THREADS) --record --out $(BUILD)/signoff/pbu_$(1)_record

# Synthesize the product again and rebuild its layout from nothing, through to the merged layout
$(1)-signoff-build:
	rm -rf $$(call product_dir,$(1))/synth $$(call product_results,$(1)) $$(FLOW_BUILD)/logs/asap7/pbu/$(1) \
		$$(FLOW_BUILD)/reports/asap7/pbu/$(1) $$(FLOW_BUILD)/objects/asap7/pbu/$(1) $$(FLOW_BUILD)/keys_$(1)
	$(MAKE) --no-print-directory $(1)-gds

# Hand-off views from the product's own layout and constraints. They belong to that product alone.
views-$(1):
	@test -f $$(call product_results,$(1))/6_final.def || { echo "views: no layout at $$(call product_results,$(1))"; exit 1; }
	$$(call product_make,$(1)) views VIEW_RESULTS=$$(call product_results,$(1)) VIEWS_DIR=$(BUILD)/views_$(1)
	$(if $($(1)_PINS),$$(call product_make,$(1)) pins-check pins-check-test VIEWS_DIR=$(BUILD)/views_$(1) BLOCK_PINS=$($(1)_PINS))

# The abstract alone, held to the pins of the block whose place the product takes
$(1)-pins:
	@test -n "$($(1)_PINS)" || { echo "pins check: $(1) takes no other block's pins"; exit 1; }
	@test -f $$(call product_results,$(1))/6_final.def || { echo "pins check: no layout at $$(call product_results,$(1))"; exit 1; }
	$$(call product_make,$(1)) $(BUILD)/views_$(1)/pbu.lef pins-check pins-check-test VIEW_RESULTS=$$(call product_results,$(1)) \
		VIEWS_DIR=$(BUILD)/views_$(1) BLOCK_PINS=$($(1)_PINS)
endef

$(foreach product,$(DERIVATIVES),$(eval $(call product_rules,$(product))))
