# Reset and trace checks

BUILD ?= build
PYTHON ?= python3
CHECK_THREADS := 2
TRACE_DIR := $(BUILD)/trace
RUN_TRACE := CHECK_THREADS=$(CHECK_THREADS) PYTHON=$(PYTHON) tests/trace/run_trace.sh

.PHONY: xcheck b0-xcheck trace trace-compare trace-selftest

# Four-state reset check, then the broken copy it must reject
xcheck:
	$(PYTHON) tests/xcheck/run_xcheck.py --out $(BUILD)/xcheck

# Four-state reset check of the patched B0 copy
b0-xcheck: $(BUILD)/b0/design.json
	$(PYTHON) tests/xcheck/run_xcheck.py --root $(BUILD)/b0 --out $(BUILD)/b0/xcheck

# Trace the workload run on the working tree
trace:
	$(RUN_TRACE) . $(TRACE_DIR)/current $(TRACE_DIR)/current.trace

# Trace revision REF with the harness of the working tree, and compare
trace-compare: trace
	@test -n "$(REF)" || { echo "trace-compare: name a git revision, for example REF=HEAD"; exit 1; }
	@command -v git > /dev/null || { echo "trace-compare: git not found"; exit 1; }
	@commit=$$(git rev-parse --verify --quiet "$(REF)^{commit}") \
	    || { echo "trace-compare: '$(REF)' is not a revision of this repository"; exit 1; }; \
	reference=$(TRACE_DIR)/ref-$$(git rev-parse --short=12 $$commit); \
	echo "trace-compare: exporting $(REF) ($$commit) to $$reference/src"; \
	rm -rf $$reference/src && mkdir -p $$reference/src \
	    && git archive $$commit design.json rtl | tar -x -C $$reference/src \
	    && $(RUN_TRACE) $$reference/src $$reference $$reference/ref.trace \
	    && $(PYTHON) tests/trace/compare_traces.py $$reference/ref.trace $(TRACE_DIR)/current.trace

# Apply a one-cycle change to a copy of the working tree, which the comparison must reject at sd_ready
SELFTEST_PATCH := tests/cases/trace/sd_ready_late.patch
SELFTEST_DIR := $(TRACE_DIR)/patched

trace-selftest: trace
	@command -v patch > /dev/null || { echo "trace-selftest: patch not found"; exit 1; }
	@echo "trace-selftest: applying $(SELFTEST_PATCH) to a copy of the working tree"
	rm -rf $(SELFTEST_DIR)/src
	mkdir -p $(SELFTEST_DIR)/src
	cp -r design.json rtl $(SELFTEST_DIR)/src/
	patch -d $(SELFTEST_DIR)/src -p1 --batch --forward < $(SELFTEST_PATCH)
	$(RUN_TRACE) $(SELFTEST_DIR)/src $(SELFTEST_DIR) $(SELFTEST_DIR)/patched.trace
	@$(PYTHON) tests/trace/compare_traces.py $(TRACE_DIR)/current.trace $(SELFTEST_DIR)/patched.trace \
	    > $(SELFTEST_DIR)/compare.txt; \
	status=$$?; \
	cat $(SELFTEST_DIR)/compare.txt; \
	if [ $$status -ne 1 ]; then \
	    echo "trace-selftest: FAILED, comparison exit status $$status where 1 was expected"; exit 1; fi; \
	if ! grep -q "^  sd_ready " $(SELFTEST_DIR)/compare.txt; then \
	    echo "trace-selftest: FAILED, sd_ready is not among the first differing ports"; exit 1; fi; \
	echo "trace-selftest: passed, the patched copy was rejected at sd_ready"
