# Protocol models

# keep the including Makefile's default goal
MODEL_SAVED_GOAL := $(.DEFAULT_GOAL)

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_NAMES := rebase_messages tracker_pipeline
MODEL_THREADS ?= 2
RUMUR ?= rumur
MODEL_CC ?= cc

.PHONY: model model-install model-check-tool model-always

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODEL_NAMES)))

model-check-tool:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found"; exit 1; }

# Install the model checker where it is missing
model-install:
	@command -v $(RUMUR) > /dev/null || { apt-get update -q && DEBIAN_FRONTEND=noninteractive apt-get install -y -q rumur; }

model-check-tool: model-install

# Generate and compile each verifier
$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | model-check-tool
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating $@"
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	@echo "model: compiling $@"
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# Run a verifier every time. It passes only on a zero exit and its own
# summary line, so a crash or a cut run fails.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier model-always
	@rm -f $@
	@echo "model: checking $*, log in $(MODEL_BUILD)/$*.log"
	@./$< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	  tail -n 6 $(MODEL_BUILD)/$*.log; \
	  if [ $$status -ne 0 ]; then echo "model: $* FAILED (exit $$status)"; exit 1; fi; \
	  if ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then echo "model: $* FAILED (no summary)"; exit 1; fi
	@echo "model: $* passed"
	@touch $@

model-always:

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

.DEFAULT_GOAL := $(MODEL_SAVED_GOAL)
