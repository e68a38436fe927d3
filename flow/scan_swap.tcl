# the scan flops keep SI and SE tied low until the chains are stitched, so
# function is unchanged. the flops of the reset synchronizer stay out of scan.

set block [ord::get_db_block]
set db [ord::get_db]

# the floorplan gave every constant load its own tie, but remove_buffers at
# global placement hands a removed buffer's loads to the tie that drove it
# (72 loads on one TIEHIx1 in run 06), so the ties are split again here.
# the platform's tie settings are not passed to this stage.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}

set scan_enable [[$block findBTerm scan_en] getNet]

# flops to SDFH of the same drive and Vt
set synchronizer "$::env(RESET_SYNC_INSTANCE)/*"
set swapped {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> drive library]} continue
    if {[string match $synchronizer [string map {. /} [$inst getName]]]} continue
    set scan_master [$db findMaster "SDFHx${drive}_${library}"]
    if {$scan_master eq "NULL"} { error "$master_name has no SDFHx$drive twin" }

    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections { [$flop findITerm $pin] connect $net }
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus PLACED
    lappend swapped $flop
}

# ties for SI and SE, one for each run of flops in a 10 um by 10 row bin,
# of the Vt of the first flop in the bin
set bins {}
foreach flop $swapped {
    lassign [$flop getLocation] x y
    set key [expr {$x / 10000}],[expr {$y / 2700}]
    dict lappend bins $key $flop
}
set tie_count 0
dict for {key flops} $bins {
    set first [lindex $flops 0]
    regexp {_(ASAP7_75t_\w+)$} [[$first getMaster] getName] -> library
    set tie [odb::dbInst_create $block [$db findMaster "TIELOx1_$library"] "scan_tie_$tie_count"]
    set net [odb::dbNet_create $block "scan_tie_$tie_count"]
    [$tie findITerm L] connect $net
    $tie setLocation {*}[$first getLocation]
    $tie setPlacementStatus PLACED
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        [$flop findITerm SE] connect $net
    }
    incr tie_count
}

# clock gate test enables
set gates 0
set freed_ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set old [$enable getNet]
    if {$old eq $scan_enable} continue
    if {$old ne "NULL"} {
        $enable disconnect
        lappend freed_ties $old
    }
    $enable connect $scan_enable
    incr gates
}

# ties that fed only clock gates now drive nothing
set removed 0
foreach net [lsort -unique $freed_ties] {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    foreach inst $drivers { odb::dbInst_destroy $inst; incr removed }
    odb::dbNet_destroy $net
}

global_connect
utl::report "scan: [llength $swapped] flops swapped to SDFH, $tie_count SI and SE ties, $gates clock gates on scan_en, $removed ties removed"
