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
	YOSYS=$(YOSYS) L1_DEPTH=$(L1_DEPTH) flow/synth_run.sh $(@D) $(B0_DIR)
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

# Stepping B0 layout, an ECO on A0's final database
# The ECO takes A0's synthesized netlist, chain file and final database from BUILD, and writes
# its database, chain file and final layout under BUILD/b0. B0_INPUT names another A0 database,
# such as the global route's, and the layout check compares B0 with the DEF that the ECO writes
# of its input.
B0_INPUT ?= $(BUILD)/final/store_queue.odb
B0_LAYOUT_CASES := tests/cases/b0_layout
B0_A0_DEF ?= $(B0_DIR)/eco/a0.def

.PHONY: b0-eco b0-finish b0-gds b0-check-layout b0-scan-shift b0-repair-check

b0-eco: $(B0_DIR)/eco/store_queue.odb
b0-finish: $(B0_DIR)/final/store_queue.odb $(B0_DIR)/final/store_queue.gds
b0-gds: $(B0_DIR)/final/store_queue.gds

# Bring in B0's logic, place, clock, stitch and route it
# A0 is frozen, so its files are read but never rebuilt from here. A route that stops on a pin
# without access point (exit 4) left its database as store_queue.access.odb, whose unrouted
# nets flow/eco_markers.tcl then routes; markers left (exit 3) are repaired the same way.
B0_A0_FILES := $(B0_INPUT) $(BUILD)/synth/store_queue.v $(BUILD)/stitch/chains.txt

$(B0_DIR)/eco/store_queue.change.odb: flow/eco_b0.tcl flow/spef_merge.tcl flow/eco_route.tcl flow/eco_markers.tcl flow/setup.tcl constraints/func.sdc
	@for file in $(B0_A0_FILES); do \
	  if [ ! -f $$file ]; then echo "b0-eco: A0's $$file is missing"; exit 1; fi; \
	done
	mkdir -p $(@D)
	@echo "b0-eco: running flow/eco_b0.tcl on $(B0_INPUT), log in $(@D)/eco_b0.log"
	@start=$$(date +%s); \
	B0_INPUT=$(B0_INPUT) BUILD=$(BUILD) \
	  $(FLOW_OPENROAD) -no_init -exit -threads $(FLOW_THREADS) flow/eco_b0.tcl > $(@D)/eco_b0.log 2>&1; \
	status=$$?; \
	grep -E '^(eco_b0|eco_route|check):' $(@D)/eco_b0.log; \
	for attempt in 1 2; do \
	  if [ $$status -ne 4 ]; then break; fi; \
	  echo "b0-eco: routing the nets of pins without access point, attempt $$attempt, log in $(@D)/access$$attempt.log"; \
	  ODB=$(@D)/store_queue.access.odb DRC= REPORT=$(@D)/drc.rpt OUT=$(@D)/store_queue.markers.odb \
	    $(FLOW_OPENROAD) -no_init -exit -threads $(FLOW_THREADS) flow/eco_markers.tcl > $(@D)/access$$attempt.log 2>&1; \
	  status=$$?; \
	  grep -E '^(eco_markers|eco_route|check):' $(@D)/access$$attempt.log; \
	  if [ $$status -eq 4 ]; then mv $(@D)/store_queue.markers_access.odb $(@D)/store_queue.access.odb; fi; \
	done; \
	for attempt in 1 2; do \
	  if [ $$status -ne 3 ]; then break; fi; \
	  echo "b0-eco: repairing the markers, attempt $$attempt, log in $(@D)/markers$$attempt.log"; \
	  ODB=$(@D)/store_queue.markers.odb DRC=$(@D)/drc.rpt REPORT=$(@D)/drc.rpt OUT=$(@D)/store_queue.fixed.odb \
	    $(FLOW_OPENROAD) -no_init -exit -threads $(FLOW_THREADS) flow/eco_markers.tcl > $(@D)/markers$$attempt.log 2>&1; \
	  status=$$?; \
	  grep -E '^(eco_markers|eco_route|check):' $(@D)/markers$$attempt.log; \
	  if [ -f $(@D)/store_queue.fixed.odb ]; then mv $(@D)/store_queue.fixed.odb $(@D)/store_queue.markers.odb; fi; \
	done; \
	if [ $$status -eq 0 ] && [ -f $(@D)/store_queue.markers.odb ]; then mv $(@D)/store_queue.markers.odb $(@D)/store_queue.odb; fi; \
	echo "b0-eco: exit $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then tail -20 $(@D)/eco_b0.log; exit 1; fi; \
	mv $(@D)/store_queue.odb $@

# Repair the routed change on its own extraction: size the new cells, and the A0 cells that
# drive them within the cell limit, then route the changed nets again
# A change on a global-route A0 has no wires to extract, and is taken as it is.
B0_REPAIR_ROUNDS ?= 3
$(B0_DIR)/eco/store_queue.odb: $(B0_DIR)/eco/store_queue.change.odb flow/eco_b0_repair.tcl flow/eco_route.tcl flow/eco_markers.tcl
	@mkdir -p $(B0_DIR)/repair
	@if [ -f $(@D)/unrouted/store_queue.odb ]; then \
	  echo "b0-repair: the change is routed globally only, taken as it is"; \
	  cp $< $@ && touch $@; exit $$?; \
	fi; \
	echo "b0-repair: running flow/eco_b0_repair.tcl on $<, log in $(B0_DIR)/repair/repair.log"; \
	start=$$(date +%s); \
	ODB=$< OUT=$(@D)/store_queue.repaired.odb A0=$(B0_INPUT) ROUNDS=$(B0_REPAIR_ROUNDS) BUILD=$(BUILD) \
	  $(FLOW_OPENROAD) -no_init -exit -threads $(FLOW_THREADS) flow/eco_b0_repair.tcl > $(B0_DIR)/repair/repair.log 2>&1; \
	status=$$?; \
	grep -E '^(b0_repair|eco_route|eco_markers|check):' $(B0_DIR)/repair/repair.log; \
	echo "b0-repair: exit $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then tail -20 $(B0_DIR)/repair/repair.log; exit 1; fi; \
	mv $(@D)/store_queue.repaired.odb $@
	@touch $@

# Finish B0 as A0 is finished, from the ECO's database, then trace its chains
# A change on a global-route A0 has no wires to extract, so the layout that the ECO wrote to
# eco/unrouted is taken as it is.
$(B0_DIR)/final/store_queue.odb: $(B0_DIR)/eco/store_queue.odb flow/finish.tcl
	mkdir -p $(@D)
	@if [ -f $(B0_DIR)/eco/unrouted/store_queue.odb ]; then \
	  echo "b0-finish: taking $(B0_DIR)/eco/unrouted, routed globally only and not extracted"; \
	  cp $(B0_DIR)/eco/unrouted/store_queue.def $(B0_DIR)/eco/unrouted/store_queue.v $(@D)/ && \
	  cp $(B0_DIR)/eco/unrouted/store_queue.odb $@ || exit 1; \
	else \
	  echo "b0-finish: running flow/finish.tcl on $<, log in $(@D)/final.log"; \
	  start=$$(date +%s); \
	  STAGE=final BUILD=$(B0_DIR) FINAL_INPUT=eco L1_DEPTH=$(L1_DEPTH) \
	    $(FLOW_OPENROAD) -no_init -exit -threads $(FLOW_THREADS) flow/finish.tcl > $(@D)/final.log 2>&1; \
	  status=$$?; \
	  grep -E '^(final|check):' $(@D)/final.log; \
	  echo "b0-finish: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ]; then tail -20 $(@D)/final.log; exit 1; fi; \
	fi
	@mkdir -p $(B0_DIR)/check_layout
	@STAGE=stitch_check ODB=$@ CHAINS=$(B0_DIR)/stitch/chains.txt BUILD=$(B0_DIR) \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) flow/stitch.tcl > $(B0_DIR)/check_layout/chains_final.log 2>&1; \
	status=$$?; \
	grep '^check:' $(B0_DIR)/check_layout/chains_final.log; \
	if [ $$status -ne 0 ]; then exit 1; fi

# Stream B0's layout as A0's is streamed
$(B0_DIR)/final/store_queue.gds: $(B0_DIR)/final/store_queue.odb
	$(PYTHON_EXE) $(ORFS_UTIL)/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(B0_DIR)/final/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(B0_DIR)/final
	@echo "b0-gds: streaming $@, log in $(B0_DIR)/final/gds.log"
	@GDS_ALLOW_EMPTY='fakeregfile_.*' $(KLAYOUT) -zz -rd design_name=store_queue \
	  -rd in_def=$(B0_DIR)/final/store_queue.def -rd in_files="$(CELL_GDS)" -rd seal_file= \
	  -rd out_file=$(B0_DIR)/final/partial.gds -rd tech_file=$(B0_DIR)/final/klayout.lyt -rd layer_map= \
	  -r $(ORFS_UTIL)/def2stream.py > $(B0_DIR)/final/gds.log 2>&1; \
	status=$$?; \
	grep -E '^\[(ERROR|WARNING)\]' $(B0_DIR)/final/gds.log | sed 's/^/b0-gds: /'; \
	if [ $$status -ne 0 ] || grep -q '^\[ERROR\]' $(B0_DIR)/final/gds.log; then \
	  echo "b0-gds: failed with exit $$status"; exit 1; \
	fi
	mv $(B0_DIR)/final/partial.gds $@
	@echo "b0-gds: written $@"

# Check the new flops' clocks and chains and the cell counts against A0's final layout, then
# expect the check to reject a layout with an unclocked, unchained flop and a new clock buffer
b0-check-layout: $(B0_DIR)/final/store_queue.odb
	$(PYTHON_EXE) scripts/check_b0_layout.py --a0 $(B0_A0_DEF) \
	  --b0 $(B0_DIR)/final/store_queue.def --chains $(B0_DIR)/stitch/chains.txt
	@echo "b0-check-layout: bad input $(B0_LAYOUT_CASES)/b0_unclocked_flop.def"
	@mkdir -p $(B0_DIR)/check_layout
	@$(PYTHON_EXE) scripts/check_b0_layout.py --a0 $(B0_LAYOUT_CASES)/a0.def \
	  --b0 $(B0_LAYOUT_CASES)/b0_unclocked_flop.def --chains $(B0_LAYOUT_CASES)/chains.txt \
	  > $(B0_DIR)/check_layout/b0_unclocked_flop.log 2>&1; \
	status=$$?; \
	grep 'FAIL' $(B0_DIR)/check_layout/b0_unclocked_flop.log; \
	if [ $$status -ne 1 ] || ! grep -q "FAIL clock:" $(B0_DIR)/check_layout/b0_unclocked_flop.log \
	    || ! grep -q "FAIL scan:" $(B0_DIR)/check_layout/b0_unclocked_flop.log; then \
	  echo "b0-check-layout: b0_unclocked_flop.def was not rejected"; exit 1; \
	fi; \
	echo "b0-check-layout: b0_unclocked_flop.def rejected as expected"

# Expect the repair's report to reject a change over the cell limit and an unreadable list of
# A0's cells. Each bad input is a list of A0's cells read with B0's repaired database: one short
# of its last 300 cells, which then count as added, and one with a line that is not a cell. The
# sessions write under $(B0_DIR)/repair_check, apart from the repair's own files. B0's repair must
# have run: the check reads its files and builds nothing.
B0_REPAIR_CHECK := $(B0_DIR)/repair_check
B0_REPAIR_CASES := short:more-than-the-250 unparsed:unparsed-line

b0-repair-check:
	@for file in $(B0_DIR)/eco/store_queue.odb $(B0_DIR)/repair/a0_cells.txt; do \
	  test -s $$file || { echo "b0-repair-check: $$file is missing"; exit 1; }; \
	done
	rm -rf $(B0_REPAIR_CHECK)
	mkdir -p $(B0_REPAIR_CHECK)
	head -n -300 $(B0_DIR)/repair/a0_cells.txt > $(B0_REPAIR_CHECK)/a0_short.txt
	(cat $(B0_DIR)/repair/a0_cells.txt; echo "not a cell line") > $(B0_REPAIR_CHECK)/a0_unparsed.txt
	@for case in $(B0_REPAIR_CASES); do \
	  name=$${case%%:*}; expect=$$(echo $${case#*:} | tr - ' '); \
	  echo "b0-repair-check: bad input a0_$$name.txt, expecting '$$expect'"; \
	  STAGE=b0_repair_report ODB=$(B0_DIR)/eco/store_queue.odb LIST=$(B0_REPAIR_CHECK)/a0_$$name.txt \
	    BUILD=$(B0_REPAIR_CHECK)/$$name \
	    $(OPENROAD) -no_init -exit -threads $(THREADS) flow/eco_b0_repair.tcl > $(B0_REPAIR_CHECK)/$$name.log 2>&1; \
	  status=$$?; \
	  grep '^check:' $(B0_REPAIR_CHECK)/$$name.log; \
	  if [ $$status -ne 1 ] || ! grep -q "^check: FAIL.*$$expect" $(B0_REPAIR_CHECK)/$$name.log; then \
	    echo "b0-repair-check: a0_$$name.txt was not rejected (exit $$status)"; exit 1; \
	  fi; \
	  echo "b0-repair-check: a0_$$name.txt rejected as expected"; \
	done

# Shift through every chain of B0's final layout with B0's chain file
b0-scan-shift:
	$(PYTHON) tests/scan/run_scan_shift.py --odb $(B0_DIR)/final/store_queue.odb \
	  --chains $(B0_DIR)/stitch/chains.txt --out $(B0_DIR)/scan_shift/good
