# Protocol models

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16 -pthread
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_DIR ?= build/model
MODELS := fup_messages fup_lookup

.PHONY: model

# Generate and compile each verifier
$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(@D)
	@echo "model: generating $@"
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	@echo "model: compiling $@"
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# Run every verifier, then fail if any found an error or ran out of time
model: $(MODELS:%=$(MODEL_DIR)/%.verifier)
	@failed=0; \
	for name in $(MODELS); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  echo "model: checking $$name (limit $(MODEL_TIME_LIMIT) s, log $$log)"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$$name.verifier > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep 'states, ' $$log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$name FAIL, time limit exceeded after $$seconds s"; failed=1; \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "model: $$name FAIL (exit $$status) after $$seconds s"; \
	    sed -n '/error trace for the error/{n;p;}' $$log; failed=1; \
	  else \
	    echo "model: $$name PASS in $$seconds s: $$states"; \
	  fi; \
	done; \
	exit $$failed
