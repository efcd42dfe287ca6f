# Store queue build and test

BUILD ?= build
THREADS ?= 8
SIGNOFF_CONFIG := signoff/store_queue.toml
PYTHON ?= python3

.PHONY: ci function freeze-check freeze-trace bench mutants unit early check-floorplan docs clean signoff

# Revision at which the RTL was frozen, and the port trace recorded from it
FREEZE_TAG := rtl-freeze
FREEZE_TRACE := tests/cases/freeze/rtl-freeze.trace.gz

# Run everything that CI runs
ci: function freeze-check synth-repeat unit xcheck b0-bench b0-unit b0-trace gpl check-floorplan early

# Check the lock, design.json and the testbench
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench -j $(THREADS)

# Run the bench with mutants
mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants -j $(THREADS)

# Check the bench, its coverage and its mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function -j $(THREADS)

# Compare the port traces of the working tree with the recorded trace of the frozen RTL.
# The recorded trace is committed, so that a checkout without tags can run the comparison.
freeze-check: trace
	$(PYTHON) tests/trace/compare_traces.py $(FREEZE_TRACE) $(BUILD)/trace/current.trace

# Record the frozen RTL's port trace again (needs the tag; rerun when the trace harness changes)
freeze-trace:
	$(MAKE) trace-compare REF=$(FREEZE_TAG) BUILD=$(BUILD)
	commit=$$(git rev-parse --short=12 "$(FREEZE_TAG)^{commit}") \
	    && gzip -n -9 -c $(BUILD)/trace/ref-$$commit/ref.trace > $(FREEZE_TRACE)

# Run the unit tests of the models and scripts
unit:
	$(PYTHON) -m pytest -q tests

# Judge constraints and taps on the placed database
early: $(BUILD)/gpl/store_queue.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/gpl/store_queue.odb --out $(BUILD)/signoff/early -j $(THREADS)

# Rebuild A0 to GDS and B0 from A0's final layout, run the own scripts on both, then both
# sign-offs. The own scripts come first, so that they run whatever the verdicts are, and
# B0's sign-off runs whatever A0's verdict is.
signoff: gds
	$(MAKE) scan-shift SCAN_STAGE=final BUILD=$(BUILD)
	$(MAKE) xcheck layout-figures STAGE=final BUILD=$(BUILD)
	$(MAKE) check-layout BUILD=$(BUILD) THREADS=$(THREADS)
	$(MAKE) trace trace-selftest BUILD=$(BUILD)
	$(MAKE) b0-gds b0-synth b0-check-layout b0-repair-check b0-scan-shift b0-xcheck b0-trace BUILD=$(BUILD) THREADS=$(THREADS)
	$(MAKE) layout-figures-good STAGE=final BUILD=$(BUILD)/b0
	$(MAKE) views check-views BUILD=$(BUILD) THREADS=$(THREADS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --out $(BUILD)/signoff/full -j $(THREADS) || status=1; \
	signoff run $(B0_CONFIG) -D build=$(BUILD) --out $(BUILD)/signoff/b0 -j $(THREADS) || status=1; \
	exit $$status

# Build the documents, failing on any warning
docs:
	mkdir -p $(BUILD)/doc
	for file in doc/*.rst runs/*.rst; do $(PYTHON) -m docutils --halt=warning $$file $(BUILD)/doc/$$(basename $$file .rst).html || exit 1; done

clean:
	rm -rf $(BUILD)/*

include flow/synth.mk
include flow/flow.mk
include flow/layout.mk
include model/model.mk
include flow/checks.mk
include flow/signoff_checks.mk
include flow/b0.mk
include flow/handoff.mk
