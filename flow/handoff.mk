# hand-off views from the final layout of a revision's eco variant, or of
# any folder of 6_final files named by HANDOFF_RESULTS
HANDOFF_VARIANT ?= base
HANDOFF_RESULTS_base  = $(ECO_RESULTS)
HANDOFF_RESULTS_final = $(BUILD)/final/flow/results/asap7/bergelmir_dms/eco
HANDOFF_RESULTS ?= $(HANDOFF_RESULTS_$(HANDOFF_VARIANT))
HANDOFF_DIR     ?= $(BUILD)/handoff/$(HANDOFF_VARIANT)
HANDOFF_LOGS     = $(HANDOFF_DIR)/logs
HANDOFF_CORES   ?= 4
HANDOFF_CELL     = bergelmir_dms

# library corner of each timing view, as the flow names them
HANDOFF_CORNERS   = ss tt ff
HANDOFF_CORNER_ss = slow
HANDOFF_CORNER_tt = typ
HANDOFF_CORNER_ff = fast

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_CELL).gds $(HANDOFF_CELL).v func.sdc shift.sdc $(HANDOFF_CELL).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CELL)_$(corner).spef $(HANDOFF_CELL)_$(corner).lib))

HANDOFF_ORFS = $(ORFS) NUM_CORES=$(HANDOFF_CORES) \
	$(foreach folder,LOG REPORTS OBJECTS RESULTS,$(folder)_DIR=$(HANDOFF_LOGS))

.PHONY: handoff

# one openroad session at a time, under make -j too, to keep to HANDOFF_CORES
.NOTPARALLEL: handoff
handoff: $(HANDOFF_VIEWS)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)) > SHA256SUMS

$(HANDOFF_RESULTS)/6_final.%:
	@echo "$@ is missing: the $(HANDOFF_VARIANT) revision has no final layout there"; exit 1

# layout and netlist
$(HANDOFF_DIR)/$(HANDOFF_CELL).gds: $(HANDOFF_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(HANDOFF_CELL).v: $(HANDOFF_RESULTS)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

# constraints by mode, as sign-off reads them
$(addprefix $(HANDOFF_DIR)/,func.sdc shift.sdc): $(HANDOFF_DIR)/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

# abstract
$(HANDOFF_DIR)/$(HANDOFF_CELL).lef: $(HANDOFF_RESULTS)/6_final.odb flow/handoff_abstract.tcl
	@mkdir -p $(HANDOFF_LOGS)
	set -o pipefail; HANDOFF_DATABASE=$< HANDOFF_LEF=$@.partial \
		openroad -no_init -no_splash -threads $(HANDOFF_CORES) -exit flow/handoff_abstract.tcl 2>&1 \
		| tee $(HANDOFF_LOGS)/abstract.log
	mv $@.partial $@

# parasitics
# the kit has one set of extraction rules, so the flow's one extraction of
# the final layout serves every corner
$(HANDOFF_DIR)/$(HANDOFF_CELL)_%.spef: $(HANDOFF_RESULTS)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

# timing models
# a driving cell on clk would be counted into every arc of the model, so the
# model reads a copy of the functional constraints that sets none on clocks
$(HANDOFF_LOGS)/func_model.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	sed -E 's/^(set_driving_cell .*)\[all_inputs\]$$/\1[all_inputs -no_clocks]/' $< > $@

# each corner in a session of its own, with only its libraries loaded
$(HANDOFF_DIR)/$(HANDOFF_CELL)_%.lib: $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_DIR)/$(HANDOFF_CELL)_%.spef \
		$(HANDOFF_LOGS)/func_model.sdc flow/handoff_timing.tcl
	$(HANDOFF_ORFS) run RUN_SCRIPT=flow/handoff_timing.tcl RUN_LOG_NAME_STEM=timing_$* \
		CORNERS=$(HANDOFF_CORNER_$*) TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
		HANDOFF_DATABASE=$< HANDOFF_SPEF=$(word 2,$^) HANDOFF_SDC=$(HANDOFF_LOGS)/func_model.sdc \
		HANDOFF_SDC_AS_READ=$(HANDOFF_LOGS)/func_$*_as_read.sdc HANDOFF_LIBRARY=$(HANDOFF_CELL)_$* HANDOFF_LIB=$@.partial
	mv $@.partial $@
