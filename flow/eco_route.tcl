# ECO_ROUTE_INPUT is the repaired database, or on a later attempt the one
# that the attempt before wrote after a stop
read_db $::env(ECO_ROUTE_INPUT)
set block [ord::get_db_block]
source flow/route_gcells.tcl

# the router can stop on a pin without an access point (DRT-1231), on a net
# that the repair did not touch. the nets of that cell and of its neighbours
# within a micrometre lose their wires, and the database is written for the
# next attempt, which the make runs in a new session.
proc nets_near {inst} {
    set block [ord::get_db_block]
    set margin [expr {[$block getDbUnitsPerMicron]}]
    set box [$inst getBBox]
    set nets {}
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin} continue
        if {[$other_box yMax] < [$box yMin] - $margin || [$other_box yMin] > [$box yMax] + $margin} continue
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
        }
    }
    return $nets
}

set eco_results $::env(ECO_RESULTS)
set attempt $::env(ECO_ROUTE_ATTEMPT)
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
    puts "eco: detailed route stopped: $message"
    flush stdout
    after 2000
    set stream [open $::env(LOG_DIR)/7_2_eco_route_$attempt.log]
    set lines [split [read $stream] "\n"]
    close $stream
    set stopped {}
    foreach line $lines {
        if {![regexp {Pin (\S+) does not have access point} $line -> pin]} continue
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL"} continue
        lappend stopped {*}[nets_near $inst]
    }
    set stopped [lsort -unique $stopped]
    if {$stopped eq {}} { error "eco: detailed route failed: $message" }
    foreach net $stopped {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    utl::report "eco: [llength $stopped] nets near the pins without access lose their wires"
    write_db $eco_results/7_2_retry_$attempt.odb
    error "eco: detailed route attempt $attempt stopped"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $eco_results/6_1_fill.odb
file copy -force $eco_results/7_1_repair.sdc $eco_results/6_1_fill.sdc
file copy -force $eco_results/7_1_repair.sdc $eco_results/5_route.sdc
