# =============================================================================
# verification.mk : release checks outside CI
# =============================================================================

.PHONY: release-checks-selftest rate-runs coverage netlist-smoke

# -----------------------------------------------------------------------------
# Checker self-tests
# -----------------------------------------------------------------------------

release-checks-selftest:
	$(PYTHON) -m pytest -q tests/test_release_checks.py

# -----------------------------------------------------------------------------
# Rate runs
# -----------------------------------------------------------------------------

RATE_SLOTS ?= 2000
RATE_JOBS  ?= 6

rate-runs: release-checks-selftest
	$(PYTHON) tests/rate_runs.py --slots $(RATE_SLOTS) --jobs $(RATE_JOBS)

# -----------------------------------------------------------------------------
# Line coverage
# -----------------------------------------------------------------------------

COVERAGE_JOBS ?= 4

# The report is written even when a testbench run fails, and the target then
# fails with it.
coverage: release-checks-selftest
	rm -rf build/coverage/cases
	PYTHONPATH=tests COVERAGE_BUILD_JOBS=2 $(PYTHON) -m pytest -q -p coverage_build \
	    -n $(COVERAGE_JOBS) -k "not icarus and not primitive" tests/test_top.py \
	    tests/test_resets_limits.py tests/test_spy_registers.py tests/test_bend_filter.py \
	    tests/test_interface_outcomes.py; \
	status=$$?; \
	$(PYTHON) tests/coverage_report.py --runs-status $$status

# -----------------------------------------------------------------------------
# Netlist smoke test
# -----------------------------------------------------------------------------

netlist-smoke: release-checks-selftest
	@mkdir -p build
	$(MAKE) synth VARIANT=A > build/synth-A.out 2>&1 & first=$$!; \
	$(MAKE) synth VARIANT=B > build/synth-B.out 2>&1; second=$$?; \
	wait $$first; status=$$?; \
	tail -n 3 build/synth-A.out build/synth-B.out; \
	test $$status -eq 0 -a $$second -eq 0
	TMPDIR=/tmp $(PYTHON) tests/netlist_smoke.py
