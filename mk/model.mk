# Murphi models

MODEL_DIR := $(BUILD)/model
MODELS := protocol pipeline
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# Rules that the models settled, as model:constant. Each one set false must
# give a counterexample.
MODEL_RULES := protocol:OVERFLOW_TOP protocol:OPEN_SLOT_GUARD \
	pipeline:MATCH_SESSION pipeline:HOLD_UNTIL_WRITTEN \
	pipeline:PASS_HELD_ENTRY pipeline:BYPASS

# Generate, compile and run one checker, then read its verdict
$(addprefix model-,$(MODELS)): model-%:
	@mkdir -p $(MODEL_DIR)
	@command -v rumur > /dev/null || { echo "model $*: FAIL, rumur not found (apt-get install rumur)"; exit 1; }
	@echo "model $*: generating the checker"
	@rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off --output $(MODEL_DIR)/$*.c model/murphi/$*.m > $(MODEL_DIR)/$*.rumur.log 2>&1 \
		|| { cat $(MODEL_DIR)/$*.rumur.log; echo "model $*: FAIL, rumur stopped"; exit 1; }
	@echo "model $*: compiling"
	@cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@echo "model $*: checking on $(MODEL_THREADS) threads, at most $(MODEL_TIMEOUT) s"
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1; \
	status=$$?; \
	echo "model $*: checker exit $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status = 124 ]; then echo "model $*: FAIL, time-out"; exit 1; fi; \
	if [ $$status != 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
		sed -n '/error trace for/,/^$$/p' $(MODEL_DIR)/$*.log; \
		echo "model $*: FAIL, see $(MODEL_DIR)/$*.log"; exit 1; \
	fi; \
	grep -E "states, .* rules fired" $(MODEL_DIR)/$*.log | sed "s/^[[:space:]]*/model $*: /"; \
	echo "model $*: PASS"

model: $(addprefix model-,$(MODELS))

# Switch off each settled rule in turn and expect the checker to fail
model-counterexamples:
	@for entry in $(MODEL_RULES); do \
		name=$${entry%%:*}; rule=$${entry##*:}; \
		variant=$$name-without-$$rule; \
		mkdir -p $(MODEL_DIR); \
		sed "s/^  $$rule : true;/  $$rule : false;/" model/murphi/$$name.m > $(MODEL_DIR)/$$variant.m; \
		if cmp -s model/murphi/$$name.m $(MODEL_DIR)/$$variant.m; then \
			echo "model $$variant: FAIL, constant $$rule not found"; exit 1; \
		fi; \
		echo "model $$variant: generating and compiling"; \
		rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off --output $(MODEL_DIR)/$$variant.c $(MODEL_DIR)/$$variant.m > /dev/null 2>&1 || exit 1; \
		cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$variant $(MODEL_DIR)/$$variant.c -lpthread || exit 1; \
		timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$variant > $(MODEL_DIR)/$$variant.log 2>&1; \
		status=$$?; \
		if [ $$status = 1 ] && grep -q "error trace for" $(MODEL_DIR)/$$variant.log; then \
			echo "model $$variant: counterexample found:$$(grep -m1 -E 'failed|Assertion|deadlock' $(MODEL_DIR)/$$variant.log)"; \
		else \
			echo "model $$variant: FAIL, no counterexample (exit $$status)"; exit 1; \
		fi; \
	done

.PHONY: model model-counterexamples $(addprefix model-,$(MODELS))
