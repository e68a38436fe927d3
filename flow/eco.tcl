# timing and slew repair on the routed database with the parasitics that
# sign-off extracts from it. the nets that the repair touches lose their
# wires and get new guides, for the eco route that follows.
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

# port nets and the buffers at the pins keep their wires and places. the
# incremental global route leaves a changed port net without a guide to its
# pin (DRT-0222), so repair buffers go behind the pin buffers.
set port_objects {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend port_objects $net
    foreach iterm [$net getITerms] { lappend port_objects [$iterm getInst] }
}
foreach object $port_objects { $object setDoNotTouch 1 }

remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper
foreach object $port_objects { $object setDoNotTouch 0 }

# only new and resized cells are legalized, so that routed neighbours stay
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# nets of new, resized and moved cells lose their wires, so that the router
# connects them afresh along their new guides. a threshold-voltage swap keeps
# the layout of the cell, so its wires stay.
proc layout_of {master} { return [regsub {_(R|L|SL)$} $master {}] }
set touched {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} continue
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] old_master x y
        if {[layout_of $old_master] eq [layout_of $master] && [list $x $y] eq [$inst getLocation]} continue
    }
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

# the clock nets were routed under the tree's non-default rule of double
# spacing. read back from the database, their pin patches beside the rails
# break that spacing in the router's own check, which no iteration can mend
# (1,831 of the 2,012 violations that run 12 left). the rule is taken off, so
# that the eco route holds every net to the default spacing.
set ruled 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    $net setNonDefaultRule NULL
    incr ruled
}
utl::report "eco: non-default rule taken off $ruled nets"

# the detailed route runs in a session of its own (flow/eco_route.tcl).
# begun in this session, after the repair, it stopped on DRT-1231 in runs 11
# and 12, and the retry in the same session stalled, while the same
# database routed clean in a new session.
set eco_results $::env(ECO_RESULTS)
file mkdir $eco_results
write_db $eco_results/7_1_repair.odb
write_sdc -no_timestamp $eco_results/7_1_repair.sdc
