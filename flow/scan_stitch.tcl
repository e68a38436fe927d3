# scan chains stitched by location. the placed scan flops are cut into
# vertical strips of equal count, one strip per chain, and each chain runs
# south through the west half of its strip and back north through the east
# half, so that it starts and ends near its ports on the north edge.
# the clock gates are cloned before this, so their groups are small.
# SDFH has only QN, so every flop inverts the shifted data.

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAIN_COUNT)
set scan_enable [[$block findBTerm scan_en] getNet]
set root_clock [[$block findBTerm clk] getNet]

# scan flops, west to east
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
if {$total < $chain_count} { error "scan: $total scan flops for $chain_count chains" }

# chains in the order of their port pairs along the north edge
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_input [$block findBTerm "scan_in\[$chain\]"]
    set scan_output [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_input eq "NULL" || $scan_output eq "NULL"} { error "scan: ports of chain $chain missing" }
    set x [expr {([[$scan_input getBBox] xMin] + [[$scan_output getBBox] xMin]) / 2}]
    lappend chains [list $chain $x]
}
set chains [lsort -integer -index 1 $chains]

# every scan port gets a buffer at its pin, and the chain runs through it
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
proc port_buffer {block master port input_net output_net} {
    set box [[lindex [$port getBPins] 0] getBBox]
    set buffer [odb::dbInst_create $block $master "[string map {[ _ ] {}} [$port getName]]_buffer"]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
}

set old_nets {}
set lengths {}
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
for {set strip 0} {$strip < $chain_count} {incr strip} {
    set chain [lindex $chains $strip 0]
    set first [expr {$strip * $total / $chain_count}]
    set last [expr {($strip + 1) * $total / $chain_count - 1}]
    set members [lrange $flops $first $last]

    # down the west half, up the east half
    set middle [expr {[llength $members] / 2}]
    set west [lsort -integer -decreasing -index 2 [lrange $members 0 [expr {$middle - 1}]]]
    set east [lsort -integer -index 2 [lrange $members $middle end]]

    # registers behind one clock gate stay together, so that a chain crosses
    # between branches of the tree, where hold needs a buffer, as seldom as
    # possible. groups follow the mean position of their registers.
    set groups {}
    set rank 0
    foreach member [concat $west $east] {
        set clock [[[lindex $member 0] findITerm CLK] getNet]
        set key [expr {$clock eq $root_clock ? "register_$rank" : [$clock getName]}]
        dict lappend groups $key [list $rank $member]
        incr rank
    }
    set ordered {}
    dict for {key entries} $groups {
        set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]] / double([llength $entries])}]
        lappend ordered [list $mean [lmap entry $entries { lindex $entry 1 }]]
    }
    set path {}
    foreach group [lsort -real -index 0 $ordered] { lappend path {*}[lindex $group 1] }

    set scan_input [$block findBTerm "scan_in\[$chain\]"]
    set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    port_buffer $block $port_buffer_master $scan_input [$scan_input getNet] $previous
    foreach member $path {
        set flop [lindex $member 0]
        foreach pin {SI SE} {
            set iterm [$flop findITerm $pin]
            if {[$iterm getNet] ne "NULL"} {
                lappend old_nets [$iterm getNet]
                $iterm disconnect
            }
        }
        [$flop findITerm SI] connect $previous
        [$flop findITerm SE] connect $scan_enable

        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[$flop getName]"]
            $output connect $previous
        }
        puts $chain_file "$chain [$flop getName]"
    }

    # last flop to the scan output
    set scan_output [$block findBTerm "scan_out\[$chain\]"]
    set old_output [$scan_output getNet]
    if {$old_output ne "NULL"} {
        lappend old_nets $old_output
        $scan_output disconnect
    }
    set output_net [odb::dbNet_create $block "scan_out_${chain}_buffered"]
    $scan_output connect $output_net
    port_buffer $block $port_buffer_master $scan_output $previous $output_net
    lappend lengths [llength $members]
}
close $chain_file

# ties and constant nets left without a load
set removed 0
foreach net [lsort -unique $old_nets] {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    foreach inst $drivers { odb::dbInst_destroy $inst; incr removed }
    odb::dbNet_destroy $net
}

utl::report "scan: $total flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $removed ties removed"
