# Equivalence of the netlists with the RTL

SYNTH_DIR ?= $(BUILD)/synth
EQUIV_DIR ?= $(BUILD)/eq
EQUIV_THREADS ?= 4
PLACED_DEF ?= $(BUILD)/flow/results/asap7/pbu/base/3_place.def
PLACED_NETLIST ?= $(EQUIV_DIR)/placed_netlist.v
EQUIV_ENV = EQUIV_DIR=$(EQUIV_DIR) FILE_LIST=$(SYNTH_DIR)/files.txt LIBERTY_LIST=$(SYNTH_DIR)/liberty.txt \
    HINTS=$(SYNTH_DIR)/hints WINDOW_ENTRIES=$(WINDOW_ENTRIES) THREADS=$(EQUIV_THREADS)

.PHONY: equiv equiv-placed

# Synthesized netlist against the RTL
equiv: $(SYNTH_DIR)/pbu.v
	$(EQUIV_ENV) tools/$(EQUIV_TOOL)/prove.sh synth $(SYNTH_DIR)/pbu.v

# Placed netlist against the RTL, scan held off and its outputs left out
equiv-placed: $(SYNTH_DIR)/pbu.v $(PLACED_NETLIST)
	$(EQUIV_ENV) tools/$(EQUIV_TOOL)/prove.sh placed $(PLACED_NETLIST) scan

# Netlist of the placed layout
$(EQUIV_DIR)/placed_netlist.v: $(PLACED_DEF) scripts/def_netlist.tcl
	@mkdir -p $(@D)
	LAYOUT_DEF=$< NETLIST=$@ openroad -no_init -exit scripts/def_netlist.tcl > $(EQUIV_DIR)/placed_netlist.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/placed_netlist.log; exit 1; }
