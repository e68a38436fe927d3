export PLATFORM         = asap7
export DESIGN_NAME      = bergelmir_dms
export DESIGN_NICKNAME  = bergelmir_dms

# sources
DESIGN_JSON ?= design.json
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export SDC_FILE      = constraints/func.sdc

# macros
MACRO_NAMES = fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)

# corners
# the macro views are typical only, so both corners read the same file
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = flow/layer_rc.tcl

# synthesis
# LVT comes first, so flops, ties, clock gates and clock buffers are LVT.
# synthesis maps to all three flavours. the first synthesis came out at 29%
# SLVT against the limit of 32% of cells, and keeping SLVT out of mapping
# cost 100 ps at placement, which the Vt swap of timing repair did not win
# back. check_floorplan.tcl measures the share after placement.
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_SCRIPT            = flow/synth.tcl
export CLOCK_GATE_CELL         = ICGx2_ASAP7_75t_L

# floorplan
export FLOORPLAN_UTILIZATION = 51
export FLOORPLAN_ASPECT      = 1.4
# the core that flow/outline.tcl gave the frozen base netlist (run 06), kept
# for every later netlist
export CORE_WIDTH_UM         = 295.542
export CORE_HEIGHT_UM        = 211.140
export CORE_MARGIN_UM        = 2.16
export PRE_FLOORPLAN_TCL     = flow/outline.tcl
export IO_CONSTRAINTS        = flow/pins.tcl
export INTERFACE_TABLE       = doc/interface.rst
export MACRO_PLACEMENT_TCL   = flow/macros.tcl
export MACRO_ROWS_HALO_X     = 1
export MACRO_ROWS_HALO_Y     = 5
export TAP_DISTANCE          = 25
export TAPCELL_TCL           = flow/tapcell.tcl
export PDN_TCL               = flow/pdn.tcl

# placement
export PLACE_DENSITY         = 0.60
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/scan_swap.tcl
export RESET_SYNC_INSTANCE   = u_reset_sync
export SCAN_CHAIN_COUNT      = 16

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree, routing and finishing
include flow/config_route.mk
