# Synthesis rules

BUILD ?= build
THREADS ?= 4
L1_DEPTH ?=
YOSYS ?= yosys
SYNTH_DEPTHS ?= 16 24 32

SYNTH_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SYNTH_SCRIPTS := flow/setup.tcl flow/synth.tcl flow/clock_gate_map.v design.json

.PHONY: synth synth-depths FORCE

synth: $(BUILD)/synth/store_queue.v

# Record the depth, so that a change of L1_DEPTH alone starts a new run
$(BUILD)/synth/l1_depth.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(L1_DEPTH)" | cmp -s - $@ || echo "$(L1_DEPTH)" > $@

$(BUILD)/synth/store_queue.v: $(SYNTH_RTL) $(SYNTH_SCRIPTS) $(BUILD)/synth/l1_depth.txt
	@echo "synth: L1_DEPTH '$(L1_DEPTH)', log in $(BUILD)/synth/synth.log"
	BUILD=$(BUILD) L1_DEPTH=$(L1_DEPTH) THREADS=$(THREADS) \
	    $(YOSYS) -q -l $(BUILD)/synth/synth.log -c flow/synth.tcl
	@cat $(BUILD)/synth/report.txt

# Synthesize each legal depth of interest in a folder of its own
synth-depths: $(foreach depth,$(SYNTH_DEPTHS),$(BUILD)/depth$(depth)/synth/store_queue.v)
	@for depth in $(SYNTH_DEPTHS); do \
	    echo "L1_DEPTH $$depth"; \
	    grep -E "^(standard cells|all cells|flops|  flavour)" $(BUILD)/depth$$depth/synth/report.txt; \
	done

$(BUILD)/depth%/synth/store_queue.v: $(SYNTH_RTL) $(SYNTH_SCRIPTS)
	@mkdir -p $(@D)
	BUILD=$(BUILD)/depth$* L1_DEPTH=$* THREADS=$(THREADS) \
	    $(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl

FORCE:
