# the eco repair times the nets that it changes on the placement estimate,
# which was off by up to 12 ps on single paths (runs 19 and 19f). the
# endpoints that its route leaves short, and the pins that it leaves over
# their slew limit (run 22), are mended here by threshold-voltage swaps,
# timed on sign-off's extraction of the repaired layout. a swap keeps
# the cell's layout and pins, so the extracted wires stay valid and nothing
# is routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

proc read_parasitics {} {
    read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
    read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef
}
read_parasitics

# the constraints follow the parasitics, so that the port delays count from
# the register nearest the mean clock arrival as sign-off chooses it
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set block [ord::get_db_block]
set db [ord::get_db]

proc eco_report {stage} {
    puts "eco: $stage"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    puts "max slew violations [sta::max_slew_violation_count], max capacitance violations [sta::max_capacitance_violation_count]"
}
eco_report "routed"

# targets
# an endpoint under 2 ps is mended. a swap may not take another endpoint
# through the swapped cell under 10 ps of setup or 5 ps of hold, unless it
# was there before.
set setup_target 2.0
set hold_target 2.0
set setup_keep 10.0
set hold_keep 5.0

# the same cell one flavour faster (step 1) or slower (step -1)
set flavours {R L SL}
proc neighbour_master {inst step} {
    global db flavours
    if {![regexp {^(.+)_(R|L|SL)$} [[$inst getMaster] getName] -> stem flavour]} { return "NULL" }
    set index [expr {[lsearch $flavours $flavour] + $step}]
    if {$index < 0 || $index >= [llength $flavours]} { return "NULL" }
    return [$db findMaster ${stem}_[lindex $flavours $index]]
}

proc slack_value {value} {
    if {![string is double -strict $value]} { return 1e9 }
    return $value
}

# worst setup and hold slack over the data pins of a cell. a clock pin's
# own slack describes its clock path, not the data through the cell.
proc cell_slacks {cell} {
    set setup 1e9
    set hold 1e9
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock]} continue
        set setup [expr {min($setup, [slack_value [get_property $pin slack_max]])}]
        set hold [expr {min($hold, [slack_value [get_property $pin slack_min]])}]
    }
    return [list $setup $hold]
}

# the data path of each endpoint short of its target, as cells and their
# delays along the path. every path is read before any pin query, since a
# pin query frees the paths. the objects are kept rather than their names,
# since the network's names and the database's differ in escapes.
proc short_paths {delay_type target} {
    set paths {}
    foreach path [find_timing_paths -path_delay $delay_type -slack_max $target -group_path_count 1000 -endpoint_path_count 1] {
        set points {}
        foreach point [get_property $path points] {
            lappend points [list [get_property $point pin] [get_property $point arrival]]
        }
        lappend paths [list [get_property $path endpoint] $points]
    }

    # a path starts at the launching register's output, which is tried first
    set found {}
    foreach path $paths {
        lassign $path endpoint points
        set cells {}
        set previous ""
        foreach point $points {
            lassign $point pin arrival
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                set delay [expr {$previous eq "" ? 1e6 : $arrival - $previous}]
                set cell [get_cells -of_objects $pin]
                lappend cells [list $cell [sta::sta_to_db_inst $cell] $delay]
            }
            set previous $arrival
        }
        lappend found [list $endpoint $cells]
    }
    return $found
}

proc endpoint_slack {endpoint delay_type} {
    set property [expr {$delay_type eq "max" ? "slack_max" : "slack_min"}]
    return [slack_value [get_property $endpoint $property]]
}

# what a swap must raise: an endpoint's slack, or for "slew" the worst slew
# slack on the net of the pin named, as the timer's check reports it
proc measure {endpoint delay_type} {
    if {$delay_type ne "slew"} { return [endpoint_slack $endpoint $delay_type] }
    sta::redirect_string_begin
    report_check_types -max_slew -net [get_full_name [get_nets -of_objects $endpoint]]
    set text [sta::redirect_string_end]
    if {![regexp -line {^\S+\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $text -> slack]} {
        error "eco: no slew check read for [get_full_name $endpoint]: $text"
    }
    return $slack
}

# swaps one cell a flavour faster (setup, slew) or slower (hold) and keeps
# the swap only where the measure gains, no pin of the cell falls under the
# kept margins and no slew or capacitance limit is broken
set swaps 0
proc try_swap {cell inst endpoint delay_type} {
    global setup_keep hold_keep swaps limit_counts
    set step [expr {$delay_type eq "min" ? -1 : 1}]
    set master [neighbour_master $inst $step]
    if {$master eq "NULL"} { return 0 }
    set old_master [$inst getMaster]
    set before [measure $endpoint $delay_type]
    lassign [cell_slacks $cell] setup_before hold_before

    $inst swapMaster $master
    set after [measure $endpoint $delay_type]
    lassign [cell_slacks $cell] setup_after hold_after
    set setup_floor [expr {min($setup_before, $setup_keep)}]
    set hold_floor [expr {min($hold_before, $hold_keep)}]
    set kept [expr {$after > $before && $setup_after >= $setup_floor && $hold_after >= $hold_floor}]

    # the limit counts search every pin, so they are read only for a swap
    # that timing would keep
    if {$kept} {
        set limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
        set kept [expr {[lindex $limits 0] <= [lindex $limit_counts 0] && [lindex $limits 1] <= [lindex $limit_counts 1]}]
    }
    if {!$kept} {
        $inst swapMaster $old_master
        return 0
    }
    set limit_counts $limits
    utl::report [format "eco: %s %s to %s for %s (%+.2f to %+.2f ps%s)" \
        [$inst getName] [$old_master getName] [$master getName] [get_full_name $endpoint] $before $after \
        [expr {$delay_type eq "slew" ? " of slew slack" : ""}]]
    incr swaps
    return 1
}

proc mend {delay_type target} {
    set mended 0
    foreach entry [short_paths $delay_type $target] {
        lassign $entry endpoint cells
        set endpoint_inst ""
        if {![get_property $endpoint is_port]} { set endpoint_inst [sta::sta_to_db_inst [get_cells -of_objects $endpoint]] }

        # cells with the longest delay on the path first
        foreach candidate [lsort -real -decreasing -index 2 $cells] {
            if {[endpoint_slack $endpoint $delay_type] >= $target} break
            lassign $candidate cell inst
            if {$inst eq $endpoint_inst || [$inst isBlock]} continue
            while {[endpoint_slack $endpoint $delay_type] < $target && [try_swap $cell $inst $endpoint $delay_type]} {}
        }
        if {[endpoint_slack $endpoint $delay_type] < $target} {
            utl::report [format "eco: %s left at %+.2f ps (%s)" [get_full_name $endpoint] [endpoint_slack $endpoint $delay_type] $delay_type]
        }
        incr mended
    }
    return $mended
}

# the pins over their slew limit at any loaded corner, as the timer's check
# lists them. a line of that list that names no pin stops the stage.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -max_count 100000
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {![string match "*(VIOLATED)*" $line]} continue
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $line -> name]} {
            error "eco: slew report line not understood: $line"
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { set pin [get_pins -quiet [string map {"\[" "\\\[" "\]" "\\\]"} $name]] }
        if {[llength $pin] != 1} { error "eco: slew report names $name, which is not one pin" }
        lappend pins $pin
    }
    return $pins
}

# the driver of each net with a pin over its slew limit is swapped a
# flavour faster, as far as that raises the net's slew slack
proc mend_slew {} {
    set pins [slew_violators]
    foreach pin $pins {
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            set cell [get_cells -of_objects $driver]
            set inst [sta::sta_to_db_inst $cell]
            if {[$inst isBlock]} continue
            while {[try_swap $cell $inst $pin slew]} {}
        }
    }
    return [llength $pins]
}

# a swapped cell's nets may be timed without their extracted parasitics
# once the cell changes, so every round ends by reading the parasitics again
for {set round 1} {$round <= 3} {incr round} {
    set limit_counts [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    set count [expr {[mend_slew] + [mend max $setup_target] + [mend min $hold_target]}]
    utl::report "eco: round $round, $count endpoints and pins under target, $swaps swaps in all"
    if {$count == 0} break
    read_parasitics
    eco_report "round $round"
}
foreach pin [slew_violators] {
    utl::report "eco: [get_full_name $pin] left over its slew limit"
}
eco_report "swapped"

# the fill, the wires and the constraints stay as routed
set eco_results $::env(ECO_RESULTS)
file mkdir $eco_results
write_db $eco_results/6_1_fill.odb
foreach name {6_1_fill.sdc 5_route.sdc} {
    file copy -force $::env(ECO_INPUT)/6_final.sdc $eco_results/$name
}
