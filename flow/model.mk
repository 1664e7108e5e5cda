# Murphi protocol models, run with `make model` (outside CI)

MODEL_DIR := model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
MODELS := credit_link ahb_bridge

.PHONY: model $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

$(addprefix model-,$(MODELS)): model-%: $(MODEL_DIR)/%.m
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off --output $(MODEL_BUILD)/$*.c $<
	$(CC) -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread

	@# a run past the time limit fails, so a model that grows must be cut down
	@status=0; timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, over $(MODEL_SECONDS) s" >&2; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
		echo "model $*: FAIL, see $(MODEL_BUILD)/$*.log" >&2; exit 1; fi; \
	echo "model $*: pass"
