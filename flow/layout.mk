# Layout stages after placement

FLOW_HOME ?= /opt/orfs/flow
KLAYOUT ?= klayout
ORFS_UTIL := $(FLOW_HOME)/util
LAYOUT_CASES := tests/cases/layout
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

.PHONY: stitch cts global route eco finish gds check-layout layout-picture

stitch: $(BUILD)/stitch/store_queue.odb
cts: $(BUILD)/cts/store_queue.odb
global: $(BUILD)/global/store_queue.odb
route: $(BUILD)/route/store_queue.odb
eco: $(BUILD)/eco/store_queue.odb
finish: $(BUILD)/final/store_queue.odb $(BUILD)/final/store_queue.gds
gds: $(BUILD)/final/store_queue.gds

$(BUILD)/stitch/store_queue.odb: $(BUILD)/place/store_queue.odb flow/stitch.tcl
	$(call run_stage,stitch,flow/stitch.tcl)

$(BUILD)/cts/store_queue.odb: $(BUILD)/stitch/store_queue.odb flow/cts.tcl constraints/func.sdc
	$(call run_stage,cts,flow/cts.tcl)

# Largest setup miss at SS, in ps, with which detailed routing may start
export SETUP_LIMIT_PS ?= -50

$(BUILD)/global/store_queue.odb: $(BUILD)/cts/store_queue.odb flow/route.tcl
	$(call run_stage,global,flow/route.tcl)

# Passes of detailed routing, empty for as many as it needs
export DRT_END_ITER ?=

$(BUILD)/route/store_queue.odb: $(BUILD)/global/store_queue.odb flow/route.tcl
	$(call run_stage,route,flow/route.tcl)

# With nothing to repair the stage copies its input, and the copy keeps the input's time
# to the second, older than the input itself: the output is touched, so that a later make
# takes it as up to date.
$(BUILD)/eco/store_queue.odb: $(BUILD)/route/store_queue.odb flow/eco.tcl flow/eco_route.tcl flow/eco_markers.tcl
	$(call run_stage,eco,flow/eco.tcl)
	@touch $@

# The final stage reads the post-route repair, or the detailed route with FINAL_INPUT=route
export FINAL_INPUT ?= eco

$(BUILD)/final/store_queue.odb: $(BUILD)/$(FINAL_INPUT)/store_queue.odb flow/finish.tcl
	$(call run_stage,final,flow/finish.tcl)
	$(call run_chain_check,$(BUILD)/final/store_queue.odb,chains_final)

# Stream the layout with the kit's cell GDS. The register files have no GDS
# in the kit, so they stay empty cells.
$(BUILD)/final/store_queue.gds: $(BUILD)/final/store_queue.odb
	$(PYTHON_EXE) $(ORFS_UTIL)/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/final/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(BUILD)/final
	@echo "gds: streaming $@, log in $(BUILD)/final/gds.log"
	@GDS_ALLOW_EMPTY='fakeregfile_.*' $(KLAYOUT) -zz -rd design_name=store_queue \
	  -rd in_def=$(BUILD)/final/store_queue.def -rd in_files="$(CELL_GDS)" -rd seal_file= \
	  -rd out_file=$(BUILD)/final/partial.gds -rd tech_file=$(BUILD)/final/klayout.lyt -rd layer_map= \
	  -r $(ORFS_UTIL)/def2stream.py > $(BUILD)/final/gds.log 2>&1; \
	status=$$?; \
	grep -E '^\[(ERROR|WARNING)\]' $(BUILD)/final/gds.log | sed 's/^/gds: /'; \
	if [ $$status -ne 0 ] || grep -q '^\[ERROR\]' $(BUILD)/final/gds.log; then \
	  echo "gds: failed with exit $$status"; exit 1; \
	fi
	mv $(BUILD)/final/partial.gds $@
	@echo "gds: written $@"

# Trace the scan chains on a database against the chain file
define run_chain_check
	@mkdir -p $(BUILD)/check_layout
	@STAGE=stitch_check ODB=$(1) CHAINS=$(BUILD)/stitch/chains.txt BUILD=$(BUILD) \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) flow/stitch.tcl > $(BUILD)/check_layout/$(2).log 2>&1; \
	status=$$?; \
	grep '^check:' $(BUILD)/check_layout/$(2).log; \
	if [ $$status -ne 0 ]; then exit 1; fi
endef

# Expect a stage check to fail on a damaged database or log
define expect_layout_failure
	@echo "check-layout: bad input $(3)"
	@STAGE=$(1) ODB=$(2) CASE=$(3) LOG=$(3) CHAINS=$(BUILD)/stitch/chains.txt BUILD=$(BUILD) \
	  SPEF=$(BUILD)/eco/clock_slew.spef OUT=$(BUILD)/check_layout/case.odb \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) $(4) > $(BUILD)/check_layout/$(notdir $(3)).log 2>&1; \
	status=$$?; \
	grep '^check:' $(BUILD)/check_layout/$(notdir $(3)).log | tail -8; \
	if [ $$status -eq 0 ] || ! grep -q "check: FAIL" $(BUILD)/check_layout/$(notdir $(3)).log; then \
	  echo "check-layout: $(3) was not rejected"; exit 1; \
	fi; \
	echo "check-layout: $(3) rejected as expected"
endef

check-layout: $(BUILD)/stitch/store_queue.odb $(BUILD)/cts/store_queue.odb $(BUILD)/eco/store_queue.odb
	mkdir -p $(BUILD)/check_layout
	$(call run_chain_check,$(BUILD)/stitch/store_queue.odb,chains_stitch)
	$(call expect_layout_failure,stitch_check,$(BUILD)/stitch/store_queue.odb,$(LAYOUT_CASES)/chain_ends_on_synchronizer.tcl,flow/stitch.tcl)
	$(call expect_layout_failure,stitch_check,$(BUILD)/stitch/store_queue.odb,$(LAYOUT_CASES)/chain_mixes_clocks.tcl,flow/stitch.tcl)
	$(call expect_layout_failure,cts_check,$(BUILD)/cts/store_queue.odb,$(LAYOUT_CASES)/macro_on_clock_root.tcl,flow/cts.tcl)
	$(call expect_layout_failure,cts_check,$(BUILD)/cts/store_queue.odb,$(LAYOUT_CASES)/clock_leaf_far.tcl,flow/cts.tcl)
	$(call expect_layout_failure,route_check,,$(LAYOUT_CASES)/global_route_overflow.log,flow/route.tcl)
	$(call expect_layout_failure,eco_check,,$(LAYOUT_CASES)/eco_route_markers.log,flow/eco.tcl)
	$(call expect_layout_failure,eco_clock_slew,$(BUILD)/eco/store_queue.odb,$(LAYOUT_CASES)/clock_leaf_overloaded.tcl,flow/eco.tcl)

# Draw the final layout by unit, with the clock tree and the floorplan's regions,
# which placement removes from the database
layout-picture: $(BUILD)/final/store_queue.odb
	$(PYTHON_EXE) scripts/layout_picture.py --def $(BUILD)/final/store_queue.def \
	  --floorplan $(BUILD)/floorplan/store_queue.def --lef $(GDS_LEFS) --out $(BUILD)/final/store_queue.png
