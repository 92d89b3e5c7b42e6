# =============================================================================
# mutants.mk : planted-bug check of the CI set
# =============================================================================

MUTANT_JOBS ?= 4

.PHONY: mutants

mutants:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/mutants
	$(PYTHON) tests/mutants/run.py --jobs $(MUTANT_JOBS)
