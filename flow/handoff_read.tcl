# the delivered views read alone, as chip integration reads them: the kit's
# libraries (the clock gates' without their held-open condition, as the
# integration notes ask for the shift mode) and cell abstracts, then only
# files from the hand-off folder
source $::env(SCRIPTS_DIR)/load.tcl
source flow/handoff_liberty.tcl
read_handoff_liberty
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}

set folder $::env(HANDOFF_DIR)
read_verilog $folder/$::env(DESIGN_NAME).v
link_design $::env(DESIGN_NAME)
read_spef $folder/$::env(DESIGN_NAME)_ss.spef
read_sdc $folder/$::env(HANDOFF_MODE).sdc

# port delays as the timer holds them. a port without a timed path has no
# delay in effect, so the read fails on it.
set untimed {}
foreach port $::env(HANDOFF_READ_INPUTS) {
    if {![llength [find_timing_paths -path_delay max -from [get_ports $port]]]} { lappend untimed $port }
    report_checks -path_delay max -from [get_ports $port] -format full -digits 1
}
foreach port $::env(HANDOFF_READ_OUTPUTS) {
    if {![llength [find_timing_paths -path_delay max -to [get_ports $port]]]} { lappend untimed $port }
    report_checks -path_delay max -to [get_ports $port] -format full -digits 1
}
if {[llength $untimed]} { error "no timed path at [join $untimed {, }] in $::env(HANDOFF_MODE).sdc" }
