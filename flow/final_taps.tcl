# tap and end cells of the base floorplan, by name and in the same places
set base [odb::dbDatabase_create]
odb::read_db $base $::env(BASE_FLOORPLAN)
set block [ord::get_db_block]
set count 0
foreach tap [[[$base getChip] getBlock] getInsts] {
    set master [$tap getMaster]
    if {[$master getType] ne "CORE_WELLTAP"} continue
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster [$master getName]] [$tap getName]]
    $inst setOrient [$tap getOrient]
    $inst setLocation {*}[$tap getLocation]
    $inst setPlacementStatus [$tap getPlacementStatus]
    $inst setSourceType [$tap getSourceType]
    incr count
}
odb::dbDatabase_destroy $base
global_connect
utl::report "final floorplan: $count taps from $::env(BASE_FLOORPLAN)"
