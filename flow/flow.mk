# Layout stages

BUILD ?= build
THREADS ?= 8
OPENROAD ?= openroad

# Fix the thread count of every stage that writes the layout
# Placement and routing can give another layout at another thread count, so THREADS sets only the
# thread count of checks, views and sign-off. The stages also run without address randomization,
# so that an order of objects by address does not change from one run to the next.
FLOW_THREADS := 8
FLOW_OPENROAD := setarch $(shell uname -m) -R $(OPENROAD)
PYTHON_EXE ?= python3
CHECK_CASES := tests/cases/check_floorplan
FLOW_CASES := tests/cases/flow_checks

.PHONY: floorplan scan gpl place check-floorplan

floorplan: $(BUILD)/floorplan/store_queue.odb
scan: $(BUILD)/scan/store_queue.odb
gpl: $(BUILD)/gpl/store_queue.odb
place: $(BUILD)/place/store_queue.odb

# Run one OpenROAD stage, print its progress lines and its run time
define run_stage
	mkdir -p $(BUILD)/$(1)
	@echo "$(1): running $(2), log in $(BUILD)/$(1)/$(1).log"
	@start=$$(date +%s); \
	STAGE=$(1) BUILD=$(BUILD) L1_DEPTH=$(L1_DEPTH) \
	  $(FLOW_OPENROAD) -no_init -exit -threads $(FLOW_THREADS) $(2) > $(BUILD)/$(1)/$(1).log 2>&1; \
	status=$$?; \
	grep -E '^($(1)|check):' $(BUILD)/$(1)/$(1).log; \
	echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then tail -20 $(BUILD)/$(1)/$(1).log; exit 1; fi
endef

flow/south_pins.txt: flow/pin_order.py
	$(PYTHON_EXE) flow/pin_order.py $@

$(BUILD)/floorplan/store_queue.odb: $(BUILD)/synth/store_queue.v flow/floorplan.tcl flow/pdn.tcl \
		flow/setup.tcl flow/south_pins.txt
	$(call run_stage,floorplan,flow/floorplan.tcl)

$(BUILD)/scan/store_queue.odb: $(BUILD)/floorplan/store_queue.odb flow/scan_swap.tcl
	$(call run_stage,scan,flow/scan_swap.tcl)

$(BUILD)/gpl/store_queue.odb: $(BUILD)/scan/store_queue.odb flow/place.tcl flow/flow_checks.tcl \
		constraints/func.sdc
	$(call run_stage,gpl,flow/place.tcl)

$(BUILD)/place/store_queue.odb: $(BUILD)/gpl/store_queue.odb flow/place.tcl flow/flow_checks.tcl
	$(call run_stage,place,flow/place.tcl)
	$(PYTHON_EXE) scripts/check_floorplan.py --only scan --placed $(BUILD)/place/store_queue.def \
	  --floorplan $(BUILD)/floorplan/store_queue.def --picture $(BUILD)/place/store_queue.png

# Expect the floorplan check to fail on a bad input, in the named group
define expect_failure
	@echo "check-floorplan: bad input $(2)"
	@$(PYTHON_EXE) scripts/check_floorplan.py --only $(1) $(3) > $(BUILD)/check_floorplan/$(1).log 2>&1; \
	status=$$?; \
	cat $(BUILD)/check_floorplan/$(1).log; \
	if [ $$status -ne 1 ] || ! grep -q "FAIL $(1):" $(BUILD)/check_floorplan/$(1).log; then \
	  echo "check-floorplan: $(2) was not rejected"; exit 1; \
	fi; \
	echo "check-floorplan: $(2) rejected as expected"
endef

# Expect the stage checks to fail on the placed database with bad constraints
define expect_check_failure
	@echo "check-floorplan: bad input $(1)"
	@STAGE=check SDC=$(1) BUILD=$(BUILD) \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) flow/place.tcl > $(BUILD)/check_floorplan/$(notdir $(1)).log 2>&1; \
	status=$$?; \
	grep '^check:' $(BUILD)/check_floorplan/$(notdir $(1)).log | cut -c1-200; \
	if [ $$status -eq 0 ] || ! grep -q "check: FAIL $(2)" $(BUILD)/check_floorplan/$(notdir $(1)).log; then \
	  echo "check-floorplan: $(1) was not rejected"; exit 1; \
	fi; \
	echo "check-floorplan: $(1) rejected as expected"
endef

check-floorplan: $(BUILD)/gpl/store_queue.odb
	mkdir -p $(BUILD)/check_floorplan
	$(PYTHON_EXE) flow/pin_order.py | diff - flow/south_pins.txt
	$(PYTHON_EXE) scripts/check_floorplan.py --floorplan $(BUILD)/floorplan/store_queue.def \
	  --placed $(BUILD)/gpl/store_queue.def
	$(call expect_failure,settings,$(CHECK_CASES)/wrong_layer_setup.tcl,--settings $(CHECK_CASES)/wrong_layer_setup.tcl)
	$(call expect_failure,macros,$(CHECK_CASES)/flipped_macro.def,--floorplan $(CHECK_CASES)/flipped_macro.def)
	$(call expect_failure,regions,$(CHECK_CASES)/probe_region_far.def,--floorplan $(CHECK_CASES)/probe_region_far.def)
	$(call expect_failure,scan,$(CHECK_CASES)/unscanned_flop.def,--placed $(CHECK_CASES)/unscanned_flop.def)
	$(call expect_check_failure,$(FLOW_CASES)/unmatched_port.sdc,constraints)
	$(call expect_check_failure,$(FLOW_CASES)/no_port_delays.sdc,check_setup)
