# Hand-off of steppings A0 and B0

VIEW_CORNERS := ss tt ff
VIEW_STEPPINGS ?= a0 b0
VIEW_CASES := tests/cases/views
VIEW_LOGS := $(BUILD)/views
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_MODES := func shift

# Final layout, RTL tree, testbench and compared ports of each stepping
final_a0 := $(BUILD)/final
final_b0 := $(B0_DIR)/final
rtl_root_a0 := .
rtl_root_b0 := $(B0_DIR)
bench_root_a0 := $(CURDIR)
bench_root_b0 := $(B0_DIR)
plusargs_a0 :=
plusargs_b0 := +stepping=B0
empty :=
comma := ,
space := $(empty) $(empty)
leave_out_a0 :=
leave_out_b0 := $(subst $(comma),$(space),$(B0_WAIT_PORTS))

# The RTL ties scan_out to 0, and in a netlist it carries the last flop of each chain
NETLIST_LEAVE_OUT := scan_out

view_files = $(HANDOFF_DIR)/$(1)/store_queue.lef \
	$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(1)/store_queue_$(corner).lib)

.PHONY: views check-views handoff $(foreach stepping,a0 b0,check-views-$(stepping) handoff-$(stepping))

views: $(foreach stepping,$(VIEW_STEPPINGS),$(call view_files,$(stepping)))

# Run one views session of a stepping, for a corner or the abstract, and drop its output on failure
define run_views
	@mkdir -p $(VIEW_LOGS)/$(1) $(@D)
	@echo "views: $(1) $(2) from $(final_$(1)), log in $(VIEW_LOGS)/$(1)/$(2).log"
	@start=$$(date +%s); \
	$(3) FINAL_DIR=$(final_$(1)) VIEWS_DIR=$(@D) WORK_DIR=$(VIEW_LOGS)/$(1) BUILD=$(BUILD) \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) flow/views.tcl > $(VIEW_LOGS)/$(1)/$(2).log 2>&1; \
	status=$$?; \
	grep '^views:' $(VIEW_LOGS)/$(1)/$(2).log; \
	echo "views: exit $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || [ ! -s $@ ]; then tail -20 $(VIEW_LOGS)/$(1)/$(2).log; rm -f $@; exit 1; fi
endef

# Check a stepping's views against its final netlist and DEF
define check_stepping
	$(PYTHON_EXE) scripts/check_views.py --verilog $(final_$(1))/store_queue.v --def $(final_$(1))/store_queue.def \
	  --lef $(HANDOFF_DIR)/$(1)/store_queue.lef \
	  $(foreach corner,$(VIEW_CORNERS),--lib $(corner)=$(HANDOFF_DIR)/$(1)/store_queue_$(corner).lib)
endef

# Compare a trace with a reference on all but the given ports, and keep the report only when they agree
define compare_trace
	@$(PYTHON) tests/trace/compare_traces.py $(1) $(2) --leave-out "$(subst $(space),$(comma),$(strip $(3)))" > $@.part; \
	status=$$?; \
	cat $@.part; \
	if [ $$status -ne 0 ]; then echo "handoff: $(2) differs from $(1), report in $@.part"; exit 1; fi; \
	mv $@.part $@
endef

# Views, trace comparisons and package of one stepping
define stepping_rules
$(HANDOFF_DIR)/$(1)/store_queue_%.lib: $(final_$(1))/store_queue.odb flow/views.tcl constraints/func.sdc
	$$(call run_views,$(1),$$*,CORNER=$$*)

$(HANDOFF_DIR)/$(1)/store_queue.lef: $(final_$(1))/store_queue.odb flow/views.tcl
	$$(call run_views,$(1),abstract,STAGE=abstract)

check-views-$(1): $(call view_files,$(1))
	$$(call check_stepping,$(1))

# Trace the stepping's RTL on the workload, as make freeze-check and make b0-trace do
$(HANDOFF_DIR)/$(1)/trace_rtl.txt: FORCE
	@mkdir -p $$(@D)
	TRACE_BENCH_ROOT=$(bench_root_$(1)) TRACE_PLUSARGS=$(plusargs_$(1)) \
	  $(RUN_TRACE) $(rtl_root_$(1)) $(TRACE_DIR)/rtl_$(1) $(TRACE_DIR)/rtl_$(1).trace
	$$(call compare_trace,$(FREEZE_TRACE),$(TRACE_DIR)/rtl_$(1).trace,$(leave_out_$(1)))

# Trace the final netlist on the same workload with the kit's cell models
$(HANDOFF_DIR)/$(1)/trace_netlist.txt: $(final_$(1))/store_queue.odb tests/trace/run_gate_trace.py \
		tests/trace/trace_harness.sv $(FREEZE_TRACE)
	@mkdir -p $$(@D)
	nice $(PYTHON) tests/trace/run_gate_trace.py --netlist $(final_$(1))/store_queue.v \
	  --bench-root $(bench_root_$(1)) --plusargs "$(plusargs_$(1))" --jobs $(CHECK_THREADS) \
	  --out $(TRACE_DIR)/gate_$(1) --trace $(TRACE_DIR)/gate_$(1).trace
	$$(call compare_trace,$(FREEZE_TRACE),$(TRACE_DIR)/gate_$(1).trace,$(leave_out_$(1)) $(NETLIST_LEAVE_OUT))
	gzip -n -9 -c $(TRACE_DIR)/gate_$(1).trace > $$(@D)/trace_netlist.trace.gz

# Compare the netlist with the stepping's own RTL on every port but scan_out, the wait ports included
$(HANDOFF_DIR)/$(1)/trace_netlist_rtl.txt: $(HANDOFF_DIR)/$(1)/trace_rtl.txt $(HANDOFF_DIR)/$(1)/trace_netlist.txt
	$$(call compare_trace,$(TRACE_DIR)/rtl_$(1).trace,$(TRACE_DIR)/gate_$(1).trace,$(NETLIST_LEAVE_OUT))

# Copy the layout, netlist, parasitics and constraints, write the pin table and the checksums
handoff-$(1): $(call view_files,$(1)) $(final_$(1))/store_queue.gds \
		$(HANDOFF_DIR)/$(1)/trace_rtl.txt $(HANDOFF_DIR)/$(1)/trace_netlist.txt $(HANDOFF_DIR)/$(1)/trace_netlist_rtl.txt
	cp $(final_$(1))/store_queue.gds $(final_$(1))/store_queue.odb $(final_$(1))/store_queue.v \
	  $(final_$(1))/store_queue.spef $(HANDOFF_DIR)/$(1)/
	$(foreach mode,$(HANDOFF_MODES),STAGE=sdc MODE=$(mode) FINAL_DIR=$(final_$(1)) VIEWS_DIR=$(HANDOFF_DIR)/$(1) \
	  BUILD=$(BUILD) $(OPENROAD) -no_init -exit -threads $(THREADS) flow/views.tcl > $(VIEW_LOGS)/$(1)/sdc_$(mode).log 2>&1 \
	  || { tail -5 $(VIEW_LOGS)/$(1)/sdc_$(mode).log; exit 1; };)
	$(foreach mode,$(HANDOFF_MODES),grep -q '^views: written' $(VIEW_LOGS)/$(1)/sdc_$(mode).log;)
	$(OPENROAD) -python -no_splash -exit scripts/pin_table.py --odb $(final_$(1))/store_queue.odb \
	  --out $(HANDOFF_DIR)/$(1)/store_queue_pins.csv --south-order flow/south_pins.txt
	cd $(HANDOFF_DIR)/$(1) && rm -f SHA256SUMS && sha256sum * > SHA256SUMS
	@echo "handoff: $(HANDOFF_DIR)/$(1) holds $$$$(ls $(HANDOFF_DIR)/$(1) | wc -l) files"
endef

$(foreach stepping,a0 b0,$(eval $(call stepping_rules,$(stepping))))

# Check the views of every stepping, then expect the check to reject each damaged fast model
define expect_views_failure
	@echo "check-views: bad input $(1)"
	@$(PYTHON_EXE) scripts/check_views.py --verilog $(VIEW_CASES)/store_queue.v --def $(VIEW_CASES)/store_queue.def \
	  --lef $(VIEW_CASES)/store_queue.lef --lib ss=$(VIEW_CASES)/store_queue_ss.lib --lib ff=$(1) \
	  > $(VIEW_LOGS)/$(notdir $(1)).log 2>&1; \
	status=$$?; \
	grep '^check: FAIL' $(VIEW_LOGS)/$(notdir $(1)).log; \
	if [ $$status -ne 1 ] || ! grep -q "check: FAIL $(2)" $(VIEW_LOGS)/$(notdir $(1)).log; then \
	  echo "check-views: $(1) was not rejected"; exit 1; \
	fi; \
	echo "check-views: $(1) rejected as expected"
endef

check-views: $(VIEW_STEPPINGS:%=check-views-%)
	@mkdir -p $(VIEW_LOGS)
	$(call expect_views_failure,$(VIEW_CASES)/ff_missing_pin.lib,ff: pins missing for 1 of 5 ports)
	$(call expect_views_failure,$(VIEW_CASES)/ff_slow_clock_to_output.lib,corners: 3 outputs scale by less than)
	$(call expect_views_failure,$(VIEW_CASES)/ff_supply_input_pins.lib,ff: VDD is a plain input pin)

# Trace A0's netlist with two load mask pins swapped, which the comparison must reject at a forward output
GATE_SELFTEST_CASE := tests/cases/views/netlist_swapped_mask.sed
GATE_SELFTEST_DIR := $(TRACE_DIR)/gate_selftest

.PHONY: gate-trace-selftest

gate-trace-selftest: $(final_a0)/store_queue.odb
	@mkdir -p $(GATE_SELFTEST_DIR)
	@echo "gate-trace-selftest: applying $(GATE_SELFTEST_CASE) to a copy of $(final_a0)/store_queue.v"
	sed -f $(GATE_SELFTEST_CASE) $(final_a0)/store_queue.v > $(GATE_SELFTEST_DIR)/store_queue.v
	@if cmp -s $(final_a0)/store_queue.v $(GATE_SELFTEST_DIR)/store_queue.v; then \
	  echo "gate-trace-selftest: FAILED, the case changed nothing"; exit 1; fi
	nice $(PYTHON) tests/trace/run_gate_trace.py --netlist $(GATE_SELFTEST_DIR)/store_queue.v --jobs $(CHECK_THREADS) \
	  --out $(GATE_SELFTEST_DIR)/work --trace $(GATE_SELFTEST_DIR)/swapped.trace
	@$(PYTHON) tests/trace/compare_traces.py $(FREEZE_TRACE) $(GATE_SELFTEST_DIR)/swapped.trace \
	    --leave-out $(NETLIST_LEAVE_OUT) > $(GATE_SELFTEST_DIR)/compare.txt; \
	status=$$?; \
	cat $(GATE_SELFTEST_DIR)/compare.txt; \
	if [ $$status -ne 1 ]; then \
	    echo "gate-trace-selftest: FAILED, comparison exit status $$status where 1 was expected"; exit 1; fi; \
	if ! grep -q "^  fw0_" $(GATE_SELFTEST_DIR)/compare.txt; then \
	    echo "gate-trace-selftest: FAILED, no fw0 output among the first differing ports"; exit 1; fi; \
	echo "gate-trace-selftest: passed, the swapped netlist was rejected at a fw0 output"

# Package every stepping and check its views, check the netlist trace on a damaged netlist,
# then expect the pin table to reject a pin order that the layout does not follow
handoff: $(VIEW_STEPPINGS:%=handoff-%) check-views gate-trace-selftest
	@echo "handoff: bad input $(VIEW_CASES)/south_pins_swapped.txt"
	@$(OPENROAD) -python -no_splash -exit scripts/pin_table.py --odb $(final_$(firstword $(VIEW_STEPPINGS)))/store_queue.odb \
	  --out $(VIEW_LOGS)/south_pins_swapped.csv --south-order $(VIEW_CASES)/south_pins_swapped.txt \
	  > $(VIEW_LOGS)/south_pins_swapped.log 2>&1; \
	status=$$?; \
	grep '^pins: FAIL' $(VIEW_LOGS)/south_pins_swapped.log; \
	if [ $$status -eq 0 ] || ! grep -q "pins: FAIL south pins differ" $(VIEW_LOGS)/south_pins_swapped.log; then \
	  echo "handoff: south_pins_swapped.txt was not rejected"; exit 1; \
	fi; \
	echo "handoff: south_pins_swapped.txt rejected as expected"
