# MODEL CHECKING
MODEL_BUILD := build/model
MODEL_NAMES := bank_pipeline register_link
MODEL_THREADS ?= 2

model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  if ! $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    tail -n 80 $(MODEL_BUILD)/$$name.log; exit 1; \
	  fi; \
	  grep -q "No error found" $(MODEL_BUILD)/$$name.log || { tail -n 20 $(MODEL_BUILD)/$$name.log; exit 1; }; \
	  grep -E "^[[:space:]]+[0-9]+ states," $(MODEL_BUILD)/$$name.log; \
	done

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

.PHONY: model
