SHELL := /bin/bash
BUILD ?= build
CONFIG := signoff/bergelmir_dms.toml
PYTHON ?= python3
SIGNOFF_JOBS ?= 8

.PHONY: all cases test-model check-cases bench mutants reset-xcheck reset-xcheck-test scan-shift scan-shift-test ci signoff signoff-run clean

all: bench

include model/model.mk
include flow/flow.mk
include eco/eco.mk
include flow/compare.mk
include flow/handoff.mk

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
	DESIGN_JSON=$(DESIGN_JSON) scripts/reset_xcheck/run.sh $(FLOW_BUILD)/reset_xcheck $(dir $(DESIGN_JSON))rtl

reset-xcheck-test:
	BUILD=$(BUILD) tests/flow/reset_xcheck_fails.sh

# shift through every scan chain of the final netlist, and the check of that
# run on broken copies (about ten minutes, outside continuous integration)
scan-shift: eco
	scripts/scan_shift/run.sh $(ECO_RESULTS)/6_final.v $(FLOW_BUILD)/scan_shift

scan-shift-test: eco
	FLOW_RESULTS=$(ECO_RESULTS) tests/flow/scan_shift_fails.sh $(ECO_RESULTS)/6_final.v $(BUILD)/scan_shift_test

# continuous integration
# the flow through global placement, the bench and the mutants run side by
# side on the machine's 15 cores. the early run (at most six STA sessions of
# one thread) and the floorplan checks read the global placement within the
# flow's share, and the short checks follow the bench in its lane.
CI_FLOW_CORES ?= 8
CI_BENCH_JOBS ?= 3
CI_MUTANT_JOBS ?= 4
CI_LOGS = $(BUILD)/ci
CI_PARTS = cases place-gp early check-floorplan check-floorplan-test test-model check-cases bench final-bench reset-xcheck \
	reset-xcheck-test mutants

# cases are written once ahead of the lanes and skipped in them (-o cases),
# since two lanes writing them at once would collide. every part gets -j1
# because a flow stage hands its make several goals that must run in order.
ci:
	@set -o pipefail; start=$$SECONDS; rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	part() { \
		local target=$$1 begin=$$SECONDS; shift; \
		if $(MAKE) --no-print-directory -j1 FLOW_CORES=$(CI_FLOW_CORES) $$target "$$@" 2>&1 \
				| tee $(CI_LOGS)/$$target.log | sed -u "s/^/$$target | /"; then \
			echo "$$target passed in $$((SECONDS - begin)) s" | tee -a $(CI_LOGS)/results; \
		else \
			echo "$$target FAILED in $$((SECONDS - begin)) s, log in $(CI_LOGS)/$$target.log" | tee -a $(CI_LOGS)/results; \
			return 1; \
		fi; \
	}; \
	part cases; \
	{ \
		if part place-gp; then \
			part early PLACED=place-gp & \
			{ part check-floorplan PLACED=place-gp; part check-floorplan-test PLACED=place-gp; } & \
			wait; \
		else \
			echo "early, check-floorplan and check-floorplan-test not run without a placement" | tee -a $(CI_LOGS)/results; \
		fi; \
	} & \
	{ \
		for target in test-model check-cases bench final-bench reset-xcheck reset-xcheck-test; do \
			part $$target -o cases SIGNOFF_JOBS=$(CI_BENCH_JOBS); \
		done; \
	} & \
	part mutants -o cases SIGNOFF_JOBS=$(CI_MUTANT_JOBS) & \
	wait; \
	failed=""; \
	for target in $(CI_PARTS); do \
		grep -q "^$$target passed " $(CI_LOGS)/results || failed="$$failed $$target"; \
	done; \
	echo "ci took $$((SECONDS - start)) s"; \
	if [ -n "$$failed" ]; then echo "ci failed:$$failed"; exit 1; fi; \
	echo "ci passed, $(words $(CI_PARTS)) parts"

# full sign-off of both revisions from a clean checkout: each flow to GDS,
# the sign-off tool on each configuration, the project's own checks, the
# layout comparison and the hand-off views. every part runs even when one
# before it fails. RECORD=--record renews runs/signoff.csv.
SIGNOFF_PARTS = signoff-run scan-shift reset-xcheck check-final clock-report
RELEASE_PARTS = $(SIGNOFF_PARTS) $(addprefix final-,$(SIGNOFF_PARTS)) compare-layouts handoff-base handoff-final

.PHONY: handoff-base handoff-final
signoff: eco final-eco
	@failed=""; \
	for target in $(RELEASE_PARTS); do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

handoff-base handoff-final: handoff-%:
	$(MAKE) --no-print-directory handoff HANDOFF_VARIANT=$*

signoff-run: cases
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(RECORD)

clean:
	rm -rf $(BUILD)/*
