FLOW_HOME   ?= /opt/orfs/flow
FLOW_BUILD  ?= build/flow
DESIGN_JSON ?= design.json

FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/bergelmir_dms/base
FLOW_DIGESTS = $(FLOW_BUILD)/digests
FLOW_RTL     = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

# the platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 is barred because it has no scan twin.
# every stage runs on 8 threads, except routing and the eco stage, which
# run alone on the machine (a route needs half its memory) and take 14. the
# counts are fixed, since the router's result depends on them.
FLOW_CORES ?= 8
ROUTE_CORES ?= 14
FLOW_DESIGN_CONFIG = flow/config.mk
FLOW_SETTINGS = DESIGN_CONFIG=$(FLOW_DESIGN_CONFIG) WORK_HOME=$(FLOW_BUILD) DESIGN_JSON=$(DESIGN_JSON) NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

# the flow's goals of one stage must run in order, also under make -j
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile $(FLOW_SETTINGS)

FLOW_COMMON_INPUTS = flow/config.mk flow/layer_rc.tcl
SYNTH_INPUTS       = $(FLOW_COMMON_INPUTS) $(DESIGN_JSON) $(FLOW_RTL) flow/synth.tcl constraints/func.sdc
FLOORPLAN_INPUTS   = $(FLOW_COMMON_INPUTS) $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc doc/interface.rst \
	flow/outline.tcl flow/pins.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS       = $(FLOW_COMMON_INPUTS) $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc flow/scan_swap.tcl
ROUTE_COMMON_INPUTS = $(FLOW_COMMON_INPUTS) flow/config_route.mk
CTS_INPUTS         = $(ROUTE_COMMON_INPUTS) $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc \
	flow/pre_cts.tcl flow/scan_stitch.tcl flow/clock_gates.tcl flow/post_cts.tcl flow/early_clock.tcl flow/clock_balance.tcl flow/port_registers.tcl flow/sram_hold.tcl constraints/flow.sdc constraints/func.sdc
GRT_INPUTS         = $(ROUTE_COMMON_INPUTS) $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc flow/grt_layers.tcl
ROUTE_INPUTS       = $(ROUTE_COMMON_INPUTS) $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc flow/route_gcells.tcl
FINISH_INPUTS      = $(ROUTE_COMMON_INPUTS) $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc
ECO_REPAIR_RESULTS = $(FLOW_BUILD)/results/asap7/bergelmir_dms/eco_repair
ECO_REPAIR_INPUTS  = $(ROUTE_COMMON_INPUTS) $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc flow/eco.tcl flow/scan_ends.tcl \
	flow/port_registers.tcl flow/route_gcells.tcl flow/eco_route.tcl
ECO_RESULTS        = $(FLOW_BUILD)/results/asap7/bergelmir_dms/eco
ECO_INPUTS         = $(ROUTE_COMMON_INPUTS) $(ECO_REPAIR_RESULTS)/6_final.odb $(ECO_REPAIR_RESULTS)/6_final.sdc constraints/flow.sdc \
	constraints/func.sdc flow/eco_swap.tcl

# a stage runs again only when the digest of its inputs and settings differs
# from the one recorded after its last run, so a new date alone changes nothing
define flow_stage
	@mkdir -p $(FLOW_DIGESTS)
	@digest=$$( (sha256sum $(2) && echo "$(FLOW_SETTINGS)") | sha256sum | cut -d' ' -f1) && \
	if [ -e $(3) ] && [ "$$digest" = "$$(cat $(FLOW_DIGESTS)/$(1) 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged, keeping $(3)"; \
	else \
		rm -f $(FLOW_DIGESTS)/$(1) && $(4) && echo "$$digest" > $(FLOW_DIGESTS)/$(1); \
	fi
endef

.PHONY: synth floorplan place place-gp cts grt route finish eco-parasitics eco-repair eco-swap-parasitics eco early check-final clock-report check-floorplan check-floorplan-test report-place layout-image

synth:
	$(call flow_stage,synth,$(SYNTH_INPUTS),$(FLOW_RESULTS)/1_synth.odb,$(ORFS) do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call flow_stage,floorplan,$(FLOORPLAN_INPUTS),$(FLOW_RESULTS)/2_floorplan.odb,$(ORFS) do-floorplan)

place: floorplan
	$(call flow_stage,place,$(PLACE_INPUTS),$(FLOW_RESULTS)/3_place.odb,$(ORFS) do-place)

# global placement alone, where continuous integration stops
place-gp: floorplan
	$(call flow_stage,place_gp,$(PLACE_INPUTS),$(FLOW_RESULTS)/3_3_place_gp.odb,\
		$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

# the placement that the early run and the floorplan checks read
PLACED ?= place
PLACED_DATABASE = $(FLOW_RESULTS)/$(if $(filter place-gp,$(PLACED)),3_3_place_gp,3_place).odb

cts: place
	$(call flow_stage,cts,$(CTS_INPUTS),$(FLOW_RESULTS)/4_cts.odb,$(ORFS) do-cts)

grt: cts
	$(call flow_stage,grt,$(GRT_INPUTS),$(FLOW_RESULTS)/5_1_grt.odb,$(ORFS) do-grt)

# a detailed route takes 28 to 31 GB, so the route and eco stages of the two
# revisions take turns under make -j by a lock in the build folder
ROUTE_LOCK = $(BUILD)/route.lock

route finish eco-parasitics eco-repair: private FLOW_CORES = $(ROUTE_CORES)
route: grt
	$(call flow_stage,route,$(ROUTE_INPUTS),$(FLOW_RESULTS)/5_route.odb,\
		flock $(ROUTE_LOCK) $(ORFS) PRE_DETAIL_ROUTE_TCL=flow/route_gcells.tcl do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

finish: route
	$(call flow_stage,finish,$(FINISH_INPUTS),$(FLOW_RESULTS)/6_final.gds,$(ORFS) do-finish do-gds)

# repair on the routed database with the parasitics that sign-off extracts
# from it, the route of the repaired database in new sessions (at most
# three, each after a stop on a pin without access), then the final report
# and GDS of the eco_repair variant
ECO_PARASITICS = $(FLOW_BUILD)/eco_parasitics
ECO_ROUTE = attempt=1 && input=$(ECO_REPAIR_RESULTS)/7_1_repair.odb && \
	until $(ORFS) run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=7_2_eco_route_$$attempt \
		ECO_RESULTS=$(ECO_REPAIR_RESULTS) ECO_ROUTE_INPUT=$$input ECO_ROUTE_ATTEMPT=$$attempt; do \
		input=$(ECO_REPAIR_RESULTS)/7_2_retry_$$attempt.odb && [ $$attempt -lt 3 ] && [ -e $$input ] || exit 1; \
		attempt=$$((attempt + 1)); \
	done
# the extraction is a stage of its own, so that a change of the eco script
# alone does not extract the same layout again (12 minutes)
ECO_PARASITICS_INPUTS = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds $(CONFIG) signoff/bergelmir_dms.limits.toml
eco-parasitics: finish
	$(call flow_stage,eco-parasitics,$(ECO_PARASITICS_INPUTS),$(ECO_PARASITICS)/parasitics/FF.spef,\
		signoff run $(CONFIG) -D layout=base --only parasitics -j $(FLOW_CORES) --out $(ECO_PARASITICS))

eco-repair: eco-parasitics
	$(call flow_stage,eco-repair,$(ECO_REPAIR_INPUTS) $(ECO_PARASITICS)/parasitics/SS.spef $(ECO_PARASITICS)/parasitics/FF.spef,\
		$(ECO_REPAIR_RESULTS)/6_final.gds,\
		{ flock 9 && rm -f $(ECO_REPAIR_RESULTS)/7_2_retry_*.odb && \
		$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=7_1_eco_repair ECO_RESULTS=$(ECO_REPAIR_RESULTS) \
			ECO_PARASITICS=$(ECO_PARASITICS)/parasitics && \
		$(ECO_ROUTE) && \
		$(ORFS) FLOW_VARIANT=eco_repair do-6_final.sdc do-6_report do-gds; } 9>$(ROUTE_LOCK))

# threshold-voltage swaps on the repaired layout, timed on sign-off's
# extraction of it, then the final report and GDS of the eco variant, which
# sign-off reads. the swaps need no route, so these stages do not take the
# route lock and run on the flow's 8 threads.
ECO_SWAP_PARASITICS = $(FLOW_BUILD)/eco_swap_parasitics
ECO_SWAP_PARASITICS_INPUTS = $(ECO_REPAIR_RESULTS)/6_final.odb $(ECO_REPAIR_RESULTS)/6_final.gds $(CONFIG) \
	signoff/bergelmir_dms.limits.toml
eco-swap-parasitics: eco-repair
	$(call flow_stage,eco-swap-parasitics,$(ECO_SWAP_PARASITICS_INPUTS),$(ECO_SWAP_PARASITICS)/parasitics/FF.spef,\
		signoff run $(CONFIG) -D layout=eco_repair --only parasitics -j $(FLOW_CORES) --out $(ECO_SWAP_PARASITICS))

eco: eco-swap-parasitics
	$(call flow_stage,eco,$(ECO_INPUTS) $(ECO_SWAP_PARASITICS)/parasitics/SS.spef $(ECO_SWAP_PARASITICS)/parasitics/FF.spef,\
		$(ECO_RESULTS)/6_final.gds,\
		$(ORFS) run RUN_SCRIPT=flow/eco_swap.tcl RUN_LOG_NAME_STEM=8_1_eco_swap ECO_INPUT=$(ECO_REPAIR_RESULTS) \
			ECO_RESULTS=$(ECO_RESULTS) ECO_PARASITICS=$(ECO_SWAP_PARASITICS)/parasitics && \
		$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds)

early: $(PLACED)
	signoff run signoff/bergelmir_dms.toml -D design_json=$(DESIGN_JSON) --early $(PLACED_DATABASE) \
		--out $(FLOW_BUILD)/early

# settings that the floorplan check holds, as the flow resolves them
$(FLOW_BUILD)/settings.txt: $(PLACED)
	$(ORFS) print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER print-SCAN_CHAIN_COUNT print-MACRO_ROWS_HALO_X \
		print-TAP_DISTANCE print-RESET_SYNC_INSTANCE print-FLOORPLAN_UTILIZATION | grep -E '^[A-Z_]+: ' > $@

check-floorplan: $(FLOW_BUILD)/settings.txt
	CHECK_DATABASE=$(PLACED_DATABASE) CHECK_SYNTHESIS=$(FLOW_RESULTS)/1_synth.odb \
	CHECK_SETTINGS=$(FLOW_BUILD)/settings.txt INTERFACE_TABLE=doc/interface.rst \
		openroad -no_init -no_splash -threads 8 -exit flow/check_floorplan.tcl

# the same targets held on the final layout, after the eco stage
check-final: eco $(FLOW_BUILD)/settings.txt
	CHECK_DATABASE=$(ECO_RESULTS)/6_final.odb CHECK_SYNTHESIS=$(FLOW_RESULTS)/1_synth.odb \
	CHECK_SETTINGS=$(FLOW_BUILD)/settings.txt INTERFACE_TABLE=doc/interface.rst \
		openroad -no_init -no_splash -threads 8 -exit flow/check_floorplan.tcl

# clock arrivals, one mode and corner in each session, on the eco variant's
# final layout unless CLOCK_VARIANT and CLOCK_STAGE name another
CLOCK_STAGE ?= 6_final
CLOCK_VARIANT ?= eco
# the typical corner exists only here, so its libraries are named here, to
# be expanded inside the flow's make
clock-report:
	for mode in func shift; do for corner in slow typ fast; do \
		$(ORFS) FLOW_VARIANT=$(CLOCK_VARIANT) run RUN_SCRIPT=flow/report_clock.tcl RUN_LOG_NAME_STEM=clock_$${mode}_$$corner \
			CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_MODE=$$mode CORNERS=$$corner \
			TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' || exit 1; \
	done; done

check-floorplan-test: $(FLOW_BUILD)/settings.txt
	FLOW_BUILD=$(FLOW_BUILD) FLOW_RESULTS=$(FLOW_RESULTS) PLACED_DATABASE=$(PLACED_DATABASE) tests/flow/check_floorplan_fails.sh

# picture of a saved stage, cells coloured by unit
IMAGE_STAGE ?= 6_final
layout-image:
	IMAGE_DATABASE=$(FLOW_RESULTS)/$(IMAGE_STAGE).odb IMAGE_SHAPES=$(FLOW_BUILD)/$(IMAGE_STAGE)_shapes.txt \
		openroad -no_init -no_splash -exit flow/layout_shapes.tcl
	klayout -zz -r flow/layout_image.py -rd shapes=$(FLOW_BUILD)/$(IMAGE_STAGE)_shapes.txt -rd image=$(FLOW_BUILD)/$(IMAGE_STAGE).png

report-place: place
	$(ORFS) run RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=3_report CORNERS=
	$(MAKE) --no-print-directory layout-image IMAGE_STAGE=3_place

# final revision
# make final-STAGE runs STAGE in a make of its own, with the final sources,
# the build folder build/final/flow and flow/config_final.mk. the base
# layout's floorplan is only read: a base stage started from here with
# another FLOW_CORES would rebuild the base.
FINAL_BASE_FLOORPLAN ?= build/flow/results/asap7/bergelmir_dms/base/2_floorplan.odb
FINAL_STAGES = synth floorplan place cts grt route finish eco-repair eco-swap-parasitics eco check-floorplan check-final clock-report signoff-run scan-shift reset-xcheck

.PHONY: $(addprefix final-,$(FINAL_STAGES)) final-early
# the final floorplan reads the base one, so under make -j every final
# stage waits for it
$(addprefix final-,$(FINAL_STAGES)): final-%: final-source floorplan
	$(MAKE) --no-print-directory $* FLOW_REVISION=final FLOW_BUILD=$(FINAL_SOURCE)/flow DESIGN_JSON=$(FINAL_SOURCE)/design.json

final-early: final-place
	signoff run signoff/bergelmir_dms_final.toml --early $(FINAL_SOURCE)/flow/results/asap7/bergelmir_dms/base/3_place.odb \
		--out $(FINAL_SOURCE)/flow/early

# settings, inputs and sign-off of the final make
ifeq ($(FLOW_REVISION),final)
FLOW_DESIGN_CONFIG = flow/config_final.mk
FLOW_SETTINGS += BASE_FLOORPLAN=$(FINAL_BASE_FLOORPLAN)
FLOW_COMMON_INPUTS += flow/config_final.mk
FLOORPLAN_INPUTS = $(FLOW_COMMON_INPUTS) $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc $(FINAL_BASE_FLOORPLAN) \
	flow/final_floorplan.tcl flow/final_taps.tcl flow/final_frozen.tcl
CONFIG = signoff/bergelmir_dms_final.toml

# the final revision's stages up to global routing run on 4 threads, beside
# the base revision's detailed routing; its routing and eco take ROUTE_CORES
synth floorplan place cts grt: private FLOW_CORES = 4
endif
