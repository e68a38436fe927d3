# hand-off views from the final layout of a revision's eco variant, or of
# any folder of 6_final files named by HANDOFF_RESULTS
HANDOFF_VARIANT ?= base
HANDOFF_RESULTS_base  = $(ECO_RESULTS)
HANDOFF_RESULTS_final = $(BUILD)/final/flow/results/asap7/bergelmir_dms/eco
HANDOFF_RESULTS ?= $(HANDOFF_RESULTS_$(HANDOFF_VARIANT))
HANDOFF_PARASITICS_base  = $(ECO_SWAP_PARASITICS)/parasitics
HANDOFF_PARASITICS_final = $(BUILD)/final/flow/eco_swap_parasitics/parasitics
HANDOFF_PARASITICS ?= $(HANDOFF_PARASITICS_$(HANDOFF_VARIANT))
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
HANDOFF_READS = $(HANDOFF_LOGS)/read_func.done $(HANDOFF_LOGS)/read_shift.done

HANDOFF_ORFS = $(ORFS) NUM_CORES=$(HANDOFF_CORES) \
	$(foreach folder,LOG REPORTS OBJECTS RESULTS,$(folder)_DIR=$(HANDOFF_LOGS))

.PHONY: handoff

# one openroad session at a time, under make -j too, to keep to HANDOFF_CORES
.NOTPARALLEL: handoff
handoff: $(HANDOFF_VIEWS) $(HANDOFF_READS)
	flow/handoff_refs.sh $(filter-out %.gds,$(HANDOFF_VIEWS))
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)) > SHA256SUMS

$(HANDOFF_RESULTS)/6_final.%:
	@echo "$@ is missing: the $(HANDOFF_VARIANT) revision has no final layout there"; exit 1

$(HANDOFF_PARASITICS)/%.spef:
	@echo "$@ is missing: the $(HANDOFF_VARIANT) revision has no sign-off extraction there"; exit 1

# layout and netlist
$(HANDOFF_DIR)/$(HANDOFF_CELL).gds: $(HANDOFF_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(HANDOFF_CELL).v: $(HANDOFF_RESULTS)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

# constraints by mode, as the timer holds them on the final layout with
# sign-off's extraction at SS. that extraction was made before the eco
# stage's threshold-voltage swaps, which keep every wire and pin.
$(addprefix $(HANDOFF_DIR)/,func.sdc shift.sdc): $(HANDOFF_DIR)/%.sdc: $(HANDOFF_RESULTS)/6_final.odb \
		$(HANDOFF_PARASITICS)/SS.spef constraints/%.sdc flow/handoff_constraints.tcl flow/handoff_liberty.tcl
	$(HANDOFF_ORFS) run RUN_SCRIPT=flow/handoff_constraints.tcl RUN_LOG_NAME_STEM=constraints_$* CORNERS=slow \
		HANDOFF_DATABASE=$< HANDOFF_SPEF=$(word 2,$^) HANDOFF_MODE_SDC=$(word 3,$^) HANDOFF_SDC=$@.partial \
		HANDOFF_LIBERTY=$(HANDOFF_LOGS)/liberty
	mv $@.partial $@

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
# model reads a copy of the delivered functional constraints without it
$(HANDOFF_LOGS)/func_model.sdc: $(HANDOFF_DIR)/func.sdc
	@mkdir -p $(@D)
	sed -E '/^set_driving_cell .*\[get_ports \{clk\}\]$$/d' $< > $@

# each corner in a session of its own, with only its libraries loaded
$(HANDOFF_DIR)/$(HANDOFF_CELL)_%.lib: $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_DIR)/$(HANDOFF_CELL)_%.spef \
		$(HANDOFF_LOGS)/func_model.sdc flow/handoff_timing.tcl
	$(HANDOFF_ORFS) run RUN_SCRIPT=flow/handoff_timing.tcl RUN_LOG_NAME_STEM=timing_$* \
		CORNERS=$(HANDOFF_CORNER_$*) TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
		HANDOFF_DATABASE=$< HANDOFF_SPEF=$(word 2,$^) HANDOFF_SDC=$(HANDOFF_LOGS)/func_model.sdc \
		HANDOFF_SDC_AS_READ=$(HANDOFF_LOGS)/func_$*_as_read.sdc HANDOFF_LIBRARY=$(HANDOFF_CELL)_$* HANDOFF_LIB=$@.partial
	mv $@.partial $@

# the delivered netlist, parasitics and constraints of each mode read in a
# session of their own, with a few port delays reported; it fails on a port
# without a timed path
HANDOFF_READ_INPUTS  = s_axis_tvalid m_axis_tready scan_in[0]
HANDOFF_READ_OUTPUTS = m_axis_tvalid s_axis_tready scan_out[0]
$(HANDOFF_LOGS)/read_%.done: $(HANDOFF_VIEWS) flow/handoff_read.tcl flow/handoff_liberty.tcl
	$(HANDOFF_ORFS) run RUN_SCRIPT=flow/handoff_read.tcl RUN_LOG_NAME_STEM=read_$* CORNERS=slow \
		HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$* HANDOFF_LIBERTY=$(HANDOFF_LOGS)/liberty \
		HANDOFF_READ_INPUTS='$(HANDOFF_READ_INPUTS)' HANDOFF_READ_OUTPUTS='$(HANDOFF_READ_OUTPUTS)'
	touch $@
