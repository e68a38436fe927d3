# every macro has its pins on its left edge, so a tier runs MY, channel, R0,
# and the next pair abuts it back to back. each pin edge then faces a channel
# shared with the other macro of its pair.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc macros_matching {block patterns} {
    set found {}
    foreach pattern $patterns {
        set names {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set name [string map {. /} [$inst getName]]
            if {[string match $pattern $name]} { lappend names [list $name $inst] }
        }
        if {![llength $names]} { error "no macro matches $pattern" }
        foreach pair [lsort -dictionary -index 0 $names] { lappend found [lindex $pair 1] }
    }
    return $found
}

proc snapped_width {inst site_width} {
    set width [expr {double([[$inst getMaster] getWidth]) / [[$inst getBlock] getDbUnitsPerMicron]}]
    return [expr {ceil($width / $site_width - 1e-6) * $site_width}]
}
proc tier_width {macros site_width} {
    set width 0.0
    foreach inst $macros { set width [expr {$width + [snapped_width $inst $site_width]}] }
    return $width
}

# tiers from west to east: the raw memories in the south band beside the
# input pins, then the green units and the chroma units in the middle and
# north tiers
set south [macros_matching $block {u_raw/u_mem_3/* u_raw/u_mem_2/* u_raw/u_mem_1/* u_raw/u_mem_0/*}]
set middle [macros_matching $block {u_gf_h/u_mem_* u_chroma/u_mem_[0-3]/*}]
set north [macros_matching $block {u_gf_v/u_mem_* u_chroma/u_mem_[4-7]/*}]
set placed [expr {[llength $south] + [llength $middle] + [llength $north]}]
set total [llength [find_macros]]
if {$placed != $total} { error "the tiers hold $placed of $total macros" }

# one channel width for every tier, set by the full tiers. positions are kept
# on the site grid so that abutting macros never overlap by a rounding.
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set channels [expr {[llength $middle] / 2}]
set channel [expr {floor(($core_right - $core_left - [tier_width $middle $site_width]) / $channels / $site_width) * $site_width}]
set rows_in_channel [expr {$channel - 2 * $::env(MACRO_ROWS_HALO_X)}]
if {$rows_in_channel < $::env(TAP_DISTANCE)} {
    error [format "channels of %.2f um leave rows of %.2f um, shorter than the tap distance" $channel $rows_in_channel]
}
if {[llength $north] != [llength $middle]} { error "the middle and north tiers differ" }

set macro_height [expr {double([[[lindex $middle 0] getMaster] getHeight]) / $dbu}]
set tier_bottom [dict create \
    south $core_bottom \
    middle [expr {$core_bottom + round(($core_top - $core_bottom - $macro_height) / 2 / $row_height) * $row_height}] \
    north [expr {$core_top - $macro_height}]]

# place_macro lifts a macro until its M4 pins are on track, which would push
# the north tier past the core edge, so every tier is first set down onto one
proc on_pin_tracks {inst y block} {
    set dbu [$block getDbUnitsPerMicron]
    set layer [[[ord::get_db] getTech] findLayer M4]
    lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
    set pin [[[$inst getMaster] findMTerm clk] getBBox]
    set centre [expr {round($y * $dbu) + ([$pin yMin] + [$pin yMax]) / 2}]
    set below [expr {$origin + (($centre - $origin) / $step) * $step}]
    return [expr {double(round($y * $dbu) - ($centre - $below)) / $dbu}]
}

# channel mouths get soft blockages so that the placer leaves room for the
# wires that enter and leave each channel
set mouth_depth 4.0

foreach tier {south middle north} {
    set macros [set $tier]
    set y [dict get $tier_bottom $tier]
    set x $core_left
    set index 0
    foreach inst $macros {
        set width [snapped_width $inst $site_width]
        set orientation [expr {$index % 2 ? "R0" : "MY"}]
        place_macro -macro_name [$inst getName] -location [list $x [on_pin_tracks $inst $y $block]] -orientation $orientation
        set x [expr {$x + $width}]
        if {$index % 2 == 0} {
            set top [expr {$y + $macro_height}]
            if {$y > $core_bottom} {
                create_blockage -soft -region [list $x [expr {$y - $mouth_depth}] [expr {$x + $channel}] $y]
            }
            if {$top < $core_top} {
                create_blockage -soft -region [list $x $top [expr {$x + $channel}] [expr {$top + $mouth_depth}]]
            }
            set x [expr {$x + $channel}]
        }
        incr index
    }
    utl::report [format "macros: %s tier of %d at y %.3f, channels %.3f um" $tier [llength $macros] $y $channel]
}

foreach inst [find_macros] { $inst setPlacementStatus FIRM }
