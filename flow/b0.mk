# Stepping B0 build

B0_DIR := $(BUILD)/b0
B0_PATCHES ?= eco/b0/rtl.patch eco/b0/tb.patch eco/b0/model.patch
B0_SOURCES := $(wildcard rtl/*.sv rtl/models/*.v tb/* model/*.py tests/test_model.py tests/cases/model_*.txt)
B0_CONFIG := signoff/store_queue_b0.toml

.PHONY: b0-rtl b0-synth b0-bench b0-unit b0-trace

b0-rtl: $(B0_DIR)/design.json
b0-synth: $(B0_DIR)/synth/store_queue.v

# Copy the RTL, testbench and model, and apply the B0 patches
# git apply changes nothing unless every hunk applies. The ceiling keeps git from looking for a
# repository above the copy, so the patches apply the same way wherever BUILD lies.
$(B0_DIR)/design.json: design.json eco/b0/design.json $(B0_SOURCES) $(B0_PATCHES)
	@command -v git > /dev/null || { echo "b0-rtl: git not found"; exit 1; }
	rm -rf $(B0_DIR)/rtl $(B0_DIR)/tb $(B0_DIR)/model $(B0_DIR)/tests $@ $(B0_DIR)/design_b0.json
	mkdir -p $(B0_DIR)/tests/cases
	cp -r rtl tb model $(B0_DIR)/
	cp tests/test_model.py $(B0_DIR)/tests/
	cp tests/cases/model_*.txt $(B0_DIR)/tests/cases/
	for patch in $(B0_PATCHES); do \
	    echo "b0-rtl: applying $$patch in $(B0_DIR)"; \
	    (cd $(B0_DIR) && GIT_CEILING_DIRECTORIES="$$(cd .. && pwd -P)" git apply $(abspath $$patch)) \
	        || { echo "b0-rtl: $$patch does not apply"; exit 1; }; \
	done
	sed 's|build/b0/|$(B0_DIR)/|g' eco/b0/design.json > $(B0_DIR)/design_b0.json
	cp design.json $@

# Record the depth, so that a change of L1_DEPTH alone starts a new run
$(B0_DIR)/synth/l1_depth.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(L1_DEPTH)" | cmp -s - $@ || echo "$(L1_DEPTH)" > $@

# Synthesize the patched copy with the A0 scripts
$(B0_DIR)/synth/store_queue.v: $(B0_DIR)/design.json $(SYNTH_SCRIPTS) $(B0_DIR)/synth/l1_depth.txt
	@echo "b0-synth: L1_DEPTH '$(L1_DEPTH)', log in $(@D)/synth.log"
	BUILD=$(B0_DIR) SYNTH_SOURCE=$(B0_DIR) L1_DEPTH=$(L1_DEPTH) THREADS=$(THREADS) \
	    $(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl
	@cat $(@D)/report.txt

# Run the B0 testbench on the patched copy, and the patched model's unit tests
b0-bench: $(B0_DIR)/design.json
	signoff run $(B0_CONFIG) -D build=$(BUILD) --only lock,design,bench --out $(BUILD)/signoff/b0-bench -j $(THREADS)

b0-unit: $(B0_DIR)/design.json
	cd $(B0_DIR) && $(PYTHON) -m pytest -q tests/test_model.py

# Trace the workload on the patched copy with the B0 testbench, and compare it with the
# frozen A0 trace on every port but the wait pins
B0_WAIT_PORTS := fw0_wait,fw0_wait_index,fw1_wait,fw1_wait_index

b0-trace: $(B0_DIR)/design.json
	TRACE_BENCH_ROOT=$(B0_DIR) TRACE_PLUSARGS=+stepping=B0 $(RUN_TRACE) $(B0_DIR) $(TRACE_DIR)/b0 $(TRACE_DIR)/b0.trace
	$(PYTHON) tests/trace/compare_traces.py $(FREEZE_TRACE) $(TRACE_DIR)/b0.trace --leave-out $(B0_WAIT_PORTS)
