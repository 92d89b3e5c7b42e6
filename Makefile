# =============================================================================
# Makefile : build, test and full-size flow entry points
# =============================================================================

PYTHON  ?= python3
VARIANT ?= A
JOBS    ?= $(shell nproc)

.PHONY: test lint model-test tb-test tb-long synth-all pack-check-all full results clean

# -----------------------------------------------------------------------------
# CI entry point
# -----------------------------------------------------------------------------

test: lint check-pins check-plls lint-clocking model-test tb-test pack-check-all

lint:
	$(PYTHON) -m pytest -q tests/test_lint.py

model-test:
	$(PYTHON) -m pytest -q tests/model

tb-test:
	$(PYTHON) -m pytest -q -n $(JOBS) -m "not long" tests/test_top.py tests/test_spy_registers.py

tb-long:
	$(PYTHON) -m pytest -q -n $(JOBS) -m long tests/test_top.py tests/test_spy_registers.py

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

clean:
	rm -rf build/A build/B build/tb

include flow/flow.mk
