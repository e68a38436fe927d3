# hold at the SRAM data pins
# The macros need 50 ps of hold, and a macro far from the registers that
# feed it is clocked late. repair_timing gives up on such pins (RSZ-0064)
# although their setup slack is several hundred ps, so each pin still short
# gets a chain of delay cells of its own, sized from the cell's delay at the
# fast corner and kept only where setup can afford it.
set hold_cell HB4xp67_ASAP7_75t_R
set hold_step_ps 30.0
set hold_step_slow_ps 75.0
set hold_margin_ps $::env(HOLD_SLACK_MARGIN)

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set chains 0
set cells 0
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[get_property $pin is_clock]} continue
        set hold [get_property $pin slack_min]
        if {$hold eq "" || $hold >= $hold_margin_ps} continue
        set count [expr {int(ceil(($hold_margin_ps - $hold) / $hold_step_ps))}]
        set setup [get_property $pin slack_max]
        if {$setup - $count * $hold_step_slow_ps < 50.0} {
            utl::report "hold: [get_full_name $pin] left short by [expr {-$hold}] ps, setup slack $setup ps"
            continue
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $hold_cell -load_pins $pin -location $location \
                -buffer_name sram_hold_${chains}_$index -net_name sram_hold_${chains}_$index
        }
        incr chains
        incr cells $count
    }
}
utl::report "hold: $cells delay cells on $chains SRAM pins"
