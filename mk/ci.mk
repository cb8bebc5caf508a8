# Continuous integration

CI_DIR ?= $(BUILD)/ci
SIGNOFF_CONFIG := signoff/pbu.toml
CI_PLACED_DEF := $(BUILD)/flow/results/asap7/pbu/base/3_place.def

.PHONY: ci ci-bench ci-mutants ci-early ci-revision ci-w16-bench ci-w16-early

# Bench, coverage, locked limits and goals
# The die area among the goals is read from the placed layout, which has the frozen outline, so this step runs
# after placement.
ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,placement,goals -D layout=$(CI_PLACED_DEF) \
		--out $(CI_DIR)/signoff_bench

# Mutants of the RTL against the bench
ci-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(CI_DIR)/signoff_mutants

# Bench of the release's revision on its patched copies of the RTL and the testbench, so that the patches keep
# applying to the base
CI_ECO ?= eco/revision_2
ci-revision:
	$(MAKE) --no-print-directory eco-source ECO=$(CI_ECO)
	signoff run signoff/pbu_$(notdir $(CI_ECO)).toml --only design,bench --out $(CI_DIR)/signoff_$(notdir $(CI_ECO))

# Bench, coverage, locked limits and goals of the 16-entry derivative, on its patched copies and its placed layout.
# The path is expanded late, because the derivative's settings come from an include read after this one.
CI_W16_PLACED_DEF = $(BUILD)/flow/results/asap7/pbu/$(DERIVATIVE_VARIANT)/3_place.def
ci-w16-bench:
	$(MAKE) --no-print-directory w16-source
	signoff run $(DERIVATIVE_CONFIG) --only lock,design,bench,coverage,placement,goals -D layout=$(CI_W16_PLACED_DEF) \
		--out $(CI_DIR)/signoff_$(DERIVATIVE_VARIANT)_bench

# Constraints and taps of the derivative's placed layout
ci-w16-early:
	signoff run $(DERIVATIVE_CONFIG) --early $(CI_W16_PLACED_DEF) --out $(CI_DIR)/signoff_$(DERIVATIVE_VARIANT)_early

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
		"revision_bench=$(MAKE) --no-print-directory ci-revision" \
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
		"early_$(DERIVATIVE_VARIANT)=$(MAKE) --no-print-directory ci-w16-early"
