# Scan shift simulation and layout figures

BUILD ?= build
PYTHON ?= python3
OPENROAD ?= openroad
SCAN_STAGE ?= stitch
STAGE ?= final
FIGURES_THREADS ?= 4
SCAN_SHIFT_DIR ?= $(BUILD)/scan_shift
LAYOUT_FIGURES_DIR ?= $(BUILD)/layout_figures
SCAN_CASES := tests/cases/scan
SCAN_BAD_CASES := bypassed_flop gate_test_enable_low
FIGURES_CASES := tests/cases/layout_figures
RUN_SCAN_SHIFT = $(PYTHON) tests/scan/run_scan_shift.py --odb $(BUILD)/$(SCAN_STAGE)/store_queue.odb \
	--chains $(BUILD)/stitch/chains.txt

.PHONY: scan-shift scan-shift-good $(SCAN_BAD_CASES:%=scan-shift-%) \
	layout-figures layout-figures-good layout-figures-no-tree layout-figures-slvt

# Shift through every chain of the database, then expect each damaged copy to fail.
# The three runs are independent, so make -j3 runs them side by side.
scan-shift: scan-shift-good $(SCAN_BAD_CASES:%=scan-shift-%)

scan-shift-good:
	$(RUN_SCAN_SHIFT) --out $(SCAN_SHIFT_DIR)/good

$(SCAN_BAD_CASES:%=scan-shift-%): scan-shift-%:
	$(RUN_SCAN_SHIFT) --out $(SCAN_SHIFT_DIR)/$* --case $(SCAN_CASES)/$*.tcl --must-fail

# Report the figures of one stage, then expect the bad inputs to fail
layout-figures: layout-figures-good layout-figures-no-tree layout-figures-slvt

layout-figures-good:
	@mkdir -p $(LAYOUT_FIGURES_DIR)
	@echo "layout-figures: $(BUILD)/$(STAGE)/store_queue.odb, log in $(LAYOUT_FIGURES_DIR)/$(STAGE).log"
	@start=$$(date +%s); \
	STAGE=$(STAGE) BUILD=$(BUILD) OUT=$(LAYOUT_FIGURES_DIR) \
	  $(OPENROAD) -no_init -exit -threads $(FIGURES_THREADS) scripts/layout_figures.tcl \
	  > $(LAYOUT_FIGURES_DIR)/$(STAGE).log 2>&1; \
	status=$$?; \
	grep '^figures:' $(LAYOUT_FIGURES_DIR)/$(STAGE).log; \
	echo "layout-figures: exit $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then tail -5 $(LAYOUT_FIGURES_DIR)/$(STAGE).log; exit 1; fi

# Expect the figures of a stage, after an optional case, to fail in the named section
define expect_figures_failure
	@mkdir -p $(LAYOUT_FIGURES_DIR)
	@echo "layout-figures: bad input $(1)"
	@STAGE=$(2) CASE=$(3) BUILD=$(BUILD) OUT=$(LAYOUT_FIGURES_DIR) \
	  $(OPENROAD) -no_init -exit -threads $(FIGURES_THREADS) scripts/layout_figures.tcl \
	  > $(LAYOUT_FIGURES_DIR)/$(1).log 2>&1; \
	status=$$?; \
	grep '^figures: FAIL' $(LAYOUT_FIGURES_DIR)/$(1).log; \
	if [ $$status -eq 0 ] || ! grep -q '^figures: FAIL $(4):' $(LAYOUT_FIGURES_DIR)/$(1).log; then \
	  echo "layout-figures: $(1) was not rejected in section $(4)"; exit 1; \
	fi; \
	echo "layout-figures: $(1) rejected as expected"
endef

# The stitched database has no clock tree yet
layout-figures-no-tree:
	$(call expect_figures_failure,no_tree,stitch,,clock)

layout-figures-slvt:
	$(call expect_figures_failure,all_lvt_to_slvt,$(STAGE),$(FIGURES_CASES)/all_lvt_to_slvt.tcl,slvt)
