# base floorplan as a DEF
# standard cells, taps and signal wiring are dropped first, since read_def
# -floorplan_initialize matches the base's components and nets to this
# netlist by name. signal nets stay only as the nets of the ports.
set base [odb::dbDatabase_create]
odb::read_db $base $::env(BASE_FLOORPLAN)
set base_block [[$base getChip] getBlock]
foreach inst [$base_block getInsts] {
    if {![[$inst getMaster] isBlock]} { odb::dbInst_destroy $inst }
}
foreach net [$base_block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getBTerms]]} {
        foreach iterm [$net getITerms] { $iterm disconnect }
    } else {
        odb::dbNet_destroy $net
    }
}
odb::write_def $base_block $::env(FLOORPLAN_DEF)

# supply nets and ports
# the DEF reader wires only supply nets that the block already has, and
# skips their pins otherwise
set block [ord::get_db_block]
foreach net [$base_block getNets] {
    if {![$net isSpecial]} continue
    set supply [odb::dbNet_create $block [$net getName]]
    $supply setSpecial
    $supply setSigType [$net getSigType]
    foreach bterm [$net getBTerms] {
        set port [odb::dbBTerm_create $supply [$bterm getName]]
        $port setIoType [$bterm getIoType]
        $port setSigType [$bterm getSigType]
    }
}

# supply connection rules, which the later stages apply to new cells
foreach rule [$base_block getGlobalConnects] {
    odb::dbGlobalConnect_create [$block findNet [[$rule getNet] getName]] NULL [$rule getInstPattern] [$rule getPinPattern]
}

odb::dbDatabase_destroy $base
utl::report "final floorplan: initialized from $::env(BASE_FLOORPLAN)"
