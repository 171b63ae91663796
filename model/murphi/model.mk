# MODEL CHECKING
# Included from the root Makefile. Each model must finish within MODEL_LIMIT
# seconds and report no error, otherwise the target fails.

MODEL_DIR ?= model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_LIMIT ?= 300
MODELS = link_protocol arrival_pipeline

.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODELS)))

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A run that times out, stops on an error or ends without the verdict line fails.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_LIMIT) $< > $@.part 2>&1; status=$$?; \
	grep -E 'No error found|states, .* rules fired' $@.part; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.part; then \
	  echo "$*: model check failed (exit $$status), see $@.part"; exit 1; fi
	mv $@.part $@
