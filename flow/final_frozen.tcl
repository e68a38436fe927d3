# the floorplan read from the base must equal it in every item below. pins,
# macros and the outline are held by scripts/compare_layouts/compare.tcl.
if {[[ord::get_db] getChip] eq "NULL"} { read_db $::env(FROZEN_LAYOUT) }
set final [ord::get_db_block]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE_FLOORPLAN)
set base [[$base_db getChip] getBlock]

proc rect {box} { return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]" }

proc rows {block} {
    lmap row [$block getRows] {
        list [$row getName] [[$row getSite] getName] {*}[$row getOrigin] [$row getOrient] [$row getDirection] \
            [$row getSiteCount] [$row getSpacing]
    }
}

proc tracks {block} {
    set result {}
    foreach grid [$block getTrackGrids] {
        set layer [[$grid getTechLayer] getName]
        for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
            lappend result [list $layer X {*}[$grid getGridPatternX $index]]
        }
        for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
            lappend result [list $layer Y {*}[$grid getGridPatternY $index]]
        }
    }
    return $result
}

proc taps {block} {
    set result {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
        lappend result [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $result
}

proc blockages {block} {
    lmap blockage [$block getBlockages] {
        list {*}[rect [$blockage getBBox]] [$blockage isSoft] [$blockage getMaxDensity]
    }
}

proc vias {block} {
    set result {}
    foreach via [$block getVias] {
        foreach box [$via getBoxes] { lappend result [list [$via getName] [[$box getTechLayer] getName] {*}[rect $box]] }
    }
    return $result
}

# every strap, rail and via of the supply nets, and the ports on them
proc grid {block} {
    set result {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        set name [$net getName]
        lappend result [list $name net [$net getSigType]]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    lappend result [list $name [$swire getWireType] via [$via getName] {*}[$box getViaXY] [$box getWireShapeType]]
                } else {
                    lappend result [list $name [$swire getWireType] [[$box getTechLayer] getName] {*}[rect $box] \
                        [$box getWireShapeType]]
                }
            }
        }
        foreach bterm [$net getBTerms] {
            lappend result [list $name port [$bterm getName] [$bterm getIoType] [$bterm getSigType]]
        }
    }
    return $result
}

proc rules {block} {
    lmap rule [$block getGlobalConnects] {
        list [[$rule getNet] getName] [$rule getInstPattern] [$rule getPinPattern]
    }
}

set differences 0
foreach group {rows tracks taps blockages vias grid rules} {
    set base_items [lsort [$group $base]]
    set final_items [lsort [$group $final]]
    if {$base_items eq $final_items} {
        puts [format "%-9s same %d items" $group [llength $base_items]]
        continue
    }
    foreach item $final_items { set in_final($item) 1 }
    set only_base [lmap item $base_items { if {[info exists in_final($item)]} continue; set item }]
    foreach item $base_items { set in_base($item) 1 }
    set only_final [lmap item $final_items { if {[info exists in_base($item)]} continue; set item }]
    array unset in_final
    array unset in_base
    puts [format "%-9s DIFF %d items in base, %d in final, %d only in base, %d only in final" $group \
        [llength $base_items] [llength $final_items] [llength $only_base] [llength $only_final]]
    foreach item [lrange $only_base 0 4] { puts "    base:  $item" }
    foreach item [lrange $only_final 0 4] { puts "    final: $item" }
    incr differences
}
odb::dbDatabase_destroy $base_db

if {$differences} { error "the floorplan differs from $::env(BASE_FLOORPLAN) in $differences groups" }
puts "floorplan equals $::env(BASE_FLOORPLAN)"
