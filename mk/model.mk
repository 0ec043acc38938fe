# Murphi models of the return path

MODEL_DIR ?= build/model
MODEL_NAMES := egr_messages egr_ring_pipeline
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 600

.PHONY: model
.PRECIOUS: $(MODEL_DIR)/%.c

# generate the verifiers
$(MODEL_DIR)/%.c: model/murphi/%.m
	@mkdir -p $(MODEL_DIR)
	@echo "model: generating $@"
	rumur --threads $(MODEL_THREADS) --output $@ $<

# compile them
$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	@echo "model: compiling $@"
	cc -O2 -mcx16 -o $@ $< -lpthread

# run every model, failing on an error, a missed cover or a timeout
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .verifier,$(MODEL_NAMES)))
	@for name in $(MODEL_NAMES); do \
	  echo "model: checking $$name (up to $(MODEL_TIMEOUT) s)"; \
	  if ! timeout $(MODEL_TIMEOUT) stdbuf -oL $(MODEL_DIR)/$$name.verifier > $(MODEL_DIR)/$$name.log 2>&1; then \
	    grep -v "^	 thread" $(MODEL_DIR)/$$name.log | tail -40; \
	    echo "model: $$name FAILED or did not finish, see $(MODEL_DIR)/$$name.log"; \
	    exit 1; \
	  fi; \
	  if ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    echo "model: $$name gave no result, see $(MODEL_DIR)/$$name.log"; \
	    exit 1; \
	  fi; \
	  echo "model: $$name passed, $$(grep -A2 'State Space Explored' $(MODEL_DIR)/$$name.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done
