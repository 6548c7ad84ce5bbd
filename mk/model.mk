# Murphi models of the request and grant protocol, run outside CI

MODEL_DIR := $(BUILD)/model
MODELS := protocol sched_pipeline
MODEL_THREADS ?= 8
MODEL_TIME_LIMIT ?= 300

# keep the verifiers between runs
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier

model: $(addprefix $(MODEL_DIR)/,$(addsuffix .pass,$(MODELS)))

MODEL_OPTIONS = --deadlock-detection stuck --pack-state off --threads $(MODEL_THREADS)

$(addprefix $(STAMP_DIR)/model_,$(addsuffix .sha256,$(MODELS))): $(STAMP_DIR)/model_%.sha256: FORCE
	+@$(STAMP) $@ --files model/$*.m --setting $(call quote,options=$(MODEL_OPTIONS))

$(MODEL_DIR)/%.c: $(STAMP_DIR)/model_%.sha256
	@command -v rumur >/dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	rumur $(MODEL_OPTIONS) --output $@ model/$*.m

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	gcc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# a verifier that runs past the limit fails like one that finds an error
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier
	@rm -f $@
	@command -v rumur >/dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_DIR)/$*.log 2>&1 || { tail -n 40 $(MODEL_DIR)/$*.log; echo "model $* failed"; exit 1; }
	@grep -q "No error found" $(MODEL_DIR)/$*.log || { echo "model $* gave no verdict"; exit 1; }
	@grep -E "states, .* rules fired" $(MODEL_DIR)/$*.log
	@touch $@
