# the delivered views read alone, as chip integration reads them: the kit's
# libraries and cell abstracts, then only files from the hand-off folder
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}

set folder $::env(HANDOFF_DIR)
read_verilog $folder/$::env(DESIGN_NAME).v
link_design $::env(DESIGN_NAME)
read_spef $folder/$::env(DESIGN_NAME)_ss.spef
read_sdc $folder/$::env(HANDOFF_MODE).sdc

# port delays as the timer holds them
foreach port $::env(HANDOFF_READ_INPUTS) {
    report_checks -path_delay max -from [get_ports $port] -format full -digits 1
}
foreach port $::env(HANDOFF_READ_OUTPUTS) {
    report_checks -path_delay max -to [get_ports $port] -format full -digits 1
}
