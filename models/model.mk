# protocol models (outside CI)

MODEL_DIR   := $(BUILD)/model
MODEL_NAMES := slot sigpipe
MODEL_LIMIT ?= 300

$(MODEL_DIR):
	mkdir -p $@

$(MODEL_DIR)/%.c: models/%.m | $(MODEL_DIR)
	rumur --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run that errs, is cut off at the limit or prints no verdict fails.
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.bin)
	@for name in $(MODEL_NAMES); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  echo "model $$name"; \
	  start=$$(date +%s); \
	  if ! timeout $(MODEL_LIMIT) $(MODEL_DIR)/$$name.bin > $$log 2>&1; then \
	    tail -n 40 $$log; echo "model $$name: FAILED"; exit 1; \
	  fi; \
	  grep -q "No error found" $$log || { tail -n 40 $$log; echo "model $$name: no verdict"; exit 1; }; \
	  grep "cover\|states, " $$log; \
	  echo "model $$name: passed in $$(( $$(date +%s) - start )) s"; \
	done
