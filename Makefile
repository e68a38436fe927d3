SHELL := /bin/bash
BUILD ?= build
CONFIG := signoff/bergelmir_dms.toml
PYTHON ?= python3
SIGNOFF_JOBS ?= 8

.PHONY: all cases test-model check-cases bench mutants ci signoff clean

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

# continuous integration
ci: test-model check-cases bench mutants early check-floorplan check-floorplan-test

clean:
	rm -rf $(BUILD)/*
