# Pin compatibility of the derivative's abstract
#
# Included by the Makefile. Both targets read the abstracts as they stand and rebuild nothing.
# For other files: make lef-compare DERIVED=FILE REFERENCE=FILE

DERIVED ?= build/c32/views/kura_fcrx_c32.lef
REFERENCE ?= build/flow/views/kura_fcrx.lef
LEF_COMPARE_WORK ?= build/lef_compare_selftest
PYTHON_EXE ?= python3

.PHONY: lef-compare lef-compare-selftest

lef-compare:
	@$(PYTHON_EXE) scripts/lef_compare.py --reference $(REFERENCE) --derived $(DERIVED)

lef-compare-selftest:
	@$(PYTHON_EXE) tests/checks/lef_compare_selftest.py --reference $(REFERENCE) --work $(LEF_COMPARE_WORK)
