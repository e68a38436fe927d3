set passed 0
set failed 0
proc verdict {name ok text} {
    upvar #0 passed passed failed failed
    if {$ok} { incr passed; set word pass } else { incr failed; set word FAIL }
    puts [format "%-12s %-4s %s" $name $word $text]
}

# a check that cannot be made fails
proc attempt {name body} {
    if {[catch {uplevel #0 $body} message]} { verdict $name 0 "could not be checked: $message" }
}

# targets of the specification
set target_utilization 51.0
set utilization_tolerance 1.0
set target_aspect 1.4
set aspect_tolerance 0.01
set top_signal_layer M7
set chain_target 16
set slvt_ceiling 32.0

foreach variable {CHECK_DATABASE CHECK_SYNTHESIS CHECK_SETTINGS INTERFACE_TABLE} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        verdict inputs 0 "$variable does not name a file"
        puts "$passed passed, $failed failed"
        exit 1
    }
}

set settings {}
set file [open $::env(CHECK_SETTINGS)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^([A-Z_]+):\s*(.*)$} $line -> name value]} { dict set settings $name [string trim $value] }
}
close $file

# each revision gives its own utilization target (FLOORPLAN_UTILIZATION)
if {[dict exists $settings FLOORPLAN_UTILIZATION]} { set target_utilization [dict get $settings FLOORPLAN_UTILIZATION] }

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

set macros {}
set taps {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        lappend taps $inst
    } elseif {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
        continue
    } else {
        lappend cells $inst
    }
}
proc area_of {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

# utilization
attempt utilization {
    set synthesis [odb::dbDatabase_create]
    odb::read_db $synthesis $::env(CHECK_SYNTHESIS)
    set synthesis_area 0.0
    foreach inst [[[$synthesis getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        set synthesis_area [expr {$synthesis_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    odb::dbDatabase_destroy $synthesis
    set core_area [expr {$core_width * $core_height}]
    set tap_area [area_of $taps]
    set at_synthesis [expr {100.0 * ($synthesis_area + $tap_area) / $core_area}]
    set placed [expr {100.0 * ([area_of $cells] + [area_of $macros] + $tap_area) / $core_area}]
    verdict utilization [expr {abs($at_synthesis - $target_utilization) <= $utilization_tolerance}] \
        [format "%.2f%% of the core with the synthesized netlist, taps and macros (target %g%%), %.2f%% as placed" \
            $at_synthesis $target_utilization $placed]
}

# aspect ratio
attempt aspect {
    set aspect [expr {$core_width / $core_height}]
    verdict aspect [expr {abs($aspect / $target_aspect - 1) <= $aspect_tolerance}] \
        [format "core %.3f x %.3f um, %.4f to 1 (target %.1f within 1%%)" $core_width $core_height $aspect $target_aspect]
}

# macros: the edge that carries the signal pins, and the space in front of it
proc pin_side {inst} {
    set box [$inst getBBox]
    set left 0
    set right 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {abs([$pin xMin] - [$box xMin]) < abs([$pin xMax] - [$box xMax])} { incr left } else { incr right }
    }
    if {$left && $right} { return mixed }
    return [expr {$left ? "west" : "east"}]
}
proc overlaps_in_y {a b} { return [expr {[$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}] }
proc facing_space {inst side macros core} {
    set box [$inst getBBox]
    set limit [expr {$side eq "west" ? [$core xMin] : [$core xMax]}]
    set neighbour ""
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {![overlaps_in_y $box $other_box]} continue
        if {$side eq "west" && [$other_box xMax] <= [$box xMin] && [$other_box xMax] > $limit} {
            set limit [$other_box xMax]
            set neighbour $other
        }
        if {$side eq "east" && [$other_box xMin] >= [$box xMax] && [$other_box xMin] < $limit} {
            set limit [$other_box xMin]
            set neighbour $other
        }
    }
    set space [um [expr {$side eq "west" ? [$box xMin] - $limit : $limit - [$box xMax]}]]
    return [list $space $neighbour]
}

attempt orientation {
    set need [expr {[dict get $settings TAP_DISTANCE] + 2 * [dict get $settings MACRO_ROWS_HALO_X]}]
    set bad {}
    foreach inst $macros {
        set orient [$inst getOrient]
        set side [pin_side $inst]
        lassign [facing_space $inst $side $macros $core] space neighbour
        if {$orient ni {R0 MY} || $side eq "mixed" || $space < $need} {
            lappend bad [format "%s %s pins %s %.1f um" [$inst getName] $orient $side $space]
        } elseif {$neighbour ne "" && [pin_side $neighbour] ne [expr {$side eq "west" ? "east" : "west"}]} {
            lappend bad "[$inst getName] faces the back of [$neighbour getName]"
        }
    }
    verdict orientation [expr {[llength $macros] && ![llength $bad]}] \
        [expr {[llength $bad] ? "[llength $bad] macros without a channel in front of their pins: [join [lrange $bad 0 3] {; }]" \
            : "[llength $macros] macros upright or mirrored, every pin edge facing a channel of at least $need um"}]
}

# rows
attempt rows {
    set distance [expr {[dict get $settings TAP_DISTANCE] * $dbu}]
    set short 0
    foreach row [$block getRows] { if {[[$row getBBox] dx] < $distance} { incr short } }
    verdict rows [expr {!$short}] "$short of [llength [$block getRows]] rows are shorter than the tap distance of [dict get $settings TAP_DISTANCE] um"
}

# keep-outs over channel mouths
attempt keepouts {
    set blockages {}
    foreach blockage [$block getBlockages] { lappend blockages [$blockage getBBox] }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set mouths 0
    set open {}
    foreach inst $macros {
        if {[pin_side $inst] ne "east"} continue
        lassign [facing_space $inst east $macros $core] space neighbour
        if {$neighbour eq ""} continue
        set box [$inst getBBox]
        set x1 [$box xMax]
        set x2 [[$neighbour getBBox] xMin]
        # a mouth less than a row from the core edge is closed
        foreach {y1 y2 at_edge} [list [expr {[$box yMin] - 1000}] [$box yMin] [expr {[$box yMin] - [$core yMin] < $row_height}] \
                                      [$box yMax] [expr {[$box yMax] + 1000}] [expr {[$core yMax] - [$box yMax] < $row_height}]] {
            if {$at_edge} continue
            incr mouths
            set covered 0
            foreach area $blockages {
                set width [expr {min($x2, [$area xMax]) - max($x1, [$area xMin])}]
                if {$width >= ($x2 - $x1) / 2 && [$area yMin] < $y2 && [$area yMax] > $y1} { set covered 1 }
            }
            if {!$covered} { lappend open [format "%.1f,%.1f" [um $x1] [um $y1]] }
        }
    }
    verdict keepouts [expr {$mouths && ![llength $open]}] \
        [expr {[llength $open] ? "[llength $open] of $mouths channel mouths have no blockage: [join [lrange $open 0 5] { }]" \
            : "$mouths channel mouths covered by [llength $blockages] blockages"}]
}

# pins against the port table
proc table_rows {path} {
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set rows {}
    set section ""
    set title ""
    foreach line $lines {
        if {[regexp {^[-=~^]{3,}$} $line]} { set section $title }
        set title [string trim $line]
        if {$section ne "Ports"} continue
        if {[regexp {^\s*\* - (.*)$} $line -> cell]} {
            lappend rows [list [string trim $cell]]
        } elseif {[llength $rows] && [regexp {^\s+- (.*)$} $line -> cell]} {
            lset rows end [concat [lindex $rows end] [list [string trim $cell]]]
        }
    }
    if {![llength $rows]} { error "no port table under Ports in $path" }
    return $rows
}

attempt pins {
    set rows [table_rows $::env(INTERFACE_TABLE)]
    set header [lindex $rows 0]
    set sequence {south {} north {}}
    foreach row [lsort -integer -index [lsearch $header order] [lrange $rows 1 end]] {
        foreach name $header value $row { set column($name) $value }
        set bits {}
        if {$column(width) == 1} {
            lappend bits $column(port)
        } else {
            for {set bit 0} {$bit < $column(width)} {incr bit} { lappend bits "$column(port)\[$bit\]" }
        }
        dict lappend sequence $column(edge) {*}$bits
    }
    set problems {}
    set count 0
    dict for {edge names} $sequence {
        set previous ""
        foreach name $names {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { lappend problems "$name is not a port"; continue }
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set on_edge [expr {$edge eq "south" ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
            if {!$on_edge} { lappend problems "$name is off the $edge edge" }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$previous ne "" && $x <= $previous} { lappend problems "$name is not east of the pin before it" }
            set previous $x
            incr count
        }
    }
    set placed 0
    foreach bterm [$block getBTerms] { if {[$bterm getSigType] ni {POWER GROUND}} { incr placed } }
    if {$count != $placed} { lappend problems "the table names $count pins and the block has $placed" }
    set clock [$block findBTerm clk]
    set clock_box [[lindex [$clock getBPins] 0] getBBox]
    set offset [um [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
    if {$offset > 1.0} { lappend problems [format "clk is %.2f um from the south centre" $offset] }
    verdict pins [expr {![llength $problems]}] \
        [expr {[llength $problems] ? "[llength $problems] faults: [join [lrange $problems 0 4] {; }]" \
            : [format "%d pins on their edges in table order, clk %.2f um from the south centre" $count $offset]}]
}

# routing layers
attempt layers {
    set tech [[ord::get_db] getTech]
    set top [[$tech findLayer $top_signal_layer] getRoutingLevel]
    set low [[$tech findLayer [dict get $settings MIN_ROUTING_LAYER]] getRoutingLevel]
    set high [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
    set pin_layers {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { dict set pin_layers [[$box getTechLayer] getName] [[$box getTechLayer] getRoutingLevel] }
        }
    }
    set ok [expr {$low >= 1 && $low <= $high && $high == $top}]
    dict for {name level} $pin_layers { if {$level > $top} { set ok 0 } }
    verdict layers $ok "signal routing [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER],\
pins on [join [dict keys $pin_layers] {, }] (top signal layer $top_signal_layer)"
}

# scan flops, clock gates and chains
# a net is followed through buffers, the eco stage's hold buffers included
proc through_buffers {net} {
    set found [list $net]
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal] || ![regexp {^(BUFx|HB)} [[[$iterm getInst] getMaster] getName]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $found} {
                    lappend found [$output getNet]
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

attempt scan {
    set synchronizer "[dict get $settings RESET_SYNC_INSTANCE]/*"
    set scan_flops 0
    set synchronizer_flops 0
    set scan_in_synchronizer 0
    set plain_flops {}
    set stitched 0
    set gates 0
    set free_gates 0
    set enable_nets [through_buffers [[$block findBTerm scan_en] getNet]]
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        set in_synchronizer [string match $synchronizer [string map {. /} [$inst getName]]]
        if {[string match SDFH* $master]} {
            incr scan_flops
            if {$in_synchronizer} { incr scan_in_synchronizer }
            set driver ""
            foreach iterm [[[$inst findITerm SI] getNet] getITerms] {
                if {[$iterm isOutputSignal]} { set driver [[[$iterm getInst] getMaster] getName] }
            }
            if {![string match TIELO* $driver]} { incr stitched }
        } elseif {[regexp {^DFF} $master]} {
            if {$in_synchronizer} { incr synchronizer_flops } else { lappend plain_flops [$inst getName] }
        } elseif {[string match ICG* $master]} {
            incr gates
            if {[[$inst findITerm SE] getNet] ni $enable_nets} { incr free_gates }
        }
    }
    set chains 0
    foreach bterm [$block getBTerms] {
        if {![string match scan_in* [$bterm getName]]} continue
        foreach net [through_buffers [$bterm getNet]] {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} { incr chains; break }
            }
        }
    }
    set setting [dict get $settings SCAN_CHAIN_COUNT]
    set ok [expr {$scan_flops > 0 && ![llength $plain_flops] && !$scan_in_synchronizer && $synchronizer_flops > 0
                  && !$free_gates && $setting == $chain_target}]
    if {$stitched} {
        set ok [expr {$ok && $chains == $chain_target}]
        set state "$chains chains stitched"
    } else {
        set state "chains not stitched yet"
    }
    verdict scan $ok "$scan_flops scan flops, [llength $plain_flops] plain flops outside the reset synchronizer,\
$synchronizer_flops plain and $scan_in_synchronizer scan flops in it, $gates clock gates ($free_gates not on scan_en),\
$state, SCAN_CHAIN_COUNT $setting (target $chain_target)"
}

# tie cells, one beside each constant input, so that no tie net fans out.
# the SI and SE ties that scan_swap.tcl leaves until stitching are counted
# apart.
attempt ties {
    set ties 0
    set placeholders 0
    set wide {}
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        if {[string match scan_tie_* [$inst getName]]} { incr placeholders; continue }
        incr ties
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
            if {$loads > 1} { lappend wide "[$inst getName] ($loads loads)" }
        }
    }
    verdict ties [expr {$ties > 0 && ![llength $wide]}] \
        "$ties tie cells, [llength $wide] with more than one load [lrange $wide 0 2], $placeholders scan placeholders"
}

# threshold voltage mix
attempt vt {
    set slvt 0
    foreach inst $cells { if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt } }
    set share [expr {100.0 * $slvt / max(1, [llength $cells])}]
    verdict vt [expr {$share <= $slvt_ceiling}] [format "%.1f%% of %d cells are SLVT (at most %.0f%%)" $share [llength $cells] $slvt_ceiling]
}

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
