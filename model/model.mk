# protocol models of the window cache; make model builds and runs both
MODEL_DIR ?= build/wc/model
MODEL_THREADS ?= 3
MODEL_TIMEOUT ?= 300
MODEL_NAMES := wincache_messages wincache_pipeline

.PHONY: model
model: $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES))
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -A3 "^State Space Explored" $(MODEL_DIR)/$$name.log | tail -1; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    grep -A4 "error trace for" $(MODEL_DIR)/$$name.log; \
	    echo "model $$name failed (status $$status), see $(MODEL_DIR)/$$name.log"; \
	    exit 1; \
	  fi; \
	done

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread
