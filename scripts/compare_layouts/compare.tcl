set differences 0
proc report {name word text} {
    puts [format "%-8s %-4s %s" $name $word $text]
}

# both layouts
set paths {}
foreach {label variable} {base COMPARE_BASE final COMPARE_FINAL} {
    set path [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
    if {$path eq ""} {
        report $label FAIL "$variable is not set"
    } elseif {![file isfile $path] || ![file readable $path]} {
        report $label FAIL "$variable names no readable file ($path)"
    } else {
        dict set paths $label $path
    }
}
if {[dict size $paths] < 2} {
    puts "layouts not compared"
    exit 1
}

set blocks {}
dict for {label path} $paths {
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        report $label FAIL "$path could not be read: $message"
    } elseif {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
        report $label FAIL "$path holds no block"
    } else {
        report $label read $path
        dict set blocks $label [[$db getChip] getBlock]
    }
}
if {[dict size $blocks] < 2} {
    puts "layouts not compared"
    exit 1
}

# coordinates in microns, with as many decimals as one database unit needs
set dbu [expr {max([[dict get $blocks base] getDbUnitsPerMicron], [[dict get $blocks final] getDbUnitsPerMicron])}]
set decimals [string length [expr {$dbu - 1}]]
proc um {block value} {
    return [format "%.*f" $::decimals [expr {double($value) / [$block getDbUnitsPerMicron]}]]
}
proc rect {block box} {
    return "([um $block [$box xMin]] [um $block [$box yMin]] [um $block [$box xMax]] [um $block [$box yMax]])"
}

# outline
proc outline {block} {
    return [dict create die [dict create area [rect $block [$block getDieArea]]] \
        core [dict create area [rect $block [$block getCoreArea]]]]
}

# pins
proc pins {block} {
    set result {}
    foreach bterm [$block getBTerms] {
        set shapes {}
        set statuses {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes "[[$box getTechLayer] getName] [rect $block $box]"
            }
            lappend statuses [$bpin getPlacementStatus]
        }
        dict set result [$bterm getName] [dict create direction [$bterm getIoType] \
            pins [llength [$bterm getBPins]] status [lsort $statuses] shapes [lsort $shapes]]
    }
    return $result
}

# macros
proc macros {block} {
    set result {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        lassign [$inst getLocation] x y
        dict set result [$inst getName] [dict create master [$master getName] \
            location "([um $block $x] [um $block $y])" orientation [$inst getOrient] status [$inst getPlacementStatus]]
    }
    return $result
}

proc counted {count noun} {
    return [expr {$count == 1 ? "1 $noun" : "$count ${noun}s"}]
}

proc listing {values} {
    return [expr {[llength $values] ? [join $values ", "] : "none"}]
}

# every item and attribute of one group, listed with both values where they differ
proc compare {group summary base final} {
    set found {}
    foreach name [lsort -dictionary [dict keys $base]] {
        if {![dict exists $final $name]} {
            lappend found "$name: only in base"
            continue
        }
        dict for {attribute value} [dict get $base $name] {
            set other [dict get $final $name $attribute]
            if {$value eq $other} continue
            # a power pin has a shape on every stripe, so only the shapes that differ are listed
            if {$attribute eq "shapes"} {
                set only_base [listing [lmap shape $value {if {$shape in $other} continue; set shape}]]
                set only_final [listing [lmap shape $other {if {$shape in $value} continue; set shape}]]
                lassign [list $only_base $only_final] value other
            }
            lappend found "$name $attribute: base $value, final $other"
        }
    }
    foreach name [lsort -dictionary [dict keys $final]] {
        if {![dict exists $base $name]} { lappend found "$name: only in final" }
    }
    if {[llength $found]} {
        report $group DIFF "$summary, [counted [llength $found] difference]"
        foreach text $found { puts "    $text" }
    } else {
        report $group same $summary
    }
    incr ::differences [llength $found]
}

set layouts {}
foreach label {base final} {
    set block [dict get $blocks $label]
    dict set layouts $label [dict create outline [outline $block] pins [pins $block] macros [macros $block]]
}

# a layout without placed pins or macros fails, since the comparison cannot be made
set empty 0
foreach label {base final} {
    set shapes 0
    dict for {name pin} [dict get $layouts $label pins] { incr shapes [llength [dict get $pin shapes]] }
    if {!$shapes} { report pins FAIL "no placed pins in $label"; incr empty }
    if {![dict size [dict get $layouts $label macros]]} { report macros FAIL "no macros in $label"; incr empty }
}
if {$empty} {
    puts "layouts not compared"
    exit 1
}

set outline [dict get $layouts base outline]
compare outline "die [dict get $outline die area], core [dict get $outline core area]" $outline [dict get $layouts final outline]

set pins [dict get $layouts base pins]
set shapes 0
dict for {name pin} $pins { incr shapes [llength [dict get $pin shapes]] }
compare pins "[dict size $pins] ports with $shapes shapes" $pins [dict get $layouts final pins]

set macros [dict get $layouts base macros]
set masters {}
dict for {name macro} $macros { dict incr masters [dict get $macro master] }
compare macros "[dict size $macros] macros ([join [lmap {master count} $masters {list $count $master}] {, }])" \
    $macros [dict get $layouts final macros]

if {$differences} {
    puts "layouts differ, [counted $differences difference]"
    exit 1
}
puts "layouts match"
