# Synthesis rules

BUILD ?= build
THREADS ?= 4
L1_DEPTH ?=
YOSYS ?= yosys
SYNTH_DEPTHS ?= 16 24 32

SYNTH_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SYNTH_SCRIPTS := flow/setup.tcl flow/synth.tcl flow/synth_run.sh flow/clock_gate_map.v design.json

.PHONY: synth synth-depths synth-repeat FORCE

synth: $(BUILD)/synth/store_queue.v

# Record the depth, so that a change of L1_DEPTH alone starts a new run
$(BUILD)/synth/l1_depth.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(L1_DEPTH)" | cmp -s - $@ || echo "$(L1_DEPTH)" > $@

$(BUILD)/synth/store_queue.v: $(SYNTH_RTL) $(SYNTH_SCRIPTS) $(BUILD)/synth/l1_depth.txt
	@echo "synth: L1_DEPTH '$(L1_DEPTH)', log in $(BUILD)/synth/synth.log"
	YOSYS=$(YOSYS) L1_DEPTH=$(L1_DEPTH) flow/synth_run.sh $(@D)
	@cat $(BUILD)/synth/report.txt

# Synthesize a copy of the checkout at another path, in another environment and at another
# thread count, and expect the same netlist
REPEAT_DIR := $(BUILD)/synth_repeat/another/checkout

synth-repeat: $(BUILD)/synth/store_queue.v
	rm -rf $(BUILD)/synth_repeat
	mkdir -p $(REPEAT_DIR)/flow
	cp --parents $(SYNTH_RTL) $(REPEAT_DIR)/
	cp $(SYNTH_SCRIPTS) $(REPEAT_DIR)/flow/ && mv $(REPEAT_DIR)/flow/design.json $(REPEAT_DIR)/
	@echo "synth-repeat: synthesizing the copy in $(REPEAT_DIR)"
	cd $(REPEAT_DIR) && HOME=$$PWD SYNTH_REPEAT=1 THREADS=3 YOSYS=$(YOSYS) L1_DEPTH=$(L1_DEPTH) \
	    flow/synth_run.sh build/synth > synth.out
	@if cmp -s $(BUILD)/synth/store_queue.v $(REPEAT_DIR)/build/synth/store_queue.v; then \
	    echo "synth-repeat: the netlists are the same"; \
	else \
	    echo "synth-repeat: FAIL the netlists differ in $$(diff $(BUILD)/synth/store_queue.v \
	        $(REPEAT_DIR)/build/synth/store_queue.v | grep -c '^[<>]') lines"; \
	    exit 1; \
	fi

# Synthesize each legal depth of interest in a folder of its own
synth-depths: $(foreach depth,$(SYNTH_DEPTHS),$(BUILD)/depth$(depth)/synth/store_queue.v)
	@for depth in $(SYNTH_DEPTHS); do \
	    echo "L1_DEPTH $$depth"; \
	    grep -E "^(standard cells|all cells|flops|  flavour)" $(BUILD)/depth$$depth/synth/report.txt; \
	done

$(BUILD)/depth%/synth/store_queue.v: $(SYNTH_RTL) $(SYNTH_SCRIPTS)
	@mkdir -p $(@D)
	YOSYS=$(YOSYS) L1_DEPTH=$* flow/synth_run.sh $(@D)

FORCE:
