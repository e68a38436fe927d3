SHELL := /bin/bash
BUILD ?= build
CONFIG := signoff/bergelmir_dms.toml
PYTHON ?= python3
SIGNOFF_JOBS ?= 8

.PHONY: all cases test-model check-cases bench mutants reset-xcheck reset-xcheck-test scan-shift scan-shift-test ci signoff signoff-run clean

all: bench

include model/model.mk
include flow/flow.mk

# model and cases
test-model:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

# the committed cases must be what the generator writes
check-cases: cases
	@test -z "$$(git status --porcelain -- tests/cases)" || { git status --short -- tests/cases; echo "tests/cases differ from the generator"; exit 1; }

# function checks of the sign-off tool
bench: cases
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bench

mutants: cases
	signoff run $(CONFIG) --only mutants,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/mutants

# four-state reset simulation in Icarus, and its check on a broken copy
reset-xcheck:
	scripts/reset_xcheck/run.sh $(BUILD)/reset_xcheck

reset-xcheck-test:
	BUILD=$(BUILD) tests/flow/reset_xcheck_fails.sh

# shift through every scan chain of the final netlist, and the check of that
# run on broken copies (about ten minutes, outside continuous integration)
scan-shift: finish
	scripts/scan_shift/run.sh $(FLOW_RESULTS)/6_final.v $(BUILD)/scan_shift

scan-shift-test: finish
	FLOW_RESULTS=$(FLOW_RESULTS) tests/flow/scan_shift_fails.sh $(FLOW_RESULTS)/6_final.v $(BUILD)/scan_shift_test

# continuous integration
ci: test-model check-cases bench mutants reset-xcheck reset-xcheck-test early check-floorplan check-floorplan-test

# full sign-off from a clean checkout: the flow to GDS, the sign-off tool and
# the project's own checks. every part runs even when one before it fails.
# RECORD=--record renews runs/signoff.csv.
signoff: finish
	@failed=""; \
	for target in signoff-run scan-shift reset-xcheck check-final clock-report; do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

signoff-run: cases
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(RECORD)

clean:
	rm -rf $(BUILD)/*
