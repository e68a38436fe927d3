include flow/config.mk

# the final revision's own utilization target (Size of the final revision in
# the specification), held by the floorplan check. the outline itself comes
# from the base.
export FLOORPLAN_UTILIZATION = 53.5

# floorplan
# the outline, rows, tracks, pins, macros, blockages, taps and power grid are
# read from the base layout's floorplan (BASE_FLOORPLAN), so the outline,
# pin, macro, tap and grid scripts of the base do not run
export PRE_FLOORPLAN_TCL   = flow/final_floorplan.tcl
export FLOORPLAN_DEF       = $(OBJECTS_DIR)/base_floorplan.def
export IO_CONSTRAINTS      =
export MACRO_PLACEMENT_TCL =
export TAPCELL_TCL         = flow/final_taps.tcl
# pdngen still runs after PDN_TCL and, with no grid defined, adds nothing
export PDN_TCL             = $(SCRIPTS_DIR)/noop.tcl
export POST_PDN_TCL        = flow/final_frozen.tcl
# the tracks come with the DEF, and make_tracks would add a second set. the
# platform sets MAKE_TRACKS after this file, hence the override.
override export MAKE_TRACKS = $(SCRIPTS_DIR)/noop.tcl
