# Continuous integration

CI_DIR ?= $(BUILD)/ci
SIGNOFF_CONFIG := signoff/pbu.toml
CI_PLACED_DEF := $(BUILD)/flow/results/asap7/pbu/base/3_place.def

.PHONY: ci ci-bench ci-mutants ci-early ci-f1250-floorplan-case

# Bench, coverage, locked limits and goals
# The die area among the goals is read from the placed layout, which has the frozen outline, so this step runs
# after placement.
ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,placement,goals -D layout=$(CI_PLACED_DEF) \
		--out $(CI_DIR)/signoff_bench

# Mutants of the RTL against the bench
ci-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(CI_DIR)/signoff_mutants

# Bench, coverage, locked limits and goals of each product beside the base, on its patched copies and its placed
# layout, and the constraints and taps of that layout. The paths are expanded late, because the products' settings
# come from an include read after this one.
.PHONY: $(foreach product,w16 f1250,ci-$(product)-bench ci-$(product)-early)
ci-w16-bench ci-f1250-bench: ci-%-bench:
	$(MAKE) --no-print-directory $*-source
	signoff run signoff/pbu_$*.toml --only lock,design,bench,coverage,placement,goals \
		-D layout=$(BUILD)/flow/results/asap7/pbu/$*/3_place.def --out $(CI_DIR)/signoff_$*_bench

ci-w16-early ci-f1250-early: ci-%-early:
	signoff run signoff/pbu_$*.toml --early $(BUILD)/flow/results/asap7/pbu/$*/3_place.def --out $(CI_DIR)/signoff_$*_early

# The speed grade's floorplan check on an outline that is not the block's
ci-f1250-floorplan-case:
	@if $(MAKE) --no-print-directory f1250-floorplan-check f1250_FLOORPLAN_ARGS="--drop-in derivatives/pbu_w16/config.mk \
		--drop-in-utilization 55.89" > $(CI_DIR)/f1250_floorplan_case.log 2>&1; then \
		echo "floorplan check passed the speed grade against another outline"; exit 1; fi
	@grep "^FAIL: \(die\|core\|DIE_AREA\|CORE_AREA\)" $(CI_DIR)/f1250_floorplan_case.log \
		|| { tail -20 $(CI_DIR)/f1250_floorplan_case.log; echo "floorplan check missed the changed outline"; exit 1; }
	@echo "floorplan check fails on the speed grade held to another outline, as it should"

# Constraints and taps of the placed layout
ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(CI_PLACED_DEF) --out $(CI_DIR)/signoff_early

# Every step, each judged alone
ci:
	CI_LOG_DIR=$(CI_DIR) scripts/ci_steps.sh \
		"mutants=$(MAKE) --no-print-directory ci-mutants" \
		"withdrawn_case=$(MAKE) --no-print-directory check-withdrawn-case" \
		"slvt_cases=$(MAKE) --no-print-directory slvt-share-cases" \
		"floorplan_case=$(MAKE) --no-print-directory floorplan-check-test" \
		"views_case=$(MAKE) --no-print-directory views-check-test" \
		"xcheck_case=$(MAKE) --no-print-directory xcheck-test" \
		"synthesis=$(MAKE) --no-print-directory synth" \
		"placement=$(MAKE) --no-print-directory place" \
		"bench=$(MAKE) --no-print-directory ci-bench" \
		"drc_windows_case=$(MAKE) --no-print-directory drc-windows-nets-test" \
		"flow_checks_case=$(MAKE) --no-print-directory flow-check-test" \
		"clock_report_case=$(MAKE) --no-print-directory clock-report-test" \
		"floorplan=$(MAKE) --no-print-directory floorplan-check" \
		"spares=$(MAKE) --no-print-directory spare-record-placed" \
		"spares_case=$(MAKE) --no-print-directory spare-record-test" \
		"equivalence=$(MAKE) --no-print-directory equiv-placed" \
		"early=$(MAKE) --no-print-directory ci-early" \
		"withdrawn=$(MAKE) --no-print-directory check-withdrawn" \
		"synthesis_$(DERIVATIVE_VARIANT)=$(MAKE) --no-print-directory w16-synth" \
		"placement_$(DERIVATIVE_VARIANT)=$(MAKE) --no-print-directory w16-place" \
		"bench_$(DERIVATIVE_VARIANT)=$(MAKE) --no-print-directory ci-w16-bench" \
		"floorplan_$(DERIVATIVE_VARIANT)=$(MAKE) --no-print-directory w16-floorplan-check" \
		"spares_$(DERIVATIVE_VARIANT)=$(MAKE) --no-print-directory w16-spare-record-placed" \
		"equivalence_$(DERIVATIVE_VARIANT)=$(MAKE) --no-print-directory w16-equiv-placed" \
		"early_$(DERIVATIVE_VARIANT)=$(MAKE) --no-print-directory ci-w16-early" \
		"synthesis_f1250=$(MAKE) --no-print-directory f1250-synth" \
		"placement_f1250=$(MAKE) --no-print-directory f1250-place" \
		"bench_f1250=$(MAKE) --no-print-directory ci-f1250-bench" \
		"floorplan_f1250=$(MAKE) --no-print-directory f1250-floorplan-check" \
		"floorplan_case_f1250=$(MAKE) --no-print-directory ci-f1250-floorplan-case" \
		"spares_f1250=$(MAKE) --no-print-directory f1250-spare-record-placed" \
		"equivalence_f1250=$(MAKE) --no-print-directory f1250-equiv-placed" \
		"early_f1250=$(MAKE) --no-print-directory ci-f1250-early"
