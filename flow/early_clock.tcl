# a clock gate is clocked at the top of its own branch, ahead of the
# registers behind it, and the registers that drive its enable sit at the
# bottom of the register tree. their path to the enable would lose that
# difference, so those registers are moved up to the nets that clock the
# gates, beside the nearest gate. hold repair then pads their short paths.

set block [ord::get_db_block]

proc is_register {inst} { return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] }

# a register behind a clock gate keeps its clock, or it would lose the gating
proc on_free_clock {register} {
    set net [[$register findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return [llength [$net getBTerms]] }
        if {![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# registers in the fan-in cone of every gate enable
set gates {}
set registers {}
set visited {}
set pending {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    lappend gates $inst
    lappend pending [[$inst findITerm ENA] getNet]
}
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[is_register $driver]} {
            if {[on_free_clock $driver]} { dict set registers [$driver getName] $driver }
            continue
        }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} { lappend pending [$input getNet] }
        }
    }
}

# each onto the clock net of the nearest gate
set moved 0
dict for {name register} $registers {
    lassign [$register getLocation] x y
    set best ""
    foreach gate $gates {
        lassign [$gate getLocation] gate_x gate_y
        set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $gate
            set best_distance $distance
        }
    }
    set clock [$register findITerm CLK]
    $clock disconnect
    $clock connect [[$best findITerm CLK] getNet]
    incr moved
}
utl::report "clock: $moved registers that drive clock-gate enables moved to the gates' clock nets"
