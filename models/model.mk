# ============================================================================
# model.mk              Build and run the Murphi protocol models
# ============================================================================

MODEL_DIR     ?= build/models
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CFLAGS  ?= -std=c11 -O2 -mcx16
MODELS        := cache_protocol sequencer_pipeline

.PHONY: model model-faults

# Models
model: $(MODELS:%=$(MODEL_DIR)/%.log)

$(MODEL_DIR)/%.c: models/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	gcc $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on an error, an invariant failure or a deadlock,
# and timeout turns an over-long run into a failure as well.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin
	timeout $(MODEL_TIMEOUT) $< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp
	mv $@.tmp $@
	grep "states," $@ | grep -v thread

# Seeded faults, each of which must make its model fail
CACHE_FAULTS    := 1 2 4 5 6
PIPELINE_FAULTS := 1 2 3

model-faults:
	@mkdir -p $(MODEL_DIR)
	@for f in $(CACHE_FAULTS); do \
	  sed "s/^  FAULT   : 0;/  FAULT   : $$f;/" models/cache_protocol.m > $(MODEL_DIR)/cache_protocol_f$$f.m; \
	done
	@for f in $(PIPELINE_FAULTS); do \
	  sed "s/^  FAULT    : 0;/  FAULT    : $$f;/" models/sequencer_pipeline.m > $(MODEL_DIR)/sequencer_pipeline_f$$f.m; \
	done
	@cd $(MODEL_DIR) && for m in cache_protocol_f*.m sequencer_pipeline_f*.m; do \
	  grep -q "FAULT *: [1-9];" $$m || { echo "$$m: fault not set"; exit 1; }; \
	  rumur -q --threads $(MODEL_THREADS) --output $${m%.m}.c $$m && \
	  gcc $(MODEL_CFLAGS) -o $${m%.m}.bin $${m%.m}.c -lpthread || exit 1; \
	  if timeout $(MODEL_TIMEOUT) ./$${m%.m}.bin > $${m%.m}.log 2>&1; then \
	    echo "$$m: no failure"; exit 1; \
	  else \
	    grep -q "error(s) found" $${m%.m}.log || { echo "$$m: did not finish"; exit 1; }; \
	    echo "$$m: fails as expected"; \
	  fi; \
	done
