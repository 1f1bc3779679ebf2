# MURPHI MODELS
# rumur is not installed by this file and CI does not run these models.
MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MURPHI_MODELS := olu_messages olu_bank_pipe

.PHONY: model model-cases model-test
.SECONDARY: $(MURPHI_MODELS:%=$(MODEL_DIR)/%.c) $(MURPHI_MODELS:%=$(MODEL_DIR)/%.checker)
model: $(MURPHI_MODELS:%=$(MODEL_DIR)/%.log)

$(MODEL_DIR)/%.c: model/murphi/%.m
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_DIR)
	rumur --deadlock-detection stuttering --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.checker: $(MODEL_DIR)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# The checker exits 1 on a failed property, a deadlock or a cover that was
# never hit. The log is kept only when it also reports no error.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.checker
	timeout $(MODEL_TIMEOUT) $< > $@.partial 2>&1 || { tail -n 60 $@.partial; exit 1; }
	grep -q 'No error found' $@.partial || { tail -n 60 $@.partial; exit 1; }
	mv $@.partial $@
	grep -E 'states, .* rules fired' $@ | tail -n 1

# TEST CASES AND MODEL TESTS
model-cases:
	python3 model/gen_cases.py

model-test:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py
