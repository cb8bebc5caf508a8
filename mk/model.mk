# Protocol models

MODEL_OUT := $(BUILD)/model
MODEL_TABLE := model/variants.txt
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 600
MODEL_MAIN := messages pipeline
MODEL_VARIANTS := $(filter-out $(MODEL_MAIN),$(shell awk -F'|' '!/^\#/ && NF {print $$1}' $(MODEL_TABLE)))

.PHONY: model model-tools model-main model-variants

# Check the model checker and compiler
model-tools:
	@command -v rumur > /dev/null || { echo "rumur is missing: install it with 'apt-get install rumur'"; exit 1; }
	@command -v cc > /dev/null || { echo "cc is missing: install it with 'apt-get install gcc'"; exit 1; }

# Run the models, then each design rule switched off
model: model-tools
	@$(MAKE) --no-print-directory model-main
	@$(MAKE) --no-print-directory -j$(MODEL_THREADS) model-variants
	@echo "model: $(words $(MODEL_MAIN) $(MODEL_VARIANTS)) runs as expected"

model-main: $(addprefix $(MODEL_OUT)/,$(addsuffix .outcome,$(MODEL_MAIN)))

model-variants: $(addprefix $(MODEL_OUT)/,$(addsuffix .outcome,$(MODEL_VARIANTS)))

# Main runs use every thread, the variants one each
$(addprefix $(MODEL_OUT)/,$(addsuffix .outcome,$(MODEL_MAIN))): MODEL_RUN_THREADS := $(MODEL_THREADS)
$(MODEL_OUT)/%.outcome: MODEL_RUN_THREADS ?= 1

$(MODEL_OUT)/%.outcome: model/pbu_messages.m model/pbu_completion_pipe.m $(MODEL_TABLE) model/run_model.sh
	@mkdir -p $(MODEL_OUT)
	@set -o pipefail; sh model/run_model.sh $* $(MODEL_TABLE) $(MODEL_OUT) $(MODEL_RUN_THREADS) $(MODEL_TIME_LIMIT) | tee $@.tmp
	@mv $@.tmp $@
