source flow/clock_gates.tcl
source flow/scan_stitch.tcl

# the tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers that capture their read data. their clock pins
# leave the net here, and post_cts.tcl hangs them on the register tree.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend ::sram_clocks $inst [$pin getNet]
    $pin disconnect
}
utl::report "clock: [expr {[llength $::sram_clocks] / 2}] SRAM clock pins held out of the tree"

# scan_en and test_mode are held by case analysis in the placement SDC, so
# the flow gave them no input buffer, and repair_design leaves a net that a
# port drives. the scan enable now reaches every scan flop, so each port gets
# its buffer here, and with the case analysis lifted as in the flow SDC,
# repair_design then builds the enable's tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port {scan_en test_mode} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -location $location -buffer_name input_$port -net_name ${port}_buffered
}
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_design_helper
