# Protocol models

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
RUMUR_OPTIONS := --deadlock-detection stuck --pack-state off --threads $(MODEL_THREADS)

.PHONY: model model-messages model-pipeline model-faults

model: model-messages model-pipeline

model-messages model-pipeline: model-%:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating $*"
	rumur $(RUMUR_OPTIONS) --output $(MODEL_BUILD)/$*.c $(MODEL_SOURCE)/$*.m
	@echo "model: compiling $*"
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model: checking $* (limit $(MODEL_SECONDS) s)"
	@timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ]; then echo "model: $* did not finish in $(MODEL_SECONDS) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	    grep -A3 "error trace for\|Assertion failed\|failed$$" $(MODEL_BUILD)/$*.log | head -20; \
	    echo "model: $* FAILED, trace in $(MODEL_BUILD)/$*.log"; exit 1; fi
	@grep -A2 "State Space Explored" $(MODEL_BUILD)/$*.log | tail -1 | sed "s/^[[:space:]]*/model: $* passed, /"

# Each switch below reproduces one counterexample, so the checker must report an error for it
MODEL_FAULTS := messages:SPILL_PAST_DRAINED pipeline:SPILL_PAST_DRAINED

model-faults:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@for fault in $(MODEL_FAULTS); do \
	  model=$${fault%%:*}; name=$${fault#*:}; run=$(MODEL_BUILD)/fault-$$model-$$name; \
	  echo "model: $$model with $$name true, expecting an error"; \
	  sed "s/^  $$name : false;/  $$name : true;/" $(MODEL_SOURCE)/$$model.m > $$run.m; \
	  grep -q "^  $$name : true;" $$run.m || { echo "model: switch $$name not found in $$model"; exit 1; }; \
	  rumur $(RUMUR_OPTIONS) --output $$run.c $$run.m || exit 1; \
	  cc -O2 -mcx16 -o $$run $$run.c -lpthread || exit 1; \
	  timeout $(MODEL_SECONDS) $$run > $$run.log 2>&1; \
	  if grep -q "Assertion failed\|invariant .* failed" $$run.log; then \
	    grep -m1 "Assertion failed\|invariant .* failed" $$run.log | sed "s/^[[:space:]]*/model: $$model $$name found: /"; \
	    grep -A2 "State Space Explored" $$run.log | tail -1 | sed "s/^[[:space:]]*/model: /"; \
	  else echo "model: $$model $$name gave no error, log in $$run.log"; exit 1; fi; \
	done
