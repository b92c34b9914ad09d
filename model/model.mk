MODEL_BUILD := build/model
MODEL_NAMES := queue_messages queue_pipeline

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  timeout 300 $(MODEL_BUILD)/$$name.verifier > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -A 2 'states,' $(MODEL_BUILD)/$$name.log | head -n 1; \
	  if [ $$status -eq 124 ]; then echo "model $$name ran past 5 minutes"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then grep -A 3 'error trace for' $(MODEL_BUILD)/$$name.log; exit 1; fi; \
	done

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads 8 --deadlock-detection off --colour off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread
