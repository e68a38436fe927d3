set block [ord::get_db_block]

# leaves of the ungated tree: nets behind buffers only that clock registers
proc clock_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set registers 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set master [[$iterm getInst] getMaster]
                if {[string match BUF* [$master getName]]} {
                    lappend next [[$iterm getInst] findITerm Y]
                } elseif {[string match *DF* [$master getName]]} {
                    incr registers
                }
            }
            if {$registers && $net ne $root} { lappend leaves $net }
        }
        # dummy loads of the tree builder drive nothing
        set nets {}
        foreach output $next {
            if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
    return $leaves
}

# each SRAM gets its own buffer, a twin of the nearest leaf buffer placed
# beside it and driven by the same net, so that it is clocked with the
# registers around it. the twin drives the wire to the macro pin, which
# would otherwise load the net above the leaves.
set count 0
foreach {inst root} $::sram_clocks {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [clock_leaves $root] {
        set driver [lindex [lmap iterm [$leaf getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "clock: no register leaf for [$inst getName]" }

    set twin [$best getInst]
    set buffer [odb::dbInst_create $block [$twin getMaster] "clkbuf_sram_$count"]
    set net [odb::dbNet_create $block "clk_sram_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$twin findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation {*}[$twin getLocation]
    $buffer setPlacementStatus PLACED
    utl::report "clock: [$inst getName] beside [$twin getName], [expr {$best_distance / 1000.0}] um away"
    incr count
}
global_connect

source flow/early_clock.tcl

# port budgets count from the built tree, so the constraints are read again
# before repair. SDC_FILE is gone by this stage, hence a name of our own.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
source flow/clock_balance.tcl
source flow/sram_hold.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
