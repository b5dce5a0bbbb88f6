# Murphi models of the replay rules, run outside CI

MODEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODELS := messages pipeline

# The pipeline's clock rule always fires, so its drain property stands in for deadlock detection.
MODEL_FLAGS = $$([ $$name = pipeline ] && echo --deadlock-detection off)

.PHONY: model model-as-specified

model:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	for name in $(MODELS); do \
	  rumur --threads $(MODEL_THREADS) --value-type int32_t $(MODEL_FLAGS) \
	    --output $(MODEL_BUILD)/$$name.c $(MODEL_DIR)$$name.m \
	  && gcc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread \
	  && timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 \
	  && grep -q "No error found" $(MODEL_BUILD)/$$name.log; \
	  if [ $$? -eq 0 ]; then result=PASS; else result=FAIL; status=1; fi; \
	  echo "model $$name: $$result ($$(grep -h 'states,' $(MODEL_BUILD)/$$name.log | tail -1 | sed 's/^[[:space:]]*//'))"; \
	done; \
	exit $$status

# The models with the rules as the specification states them. Each is expected to fail with
# the counterexample recorded in the models document.
model-as-specified:
	@mkdir -p $(MODEL_BUILD)
	@for name in $(MODELS); do \
	  sed 's/^  AMENDED : true;/  AMENDED : false;/' $(MODEL_DIR)$$name.m > $(MODEL_BUILD)/$$name-spec.m; \
	  rumur --threads $(MODEL_THREADS) --value-type int32_t $(MODEL_FLAGS) \
	    --output $(MODEL_BUILD)/$$name-spec.c $(MODEL_BUILD)/$$name-spec.m \
	  && gcc -O2 -mcx16 -o $(MODEL_BUILD)/$$name-spec $(MODEL_BUILD)/$$name-spec.c -lpthread \
	  && timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name-spec > $(MODEL_BUILD)/$$name-spec.log 2>&1; \
	  if grep -q "No error found" $(MODEL_BUILD)/$$name-spec.log; then result=PASS; else result=FAIL; fi; \
	  echo "model $$name as specified: $$result"; \
	  grep -h -A2 "error trace for" $(MODEL_BUILD)/$$name-spec.log | tail -1; \
	done
