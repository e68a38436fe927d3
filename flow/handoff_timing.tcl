source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
if {[llength $corner] != 1} { error "one corner per session, not '$corner'" }

read_db $::env(HANDOFF_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# write_timing_model counts a driving cell on the clock port into every
# clocked arc, on top of the chip's own clock tree, so the constraints are
# checked as the timer holds them
set clock_port [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]
set as_read $::env(HANDOFF_SDC_AS_READ)
write_sdc -no_timestamp $as_read
set file [open $as_read]
set lines [split [read $file] "\n"]
close $file
foreach line $lines {
    if {[string match "set_driving_cell *\\\[get_ports {$clock_port}\\\]" $line]} {
        error "$clock_port has a driving cell in the constraints as read ($as_read)"
    }
}

read_spef $::env(HANDOFF_SPEF)

# slack as this session times it
report_worst_slack -max
report_worst_slack -min

write_timing_model -scene $corner -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(DESIGN_NAME) \
    $::env(HANDOFF_LIB)
