# Context protocol model checks and the Python reference model

MODEL_BUILD := $(BUILD)/model
MURPHI_MODELS := slot_ownership dir_pipeline
MODEL_THREADS ?= 4

.PHONY: model model-test

# Outside CI. Needs the rumur package (apt-get install rumur).
model:
	@command -v rumur >/dev/null || { echo "rumur not found: apt-get install rumur"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	for name in $(MURPHI_MODELS); do \
	  rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$$name.c model/murphi/$$name.m || exit 1; \
	  cc -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  start=$$(date +%s); \
	  $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=1; \
	  echo "$$name: $$(grep -E 'states, .* rules fired' $(MODEL_BUILD)/$$name.log | tr -s ' \t' ' ')" \
	       "$$(grep -q 'No error found' $(MODEL_BUILD)/$$name.log && echo PASS || echo FAIL)," \
	       "$$(( $$(date +%s) - start )) s, log $(MODEL_BUILD)/$$name.log"; \
	done; \
	exit $$status

model-test:
	PYTHONDONTWRITEBYTECODE=1 python3 -m unittest discover -s model/tests -t . -v
