# Synthesis

SYNTH_DIR ?= $(BUILD)/synth
SYNTH_THREADS ?= 4
SYNTH_SDC := constraints/pbu_func.sdc
WITHDRAWN ?= $(BUILD)/macros/withdrawn.txt
PYTHON ?= python3

# Kit location for the scripts, where the environment lacks it
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Sources from the design description, else the RTL folder with its package first
SYNTH_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
ifeq ($(strip $(SYNTH_FILES)),)
SYNTH_FILES := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
endif

.PHONY: synth synth-netlist slvt-share slvt-share-cases FORCE

# Netlist, then its SLVT share and withdrawn shapes
synth: synth-netlist $(WITHDRAWN)
	$(PYTHON) scripts/slvt_share.py $(SYNTH_DIR)/pbu.v
	$(PYTHON) scripts/check_withdrawn.py --withdrawn $(WITHDRAWN) --rtl $(SYNTH_FILES) --netlist $(SYNTH_DIR)/pbu.v

synth-netlist: $(SYNTH_DIR)/pbu.v

# Record the file list and the parameter, rewritten only when they change
$(SYNTH_DIR)/files.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(SYNTH_FILES) | cmp -s - $@ || printf '%s\n' $(SYNTH_FILES) > $@

$(SYNTH_DIR)/parameters.txt: FORCE
	@mkdir -p $(@D)
	@echo "WINDOW_ENTRIES=$(WINDOW_ENTRIES)" | cmp -s - $@ || echo "WINDOW_ENTRIES=$(WINDOW_ENTRIES)" > $@

$(SYNTH_DIR)/pbu.v: $(SYNTH_FILES) $(SYNTH_DIR)/files.txt $(SYNTH_DIR)/parameters.txt $(SYNTH_SDC) tools/synth.tcl
	@echo "synthesis: WINDOW_ENTRIES=$(WINDOW_ENTRIES), $(SYNTH_THREADS) threads, into $(SYNTH_DIR)"
	set -o pipefail; $(SYNTH_TOOL) tools/synth.tcl out=$(SYNTH_DIR) file_list=$(SYNTH_DIR)/files.txt \
	    sdc=$(SYNTH_SDC) window_entries=$(WINDOW_ENTRIES) threads=$(SYNTH_THREADS) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Hold the netlist to the SLVT share
slvt-share: $(SYNTH_DIR)/pbu.v
	$(PYTHON) scripts/slvt_share.py $<

# Show the share check failing on bad netlists
slvt-share-cases:
	@for netlist in tests/cases/slvt_over_share.v tests/cases/slvt_unreadable.v; do \
	    if $(PYTHON) scripts/slvt_share.py $$netlist; then \
	        echo "slvt-share-cases: FAIL, the check passed $$netlist"; exit 1; \
	    fi; \
	done; echo "slvt-share-cases: PASS, the check failed on both bad netlists"
