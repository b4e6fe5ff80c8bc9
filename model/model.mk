MODEL_OUT ?= $(or $(BUILD),build)/model
MODEL_THREADS ?= 2
RUMUR ?= rumur

MODELS := replay_rules ack_pipeline

.PHONY: model
model: $(MODELS:%=$(MODEL_OUT)/%.log)

# VERIFIERS
$(MODEL_OUT)/%.c: model/%.m
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_OUT)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_OUT)/%.verifier: $(MODEL_OUT)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# RUNS
# A run that stops on an error leaves only its .out file, so make tries again.
$(MODEL_OUT)/%.log: $(MODEL_OUT)/%.verifier
	$< --colour off > $(MODEL_OUT)/$*.out 2>&1 || { tail -60 $(MODEL_OUT)/$*.out; exit 1; }
	grep -q "No error found" $(MODEL_OUT)/$*.out
	mv $(MODEL_OUT)/$*.out $@
	grep -A2 "State Space Explored" $@ | tail -1
