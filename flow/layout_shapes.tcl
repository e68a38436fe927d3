read_db $::env(IMAGE_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc box_um {box dbu} {
    return [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]
}

# std cells by unit, macros, blockages and pins
set file [open $::env(IMAGE_SHAPES) w]
puts $file "die [box_um [$block getDieArea] $dbu]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $file "macro [box_um [$inst getBBox] $dbu]"
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![string match DECAP* [$master getName]]} {
        set unit [lindex [split [string map {. /} [$inst getName]] /] 0]
        puts $file "$unit [box_um [$inst getBBox] $dbu]"
    }
}
foreach blockage [$block getBlockages] { puts $file "blockage [box_um [$blockage getBBox] $dbu]" }
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] { puts $file "pin [box_um [$bpin getBBox] $dbu]" }
}
close $file
