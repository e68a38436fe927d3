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

# the scan enable now fans out to every scan flop, and each enable to its
# gate clones
estimate_parasitics -placement
repair_design_helper
