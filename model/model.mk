# Murphi model checks

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_NAMES := oru_messages oru_pipeline
MODEL_CHECKERS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%.checker)

.PHONY: model
model: $(MODEL_CHECKERS)
	@for name in $(MODEL_NAMES); do \
	  echo "model: checking $$name"; \
	  if ! $(MODEL_BUILD)/$$name.checker > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    sed -n '/error trace/,$$p' $(MODEL_BUILD)/$$name.log | head -n 200; \
	    echo "model: $$name FAILED"; \
	    exit 1; \
	  fi; \
	  if ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    tail -n 20 $(MODEL_BUILD)/$$name.log; \
	    echo "model: $$name FAILED"; \
	    exit 1; \
	  fi; \
	  echo "model: $$name passed, $$(grep 'states, ' $(MODEL_BUILD)/$$name.log | sed 's/^[[:space:]]*//')"; \
	done

# generate each checker with deadlock detection for states without any rule
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	cc -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

.PRECIOUS: $(MODEL_BUILD)/%.c
