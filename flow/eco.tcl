# timing and slew repair on the routed database with the parasitics that
# sign-off extracts from it. the nets that the repair touches are routed
# again, and the result is written as the fill stage of the eco variant,
# from which the flow writes the final database, netlist and GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef
set block [ord::get_db_block]

proc eco_report {stage} {
    puts "eco: $stage"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
}
eco_report "routed"

source flow/scan_ends.tcl

# cells as routed
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

# nets of new, resized and moved cells lose their wires, so that the router
# connects them afresh along their new guides
set touched {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} continue
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list $master {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched $net }
    }
}
set touched [lsort -unique [concat $touched $::scan_end_nets]]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::report "eco: [llength $touched] nets to route again"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set eco_results $::env(ECO_RESULTS)
file mkdir $eco_results
write_db $eco_results/6_1_fill.odb
write_sdc -no_timestamp $eco_results/6_1_fill.sdc
file copy -force $eco_results/6_1_fill.sdc $eco_results/5_route.sdc
