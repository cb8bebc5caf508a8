# Top-level testbench in Verilator and in the simulator

BENCH_DIR ?= $(BUILD)/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 0.941
BENCH_SEED ?= 1
BENCH_DESIGN ?= rtl/pbu_pkg.sv $(filter-out rtl/pbu_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
	models/fakeram7_128x64.sv models/kit_cells.sv
BENCH_FILES := $(shell cat tb/bench.f)
BENCH_RUNS ?= workload config rebind timeout reset_core reset_apb errors contention backpressure random:seed=1 \
	random:seed=2 capture

.PHONY: bench bench-sim xcheck xcheck-test

# File lists, rewritten only when they change
$(BENCH_DIR)/files.f: $(BENCH_DESIGN) $(BENCH_FILES) tb/bench.f mk/bench.mk
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_DESIGN) $(BENCH_FILES) > $@

XCHECK_TB_DIR ?= tb
$(BENCH_DIR)/xcheck.f: $(BENCH_DESIGN) $(XCHECK_TB_DIR)/pbu_ref_model.sv $(XCHECK_TB_DIR)/pbu_xcheck_tb.sv mk/bench.mk
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_DESIGN) $(XCHECK_TB_DIR)/pbu_ref_model.sv $(XCHECK_TB_DIR)/pbu_xcheck_tb.sv > $@

# Build the bench once in Verilator
$(BENCH_DIR)/verilator/pbu_tb: $(BENCH_DIR)/files.f
	@echo "bench: building in Verilator"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(BENCH_THREADS) --top-module pbu_tb \
		-Mdir $(BENCH_DIR)/verilator -f $< -o pbu_tb > $(BENCH_DIR)/verilator.log 2>&1 \
		|| { grep -E '%Error' $(BENCH_DIR)/verilator.log | head -20; echo "bench: build failed"; exit 1; }

# Every run in Verilator, four at a time
bench: $(BENCH_DIR)/verilator/pbu_tb
	@BENCH_DIR=$(BENCH_DIR) BENCH_PERIOD_NS=$(BENCH_PERIOD_NS) BENCH_THREADS=$(BENCH_THREADS) \
		tb/run_bench.sh verilator $(BENCH_RUNS)

# Every run in the simulator, in four states
bench-sim: $(BENCH_DIR)/files.f
	@BENCH_DIR=$(BENCH_DIR) BENCH_PERIOD_NS=$(BENCH_PERIOD_NS) BENCH_THREADS=$(BENCH_THREADS) \
		BENCH_SIM="$(call sim_command,$(BENCH_DIR)/files.f,pbu_tb,$(BENCH_SEED))" \
		tb/run_bench.sh sim $(BENCH_RUNS)

# No control output unknown after reset, in four states
xcheck: $(BENCH_DIR)/xcheck.f
	@echo "xcheck: four-state reset check"
	@$(call sim_command,$(BENCH_DIR)/xcheck.f,pbu_xcheck_tb,$(BENCH_SEED)) \
		> $(BENCH_DIR)/xcheck.log 2>&1; status=$$?; tail -5 $(BENCH_DIR)/xcheck.log; \
		if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(BENCH_DIR)/xcheck.log)" = "XCHECK PASS" ]; then \
			echo "xcheck: pass"; else echo "xcheck: FAIL, see $(BENCH_DIR)/xcheck.log"; exit 1; fi

# Show the four-state check failing on a stand-in whose lane readies have no reset
XCHECK_BAD := tests/cases/xcheck_unreset_pbu.sv
xcheck-test:
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(XCHECK_BAD) tb/pbu_ref_model.sv tb/pbu_xcheck_tb.sv > $(BENCH_DIR)/xcheck_bad.f
	@if $(call sim_command,$(BENCH_DIR)/xcheck_bad.f,pbu_xcheck_tb,$(BENCH_SEED)) \
		> $(BENCH_DIR)/xcheck_bad.log 2>&1; then echo "xcheck passed the unreset stand-in"; exit 1; fi
	@grep -q "^XCHECK: req_in_ready is unknown" $(BENCH_DIR)/xcheck_bad.log || { tail -20 $(BENCH_DIR)/xcheck_bad.log; \
		echo "xcheck missed the unreset ready"; exit 1; }
	@grep -m 2 "^XCHECK" $(BENCH_DIR)/xcheck_bad.log
	@echo "xcheck fails on the unreset stand-in, as it should"
