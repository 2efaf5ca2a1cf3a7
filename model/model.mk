MODEL_OUT := build/model
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
MODEL_CASES := $(wildcard tests/cases/model/*.patch)
RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off --set-capacity 268435456

.PHONY: model model-check model-cases

model: model-check model-cases

# MODELS
model-check:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt-get install -y rumur)"; exit 1; }
	@mkdir -p $(MODEL_OUT)
	@set -e; for name in sbr_journal sbr_pipeline sbr_level; do \
	  rumur $(RUMUR_FLAGS) --output $(MODEL_OUT)/$$name.c model/$$name.m; \
	  cc -O2 -mcx16 -o $(MODEL_OUT)/$$name $(MODEL_OUT)/$$name.c -lpthread; \
	  status=0; timeout $(MODEL_SECONDS) $(MODEL_OUT)/$$name > $(MODEL_OUT)/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ]; then echo "model: $$name ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_OUT)/$$name.log; then \
	    echo "model: $$name FAILED, see $(MODEL_OUT)/$$name.log"; grep -A2 "error trace" $(MODEL_OUT)/$$name.log | head -5; exit 1; fi; \
	  echo "model: $$name passed, $$(grep -o '[0-9]* states' $(MODEL_OUT)/$$name.log | tail -1)"; \
	done

# Each broken copy of a model must fail with its own message.
model-cases:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt-get install -y rumur)"; exit 1; }
	@command -v patch > /dev/null || { echo "model: patch is not installed"; exit 1; }
	@test -n "$(MODEL_CASES)" || { echo "model: no cases in tests/cases/model"; exit 1; }
	@mkdir -p $(MODEL_OUT)/cases
	@set -e; for case in $(MODEL_CASES); do \
	  name=$$(basename $$case .patch); \
	  model=$${name%%-*}; \
	  expected=$$(grep "^$$name " tests/cases/model/expected.txt | cut -d' ' -f2-); \
	  test -n "$$expected" || { echo "model: $$name has no expected message"; exit 1; }; \
	  patch -s -o - model/$$model.m < $$case > $(MODEL_OUT)/cases/$$name.m; \
	  rumur $(RUMUR_FLAGS) --output $(MODEL_OUT)/cases/$$name.c $(MODEL_OUT)/cases/$$name.m; \
	  cc -O2 -mcx16 -o $(MODEL_OUT)/cases/$$name $(MODEL_OUT)/cases/$$name.c -lpthread; \
	  status=0; timeout $(MODEL_SECONDS) $(MODEL_OUT)/cases/$$name > $(MODEL_OUT)/cases/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -qE "$$expected" $(MODEL_OUT)/cases/$$name.log; then \
	    echo "model: case $$name did not fail with \"$$expected\""; exit 1; fi; \
	  echo "model: case $$name fails as expected"; \
	done
