# timing and slew repair on the routed database with the parasitics that
# sign-off extracts from it. the nets that the repair touches lose their
# wires and get new guides, for the eco route that follows.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
remove_fillers
global_route -start_incremental

# every net starts on the placement estimate and the extracted parasitics
# then replace it, so that a net which the repair changes is estimated
# again from placement. with the extracted parasitics alone, a changed net
# had none, and the repair timed a hold buffer on the advance net at 136 ps
# that routed at 233 ps, leaving setup at -156 ps (run 14). the estimate
# must follow the start of the incremental route, or repair_design stops
# on EST-0104 (run 15).
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef
set block [ord::get_db_block]

# the port delays count from the register nearest the mean clock arrival.
# 6_final.sdc keeps the one that the flow chose on estimated wires, and
# sign-off chooses again on the extracted ones, which moved the port paths
# by some picoseconds (run 13). the constraints are read after the
# parasitics, so that this session chooses as sign-off does.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

proc eco_report {stage} {
    puts "eco: $stage"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
}
eco_report "routed"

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

repair_design_helper

# repair_design buffers a net by its own estimate of the wire, which left
# the scan-enable nets in u_gf_h within the slew limit while their extracted
# wires gave 324 ps at FF (run 13). every net still over the limit on the
# extracted parasitics gets a copy of its driver, which takes the half of
# the loads farther from the driver.
proc box_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
with_output_to_variable slew_report { report_check_types -max_slew -violators }
set slow_nets {}
foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
    lappend slow_nets [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
}
set units [$block getDbUnitsPerMicron]
set split 0
foreach net_name [lsort -unique $slow_nets] {
    set net [get_nets $net_name]
    if {[[sta::sta_to_db_net $net] isDoNotTouch]} continue
    set driver ""
    set loads {}
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        } else {
            lappend loads $pin
        }
    }
    if {$driver eq "" || [llength $loads] < 2} continue
    lassign [box_centre [[sta::sta_to_db_pin $driver] getInst]] driver_x driver_y
    set ranked {}
    foreach pin $loads {
        lassign [box_centre [[sta::sta_to_db_pin $pin] getInst]] x y
        lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $pin]
    }
    set far [lrange [lsort -real -index 0 $ranked] [expr {[llength $ranked] / 2}] end]
    set sum_x 0
    set sum_y 0
    set far_pins {}
    foreach entry $far {
        lassign $entry distance x y pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend far_pins $pin
    }
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {![string match BUF* $master]} { set master BUFx4_ASAP7_75t_R }
    set location [list [expr {$sum_x / [llength $far] / double($units)}] [expr {$sum_y / [llength $far] / double($units)}]]
    insert_buffer -buffer_cell $master -net $net -load_pins $far_pins -location $location -buffer_name eco_split_$split
    utl::report "eco: $net_name split, [llength $far_pins] of [llength $loads] loads behind eco_split_$split ($master)"
    incr split
}

# the scan chain ends are swapped only after the first repair. edits made
# by odb between the placement estimate and the first repair stop it on
# EST-0104 (runs 16 and 17, and probes with each step alone).
source flow/scan_ends.tcl

# the extracted parasitics of a swapped net describe its wire before the
# swap, without the scan input that it now drives, so those nets are
# estimated from placement like the nets that the repair adds
foreach net [lsort -unique $::scan_end_nets] {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    est::estimate_parasitic_net [get_nets -of_objects [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

# the route moved hold slack by up to 8.5 ps on paths that the repair did
# not touch (run 13), so hold is repaired to a margin of 10 ps here. setup
# keeps a margin of 10 ps as well, since the repair's +0.9 ps on an input
# path with hold buffers routed at -7.8 ps (run 18).
set ::env(HOLD_SLACK_MARGIN) 10
set ::env(SETUP_SLACK_MARGIN) 10
repair_timing_helper

# an endpoint that the repair leaves short of half the margin gets delay
# cells of its own in front of the pin, enough for the whole margin, where
# setup can afford them, as the SRAM pins do at the clock tree. the repair
# gave up at -11.3 ps on the link that the chain-end swap makes (run 19f)
# and left u_chroma/u_gf_b/line_2_delay[21][5]/D, at -0.5 ps in sign-off
# (run 19), both with several hundred ps of setup slack.
set hold_cell HB4xp67_ASAP7_75t_R
set hold_step_ps 30.0
set hold_step_slow_ps 75.0
set hold_margin_ps $::env(HOLD_SLACK_MARGIN)
set dbu [$block getDbUnitsPerMicron]

# the paths are read before any other timing query, which frees them
set short_pins {}
foreach path [find_timing_paths -path_delay min -slack_max [expr {$hold_margin_ps / 2}] -group_path_count 1000 -endpoint_path_count 1] {
    lappend short_pins [get_property $path endpoint]
}
set chains 0
foreach pin $short_pins {
    set pin_name [get_full_name $pin]
    if {[string first / $pin_name] < 0} continue
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    set count [expr {int(ceil(($hold_margin_ps - $hold) / $hold_step_ps))}]
    if {$setup - $count * $hold_step_slow_ps < 50.0} {
        utl::report [format "eco: %s left at hold %+.1f ps, setup slack %.1f ps" $pin_name $hold $setup]
        continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $hold_cell -load_pins $pin -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
            -buffer_name eco_hold_${chains}_$index -net_name eco_hold_${chains}_$index
    }
    utl::report [format "eco: %d delay cells in front of %s (hold %+.1f ps, now %+.1f ps)" \
        $count $pin_name $hold [get_property $pin slack_min]]
    incr chains
}
eco_report "repaired"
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

# the detailed route runs in sessions of its own (flow/eco_route.tcl). after
# a stop on DRT-1231, a retry in the same session stalled at 202 violations
# (run 12), and the same retry in a new session ended clean (run 13).
set eco_results $::env(ECO_RESULTS)
file mkdir $eco_results
write_db $eco_results/7_1_repair.odb
write_sdc -no_timestamp $eco_results/7_1_repair.sdc
