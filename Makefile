# atrium_pm

.DEFAULT_GOAL := place
BUILD ?= build

include flow/flow.mk
include flow/checks.mk
include flow/views.mk

.PHONY: cases cases-check bench signoff-function ci

# Test cases from the reference model
cases:
	python3 model/gen_cases.py

cases-check:
	rm -rf $(BUILD)/ci/cases && mkdir -p $(BUILD)/ci/cases
	python3 model/gen_cases.py --out $(BUILD)/ci/cases > $(BUILD)/ci/cases.log
	diff -r -q tests/cases $(BUILD)/ci/cases

# The testbench on the RTL, as the sign-off runs it
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff_bench

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/ci/function

# Continuous integration: the function checks run beside the flow, then the gate-level checks of the placed netlist
ci:
	@mkdir -p $(BUILD)/ci
	@scripts/ci_steps.sh $(BUILD)/ci
