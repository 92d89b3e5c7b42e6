# =============================================================================
# Makefile : build, test and full-size flow entry points
# =============================================================================

PYTHON       ?= python3
VARIANT      ?= A
JOBS         ?= $(shell nproc)
PYTEST_FLAGS ?=

.PHONY: test lint model-test flow-test tb-test tb-long pack-check-all full results release clean

# -----------------------------------------------------------------------------
# CI entry point
# -----------------------------------------------------------------------------

test: lint check-pins check-plls lint-clocking model-test flow-test tb-test pack-check-all

lint:
	$(PYTHON) -m pytest -q tests/test_lint.py

model-test:
	$(PYTHON) -m pytest -q tests/model

flow-test:
	$(PYTHON) -m pytest -q tests/test_timing_summary.py tests/test_flow_keys.py tests/test_signoff.py \
	    tests/test_release.py tests/test_routed_sta.py tests/test_pll_reference.py \
	    tests/test_check_copies.py tests/test_control_sets.py

tb-test:
	$(PYTHON) -m pytest -q -n $(JOBS) -m "not long" $(PYTEST_FLAGS) tests/test_top.py tests/test_resets_limits.py \
	    tests/test_spy_registers.py tests/test_tap_control.py tests/test_interface_outcomes.py \
	    tests/test_bend_filter.py tests/test_bend_window.py tests/test_slot_timing.py \
	    tests/test_register_timing.py \
	    tests/test_spy_core_reset.py tests/test_power_up.py

tb-long:
	$(PYTHON) -m pytest -q -n $(JOBS) -m long $(PYTEST_FLAGS) tests/test_top.py tests/test_resets_limits.py \
	    tests/test_spy_registers.py tests/test_tap_control.py tests/test_interface_outcomes.py \
	    tests/test_bend_filter.py tests/test_spy_stillness.py

# The two syntheses take about nine minutes each and run side by side.
pack-check-all:
	@mkdir -p build
	$(MAKE) pack-check VARIANT=A > build/pack-check-A.out 2>&1 & first=$$!; \
	$(MAKE) pack-check VARIANT=B > build/pack-check-B.out 2>&1; second=$$?; \
	wait $$first; status=$$?; \
	tail -n 5 build/pack-check-A.out build/pack-check-B.out; \
	test $$status -eq 0 -a $$second -eq 0
	$(PYTHON) -m pytest -q tests/test_fit.py

# -----------------------------------------------------------------------------
# Full size, outside CI
# -----------------------------------------------------------------------------

full:
	$(MAKE) pnr-seeds VARIANT=A
	$(MAKE) pnr-seeds VARIANT=B

results: test tb-long full

# Every part runs even when an earlier one fails; the summary lists them all
release:
	$(PYTHON) flow/release.py --build build --make "$(MAKE)" \
	    --pack A=$(COMMITTED_SEED_A) --pack B=$(COMMITTED_SEED_B)

clean:
	rm -rf build/A build/B build/tb build/release build/signoff_A.txt build/signoff_B.txt build/release_summary.txt

include flow/flow.mk
include tests/mutants/mutants.mk
include tests/verification.mk
