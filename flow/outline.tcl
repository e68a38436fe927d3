set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]

# areas of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# tapcell puts an endcap at both ends of every row and a tap every
# 2 x TAP_DISTANCE along it. the rows that the macros cut get more endcaps,
# a few tenths of a percent of the core that this estimate leaves out.
proc tap_count {width height row_height} {
    set rows [expr {int($height / $row_height)}]
    return [expr {$rows * (2 + int($width / (2.0 * $::env(TAP_DISTANCE))))}]
}

# core at the target utilization and aspect ratio
set target [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT)
set taps 0
for {set pass 0} {$pass < 4} {incr pass} {
    set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $target}]
    set height [expr {sqrt($core_area / $aspect)}]
    set width [expr {$height * $aspect}]
    set taps [tap_count $width $height $row_height]
}

# rows and sites
set height [expr {round($height / $row_height) * $row_height}]
set width [expr {round($width / $site_width) * $site_width}]
utl::report [format "outline: %.3f x %.3f um at the target utilization" $width $height]

# the frozen outline takes the place of the computed one
if {[info exists ::env(CORE_WIDTH_UM)] && [info exists ::env(CORE_HEIGHT_UM)]} {
    set width $::env(CORE_WIDTH_UM)
    set height $::env(CORE_HEIGHT_UM)
}
set margin $::env(CORE_MARGIN_UM)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

utl::report [format "outline: cells %.1f um2, macros %.1f um2, about %d taps" $cell_area $macro_area $taps]
utl::report [format "outline: core %.3f x %.3f um, aspect %.4f, utilization %.2f%%" \
    $width $height [expr {$width / $height}] \
    [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_area) / ($width * $height)}]]
