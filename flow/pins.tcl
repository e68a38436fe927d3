# port table
proc read_port_table {path} {
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file

    set in_ports 0
    set rows {}
    set row {}
    set previous ""
    foreach line $lines {
        if {[regexp {^-+$} $line] && $previous ne ""} {
            set in_ports [expr {$previous eq "Ports"}]
        }
        set previous [string trim $line]
        if {!$in_ports} continue
        if {[regexp {^\s*\*\s+-\s+(.*)$} $line -> cell]} {
            if {[llength $row]} { lappend rows $row }
            set row [list [string trim $cell]]
        } elseif {[llength $row] && [regexp {^\s+-\s+(.*)$} $line -> cell]} {
            lappend row [string trim $cell]
        }
    }
    if {[llength $row]} { lappend rows $row }
    if {![llength $rows]} { error "no port table under Ports in $path" }

    set header [lindex $rows 0]
    set table {}
    foreach row [lrange $rows 1 end] {
        set entry {}
        foreach name $header value $row { dict set entry $name $value }
        lappend table $entry
    }
    return [lsort -command {apply {{a b} {expr {[dict get $a order] - [dict get $b order]}}}} $table]
}

proc port_bits {block entry} {
    set port [dict get $entry port]
    set width [dict get $entry width]
    if {$width == 1 && [$block findBTerm $port] ne "NULL"} { return [list $port] }
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$port\[$bit\]" }
    return $bits
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set centre [expr {($die_left + $die_right) / 2}]

# M5 pins on every 20th track
set layer M5
lassign [[$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]] getGridPatternX 0] origin count step
set track_offset [expr {double($origin) / $dbu}]
set pitch [expr {20.0 * $step / $dbu}]
proc on_track {x pitch offset} { return [expr {$offset + round(($x - $offset) / $pitch) * $pitch}] }

set table [read_port_table $::env(INTERFACE_TABLE)]
set clock_port [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]

# south edge: clock at the centre, the input stream west of it and the
# output stream east of it
set west {}
set east {}
set seen_clock 0
foreach entry $table {
    if {[dict get $entry edge] ne "south"} continue
    if {[dict get $entry port] eq $clock_port} {
        set seen_clock 1
    } elseif {$seen_clock} {
        lappend east {*}[port_bits $block $entry]
    } else {
        lappend west {*}[port_bits $block $entry]
    }
}
if {!$seen_clock} { error "$clock_port is not on the south edge of the port table" }

set south_pins {}
set x [expr {[on_track $centre $pitch $track_offset] - [llength $west] * $pitch}]
foreach name [concat $west [list $clock_port] $east] {
    lappend south_pins $name $x
    set x [expr {$x + $pitch}]
}

# north edge: reset, test and scan pins centred
set north {}
foreach entry $table {
    if {[dict get $entry edge] eq "north"} { lappend north {*}[port_bits $block $entry] }
}
set north_pins {}
set x [on_track [expr {$centre - ([llength $north] - 1) * $pitch / 2}] $pitch $track_offset]
foreach name $north {
    lappend north_pins $name $x
    set x [expr {$x + $pitch}]
}

set placed 0
foreach {name x} $south_pins {
    place_pin -pin_name $name -layer $layer -location [list $x $die_bottom] -pin_size {0.024 0.4} -force_to_die_boundary
    incr placed
}
foreach {name x} $north_pins {
    place_pin -pin_name $name -layer $layer -location [list $x $die_top] -pin_size {0.024 0.4} -force_to_die_boundary
    incr placed
}

set unplaced [expr {-$placed}]
foreach bterm [$block getBTerms] { if {[$bterm getSigType] ni {POWER GROUND}} { incr unplaced } }
if {$unplaced} { error "$unplaced ports of $::env(DESIGN_NAME) are missing from the port table" }

