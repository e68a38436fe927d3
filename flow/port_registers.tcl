# registers on port paths: endpoints of timed paths from the data inputs and
# startpoints of timed paths to the outputs. clk, rst_n and the test
# controls are left out, as they start no data path.
proc is_register_master {name} { return [regexp {^(SDFH|DFF)} $name] }

proc clock_pin {cell} { return [get_pins -of_objects $cell -filter "name == CLK"] }

proc port_register_clock_pins {} {
    set quiet_ports {clk rst_n test_mode scan_en}
    set inputs [lmap port [all_inputs] { if {[get_name $port] in $quiet_ports} continue; set port }]
    set registers {}
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set cell [get_cells -of_objects [get_property $path endpoint]]
        if {[is_register_master [get_property $cell ref_name]]} { dict set registers [get_full_name $cell] [clock_pin $cell] }
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        if {[get_property $start is_port]} continue
        set cell [get_cells -of_objects $start]
        if {[is_register_master [get_property $cell ref_name]]} { dict set registers [get_full_name $cell] [clock_pin $cell] }
    }
    if {![dict size $registers]} { error "no register on a port path" }
    return [dict values $registers]
}
