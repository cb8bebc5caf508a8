# Memory macros of the kit

MACRO_DIR ?= $(BUILD)/macros
WITHDRAWN ?= $(MACRO_DIR)/withdrawn.txt
PYTHON ?= python3

# Artefacts searched for withdrawn shapes, whichever exist
CHECK_RTL ?= $(wildcard rtl/*.sv rtl/*.v)
LAYOUT_RESULTS ?= $(BUILD)/flow/results/asap7/pbu/base
CHECK_NETLISTS ?= $(wildcard $(BUILD)/synth/pbu.v $(LAYOUT_RESULTS)/*.v)
CHECK_DEFS ?= $(wildcard $(LAYOUT_RESULTS)/*.def)
CHECK_GDS ?= $(wildcard $(LAYOUT_RESULTS)/*.gds)

.PHONY: macros check-withdrawn check-withdrawn-case

macros: $(WITHDRAWN)

$(WITHDRAWN): scripts/macro_list.py
	$(PYTHON) scripts/macro_list.py --out $(MACRO_DIR)

# Fail on any reference to a withdrawn shape
check-withdrawn: $(WITHDRAWN)
	$(PYTHON) scripts/check_withdrawn.py --withdrawn $(WITHDRAWN) \
	    $(if $(strip $(CHECK_RTL)),--rtl $(CHECK_RTL)) \
	    $(if $(strip $(CHECK_NETLISTS)),--netlist $(CHECK_NETLISTS)) \
	    $(if $(strip $(CHECK_DEFS)),--def $(CHECK_DEFS)) \
	    $(if $(strip $(CHECK_GDS)),--gds $(CHECK_GDS))

# Show the check failing on a netlist that names the withdrawn shape
check-withdrawn-case: $(WITHDRAWN)
	@status=0; $(PYTHON) scripts/check_withdrawn.py --withdrawn $(WITHDRAWN) \
	    --netlist tests/cases/withdrawn_macro.v || status=$$?; \
	if [ $$status -eq 1 ]; then echo "check-withdrawn-case: PASS, the check failed on the bad netlist"; \
	else echo "check-withdrawn-case: FAIL, the check ended with $$status where 1 was due"; exit 1; fi
