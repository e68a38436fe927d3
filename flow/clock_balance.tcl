# runs in post_cts.tcl once the constraints are read with the built tree.
# slew_max and arrival_max_rise read the slow corner of the two loaded.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/port_registers.tcl

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

# a buffer that the net drives, whose output clocks registers only
proc leaf_buffers {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set registers 0
        set others 0
        foreach load [$output getITerms] {
            if {[$load isOutputSignal]} continue
            if {[is_register_master [[[$load getInst] getMaster] getName]]} { incr registers } else { incr others }
        }
        if {$registers && !$others} { lappend leaves $inst }
    }
    return $leaves
}

# clock pins over the slew target
# A register that the tree builder or early_clock.tcl left on a trunk net
# sees the slew of the whole trunk (218.7 ps at TT in run 06, against 60).
# It moves to the nearest leaf below that net, which costs it one buffer of
# insertion delay. One with no leaf below its net, such as a register hung
# straight on a clock gate, gets a buffer of its own beside it.
# post_cts.tcl is sourced inside a procedure, so what the procedure below
# shares lives in the global namespace
set ::slew_target 70
set ::slew_buffers 0
set ::dbu $dbu
proc repair_clock_pin_slew {} {
    global slew_target slew_buffers dbu
    set moved 0
    set stranded {}
    foreach pin [get_pins -hierarchical */CLK] {
        set clock [sta::sta_to_db_pin $pin]
        if {![is_register_master [[[$clock getInst] getMaster] getName]]} continue
        if {[get_property $pin slew_max] <= $slew_target} continue
        lassign [pin_location $clock] x y
        set best ""
        foreach leaf [leaf_buffers [$clock getNet]] {
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            lappend stranded $pin
            continue
        }
        $clock disconnect
        $clock connect [[$best findITerm Y] getNet]
        incr moved
    }

    estimate_parasitics -placement
    foreach pin $stranded {
        set name slew_clock_[incr slew_buffers]
        lassign [pin_location [sta::sta_to_db_pin $pin]] x y
        insert_buffer -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_L -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name $name -net_name $name
        [[sta::sta_to_db_pin $pin] getNet] setSigType CLOCK
    }
    estimate_parasitics -placement
    utl::report "clock: $moved registers over $slew_target ps of clock slew moved to a leaf, [llength $stranded] given a buffer"
}

repair_clock_pin_slew

# registers on port paths
# The port budgets count from the mean clock arrival at these registers,
# and sign-off holds every one of them within 5% of the period (44.45 ps)
# of that mean. Early ones get a clock buffer of their own in front of
# their clock pin, late ones move up to the net above their leaf when that
# net passes close by.
set port_clock_pins [port_register_clock_pins]

set early_margin 20
set late_margin 25
set inserted 0
set raised 0
for {set pass 1} {$pass <= 4} {incr pass} {
    set arrivals [lmap pin $port_clock_pins { get_property $pin arrival_max_rise }]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    utl::report [format "clock: pass %d, %d port registers, arrival %.1f to %.1f ps, mean %.1f ps" $pass \
        [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]

    set early {}
    set late {}
    foreach pin $port_clock_pins arrival $arrivals {
        if {$arrival < $mean - $early_margin} {
            dict lappend early [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
        } elseif {$arrival > $mean + $late_margin} {
            lappend late [sta::sta_to_db_pin $pin]
        }
    }

    # one buffer for the early pins of each net, at their centre
    set changed 0
    dict for {net_name pins} $early {
        set clocks [lmap pin $pins { sta::sta_to_db_pin $pin }]
        set xs [lmap clock $clocks { lindex [pin_location $clock] 0 }]
        set ys [lmap clock $clocks { lindex [pin_location $clock] 1 }]
        set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu)}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu)}]]
        set cell [expr {[llength $pins] > 4 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
        insert_buffer -load_pins $pins -buffer_cell $cell -location $location -buffer_name port_clock_$inserted -net_name port_clock_$inserted
        [[lindex $clocks 0] getNet] setSigType CLOCK
        incr inserted
        incr changed
    }

    # late pins close to their leaf buffer move to its input net, where that
    # net's slew allows
    foreach clock $late {
        set driver [[$clock getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set driver_input [get_pins [[$driver getInst] getName]/A]
        if {[get_property $driver_input slew_max] > $::slew_target - 20} continue
        lassign [pin_location $clock] x y
        lassign [[$driver getInst] getLocation] driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) > 20 * $dbu} continue
        $clock disconnect
        $clock connect [[[$driver getInst] findITerm A] getNet]
        incr raised
        incr changed
    }
    if {!$changed} break
    estimate_parasitics -placement
}
utl::report "clock: $inserted port clock buffers inserted, $raised port registers raised a level"

repair_clock_pin_slew
