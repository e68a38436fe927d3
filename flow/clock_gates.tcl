# synthesis gives one clock gate to each enable, up to 2,858 registers
# behind one gate. the tree under such a gate is as deep as the register
# tree, so the gate is clocked some 270 ps ahead of the registers that drive
# its enable, and that path misses by the same amount. each gate is cloned
# here into one gate for every group of nearby registers, placed among them,
# so that only a short tree follows it.

set block [ord::get_db_block]
set group_size $::env(CLOCK_GATE_GROUP)

# halves of a set of {iterm x y} on its longer side until each fits a group
proc split_sinks {sinks size} {
    if {[llength $sinks] <= $size} { return [list $sinks] }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set middle [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$middle - 1}]] $size] \
                   [split_sinks [lrange $sorted $middle end] $size]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}

set cloned 0
set clones 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
    }
    set groups [split_sinks $sinks $group_size]
    if {[llength $groups] < 2} continue

    set name [$gate getName]
    set inputs {}
    foreach pin {CLK ENA SE} { lappend inputs $pin [[$gate findITerm $pin] getNet] }
    set index 0
    foreach group $groups {
        set clone [odb::dbInst_create $block [$gate getMaster] "${name}_clone_$index"]
        set net [odb::dbNet_create $block "${name}_gclk_$index"]
        foreach {pin input} $inputs { [$clone findITerm $pin] connect $input }
        [$clone findITerm GCLK] connect $net
        set xs 0
        set ys 0
        foreach sink $group {
            lassign $sink iterm x y
            $iterm disconnect
            $iterm connect $net
            incr xs $x
            incr ys $y
        }
        $clone setLocation [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]
        $clone setPlacementStatus PLACED
        incr index
    }
    incr cloned
    incr clones $index
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $gated
}
global_connect
utl::report "clock gates: $cloned of [llength $gates] gates cloned into $clones, at most $group_size registers each"
