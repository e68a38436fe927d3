COMPARE_BASE  ?= $(ECO_RESULTS)/6_final.odb
COMPARE_FINAL ?= $(BUILD)/final/flow/results/asap7/bergelmir_dms/eco/6_final.odb
COMPARE_REPORT = $(BUILD)/compare/layouts.rpt

.PHONY: compare-layouts compare-layouts-test

# outline, pins and macros of the two revisions, which must be identical.
# neither layout is built here, so a missing one fails the comparison.
compare-layouts:
	@mkdir -p $(dir $(COMPARE_REPORT))
	set -o pipefail; COMPARE_BASE=$(COMPARE_BASE) COMPARE_FINAL=$(COMPARE_FINAL) \
		openroad -no_init -no_splash -threads 1 -exit scripts/compare_layouts/compare.tcl | tee $(COMPARE_REPORT)

compare-layouts-test:
	tests/flow/compare_layouts_fails.sh $(COMPARE_BASE) $(BUILD)/compare/test
