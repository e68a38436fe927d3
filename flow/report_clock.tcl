# clock insertion delay and skew at the registers and the SRAMs, at the one
# corner that the session loads
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CLOCK_STAGE)
load_design $stage.odb $stage.sdc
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
set_propagated_clock [all_clocks]
report_worst_slack -max

proc arrival {pin min_max} {
    set value [get_property $pin arrival_${min_max}_rise]
    if {![string is double -strict $value]} { error "no clock arrival at [get_full_name $pin]" }
    return $value
}

# late and early arrival at every clock pin of a register or SRAM
set groups {registers {} sram {}}
set report [open $::env(REPORTS_DIR)/clock_${stage}_$corner_name.rpt w]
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

utl::report "clock arrivals at $stage, corner $corner_name"
dict for {name values} $groups {
    if {![llength $values]} { error "no $name clock pins found" }
    summary $name $values
}
summary all [concat {*}[dict values $groups]]
report_clock_skew -setup
report_clock_skew -hold
