# scan chain ends out of the port-register window
# The first and last flop of a chain sit on port paths (scan_in to SI, QN to
# scan_out), so their clock arrival counts in the port-register window. A
# chain end more than 35 ps from the mean swaps places with one of the next
# 200 flops of its chain whose clock is inside, the one whose arrival is
# nearest its own. The order of a chain is free, and its length and
# inversion count stay as they are.
#
# The nearest flop along the chain was taken first. In run 18 that put
# u_gf_v/cross_low_6[50] (253 ps at FF) in front of u_mem_0/captured[52]
# (371 ps), and the hold repair left that link at -11.5 ps. With the nearest
# arrival, the new links at both places need about as much hold delay as the
# end's distance from the window.
source flow/port_registers.tcl

set block [ord::get_db_block]
set window 35.0

proc flop_arrival {inst} {
    return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

# A chain runs from flop to flop, through repair and hold buffers. The link
# to a flop is the run of buffers in front of its SI that drive nothing
# else. Moving the start of that run to another QN net moves no functional
# load.
proc is_buffer {inst} { return [regexp {^(BUF|HB)} [[$inst getMaster] getName]] }

proc is_chain_pin {iterm} {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} { return 1 }
    return [string match scan_out_*_buffer [$inst getName]]
}

proc link_from {start_net} {
    set pending [list $start_net]
    set found ""
    while {[llength $pending] && $found eq ""} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[is_chain_pin $iterm]} { set found $iterm; break }
            if {[is_buffer [$iterm getInst]]} { lappend pending [[[$iterm getInst] findITerm Y] getNet] }
        }
    }
    if {$found eq ""} { return "" }

    # the walk back ends at the net that the search started from, so that a
    # hold buffer in front of the scan input buffer stays outside the link
    set end_net [$found getNet]
    set entry $found
    while {[$entry getNet] ne $start_net} {
        set driver [[$entry getNet] getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
        set loads [lmap load [[$entry getNet] getITerms] { if {[$load isOutputSignal]} continue; set load }]
        if {[llength $loads] != 1} break
        set entry [[$driver getInst] findITerm A]
    }
    set flop [expr {[string match scan_out_*_buffer [[$found getInst] getName]] ? "" : [$found getInst]}]
    return [list $entry $end_net [expr {$entry ne $found}] $flop]
}

# flops of a chain and the links before, between and after them
proc chain_of {scan_input_buffer} {
    set flops {}
    set links {}
    set net [[$scan_input_buffer findITerm Y] getNet]
    while {1} {
        set link [link_from $net]
        if {$link eq ""} { return "" }
        lappend links [lrange $link 0 2]
        set flop [lindex $link 3]
        if {$flop eq ""} break
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    return [list $flops $links]
}

# the nets that change are kept for rerouting. the buffer at a scan output
# is held by dont_touch during the repair, and a chain's last end moves its
# input, so the hold is lifted for the reconnection alone (ODB-0370 in run
# 20, the first run that swapped a last end).
set ::scan_end_nets {}
proc reconnect {iterm net} {
    if {[$iterm getNet] eq $net} return
    lappend ::scan_end_nets [$iterm getNet] $net
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
}

# every link starts on the QN net of the flop now before it. a flop takes
# its SI from the end of a buffered link, or straight from that QN net.
# links between flops that kept their places are left alone.
proc stitch {input_net original flops links} {
    set previous $input_net
    set before ""
    set original_before ""
    foreach link $links flop [concat $flops {{}}] kept [concat $original {{}}] {
        lassign $link entry end_net buffered
        if {$flop ne $kept || $before ne $original_before} {
            if {$flop eq ""} {
                reconnect $entry $previous
            } elseif {$buffered} {
                reconnect $entry $previous
                reconnect [$flop findITerm SI] $end_net
            } else {
                reconnect [$flop findITerm SI] $previous
            }
        }
        if {$flop eq ""} break
        set previous [[$flop findITerm QN] getNet]
        set before $flop
        set original_before $kept
    }
}

set arrivals [lmap pin [port_register_clock_pins] { get_property $pin arrival_max_rise }]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set swapped 0
set chain 0
while {[set input_buffer [$block findInst scan_in_${chain}_buffer]] ne "NULL"} {
    set traced [chain_of $input_buffer]
    if {$traced eq ""} {
        utl::report "scan: chain $chain has a shared link, left as it is"
        incr chain
        continue
    }
    lassign $traced flops links
    set original $flops
    if {[llength $flops] < 8} { error "scan: chain $chain traces to [llength $flops] flops" }

    foreach end {first last} {
        if {$end eq "last"} { set flops [lreverse $flops] }
        set end_arrival [flop_arrival [lindex $flops 0]]
        if {abs($end_arrival - $mean) > $window} {
            set best ""
            for {set position 1} {$position <= 200 && $position < [llength $flops]} {incr position} {
                set arrival [flop_arrival [lindex $flops $position]]
                if {abs($arrival - $mean) > $window} continue
                set distance [expr {abs($arrival - $end_arrival)}]
                if {$best eq "" || $distance < [lindex $best 1]} { set best [list $position $distance $arrival] }
            }
            if {$best ne ""} {
                lassign $best position distance arrival
                set inside [lindex $flops $position]
                set flops [lreplace $flops $position $position [lindex $flops 0]]
                set flops [lreplace $flops 0 0 $inside]
                incr swapped
                utl::report [format "scan: chain %d, %s end %s (%+.1f ps) swapped with %s (%+.1f ps), %d flops along" $chain $end \
                    [[lindex $flops $position] getName] [expr {$end_arrival - $mean}] [$inside getName] [expr {$arrival - $mean}] $position]
            }
        }
        if {$end eq "last"} { set flops [lreverse $flops] }
    }
    stitch [[$input_buffer findITerm Y] getNet] $original $flops $links
    incr chain
}
utl::report [format "scan: %d chain ends swapped into %.0f ps of the mean port-register arrival (%.1f ps) in %d chains" \
    $swapped $window $mean $chain]
