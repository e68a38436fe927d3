# clock insertion delay and skew at the registers and the SRAMs, and the
# arrival at every register on a port path, for one mode and the one corner
# that the session loads
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(CLOCK_STAGE)
set mode $::env(CLOCK_MODE)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# with its test pin held at 1, a clock gate's CLK to GCLK arc is disabled by
# constant in this timer, which leaves every gated register without a clock
# in the shift mode. the scan-enable pins of the flops take the constant
# instead of the scan_en port, so that the gates pass the clock and every
# flop still selects its scan input.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == SE"]
}
source $::env(LAYER_PARASITICS_FILE)
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
set corner_name $::env(CORNERS)
if {[llength $corner_name] != 1} { error "one corner per session, not '$corner_name'" }

# pin properties are read from the timing graph, which a read SPEF leaves
# unbuilt (a property query then crashes), so timing is updated first
report_worst_slack -max

proc arrival {pin min_max} {
    set value [get_property $pin arrival_${min_max}_rise]
    if {![string is double -strict $value] || abs($value) > 1e9} { error "no clock arrival at [get_full_name $pin]" }
    return $value
}

# late and early arrival at every clock pin of a register or SRAM
set groups {registers {} sram {}}
set report [open $::env(REPORTS_DIR)/clock_${stage}_${mode}_$corner_name.rpt w]
foreach pin [get_pins -hierarchical {*/CLK */clk}] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master]} {
        set group sram
    } elseif {[regexp {^(SDFH|DFF)} $master]} {
        set group registers
    } else {
        continue
    }
    set late [arrival $pin max]
    set early [arrival $pin min]
    dict lappend groups $group [list $late $early]
    puts $report [format "%-9s %8.1f %8.1f %s" $group $late $early [get_full_name $pin]]
}
close $report

proc summary {name values} {
    set late [lsort -real [lmap value $values { lindex $value 0 }]]
    set early [lsort -real [lmap value $values { lindex $value 1 }]]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    utl::report [format "clock %-9s %6d pins, insertion %.1f to %.1f ps (mean %.1f), early %.1f to %.1f ps, spread %.1f ps" \
        $name [llength $late] [lindex $late 0] [lindex $late end] $mean [lindex $early 0] [lindex $early end] \
        [expr {[lindex $late end] - [lindex $early 0]}]]
}

utl::report "clock arrivals at $stage, mode $mode, corner $corner_name"
dict for {name values} $groups {
    if {![llength $values]} { error "no $name clock pins found" }
    summary $name $values
}
summary all [concat {*}[dict values $groups]]
report_clock_skew -setup
report_clock_skew -hold

# registers on port paths, against their mean late arrival
source flow/port_registers.tcl
set pins [port_register_clock_pins]
set arrivals [lmap pin $pins { arrival $pin max }]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set window [expr {0.05 * [get_property [get_clocks clk] period]}]
set report [open $::env(REPORTS_DIR)/port_clock_${stage}_${mode}_$corner_name.rpt w]
set outside 0
foreach pin $pins arrival $arrivals {
    set offset [expr {$arrival - $mean}]
    if {abs($offset) > $window} { incr outside }
    puts $report [format "%8.1f %+7.1f %s" $arrival $offset [get_full_name $pin]]
}
close $report
utl::report [format "clock port registers %d, arrival %.1f to %.1f ps, mean %.1f ps, %d beyond %.2f ps of the mean" \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean $outside $window]
