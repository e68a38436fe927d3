#!/usr/bin/env bash
# flow/check_floorplan.tcl passes on the placed design and must fail on a
# copy of the settings with M8 as the top routing layer, on a database
# with one input pin moved to the north edge, and on one with a tie cell
# that drives two loads
set -u

build=${FLOW_BUILD:-build/flow}
results=${FLOW_RESULTS:-$build/results/asap7/bergelmir_dms/base}
placed=${PLACED_DATABASE:-$results/3_place.odb}
work=$build/check_floorplan_test
mkdir -p "$work"

run_check() {
    CHECK_DATABASE=$1 CHECK_SYNTHESIS=$results/1_synth.odb CHECK_SETTINGS=$2 INTERFACE_TABLE=doc/interface.rst \
        openroad -no_init -no_splash -threads 8 -exit flow/check_floorplan.tcl > "$3" 2>&1
}

passed=0
failed=0
outcome() {
    if [ "$1" = 0 ]; then
        passed=$((passed + 1))
        echo "pass  $2"
    else
        failed=$((failed + 1))
        echo "FAIL  $2"
    fi
}

run_check "$placed" "$build/settings.txt" "$work/clean.log"
outcome $? "the placed design passes ($work/clean.log)"

sed 's/^MAX_ROUTING_LAYER: .*/MAX_ROUTING_LAYER: M8/' "$build/settings.txt" > "$work/settings_m8.txt"
if run_check "$placed" "$work/settings_m8.txt" "$work/layer.log"; then
    outcome 1 "M8 as the top routing layer was accepted"
else
    grep -q '^layers *FAIL' "$work/layer.log"
    outcome $? "M8 as the top routing layer fails the layer check ($work/layer.log)"
fi

rm -f "$work/moved_pin.odb"
cat > "$work/move_pin.tcl" <<TCL
read_db $placed
set die [[ord::get_db_block] getDieArea]
set x [expr {([\$die xMax] - 5000) / 1000.0}]
set y [expr {[\$die yMax] / 1000.0}]
place_pin -pin_name {s_axis_tdata[3]} -layer M5 -location [list \$x \$y] -pin_size {0.024 0.4} -force_to_die_boundary
write_db $work/moved_pin.odb
TCL
openroad -no_init -no_splash -threads 8 -exit "$work/move_pin.tcl" > "$work/move_pin.log" 2>&1
if [ ! -e "$work/moved_pin.odb" ]; then
    outcome 1 "the database with a moved pin could not be written ($work/move_pin.log)"
elif run_check "$work/moved_pin.odb" "$build/settings.txt" "$work/pin.log"; then
    outcome 1 "a stream pin on the north edge was accepted"
else
    grep -q '^pins *FAIL' "$work/pin.log"
    outcome $? "a stream pin on the north edge fails the pin check ($work/pin.log)"
fi

rm -f "$work/wide_tie.odb"
cat > "$work/wide_tie.tcl" <<TCL
read_db $placed
set block [ord::get_db_block]
set first ""
foreach inst [\$block getInsts] {
    if {![string match TIELO* [[\$inst getMaster] getName]] || [string match scan_tie_* [\$inst getName]]} continue
    set output [lindex [lmap iterm [\$inst getITerms] { if {[\$iterm isOutputSignal]} { set iterm } else continue }] 0]
    set load [lindex [lmap iterm [[\$output getNet] getITerms] { if {[\$iterm isOutputSignal]} continue; set iterm }] 0]
    if {\$first eq ""} {
        set first [\$output getNet]
        continue
    }
    \$load disconnect
    \$load connect \$first
    break
}
write_db $work/wide_tie.odb
TCL
openroad -no_init -no_splash -threads 8 -exit "$work/wide_tie.tcl" > "$work/wide_tie.log" 2>&1
if [ ! -e "$work/wide_tie.odb" ]; then
    outcome 1 "the database with a shared tie could not be written ($work/wide_tie.log)"
elif run_check "$work/wide_tie.odb" "$build/settings.txt" "$work/tie.log"; then
    outcome 1 "a tie cell with two loads was accepted"
else
    grep -q '^ties *FAIL' "$work/tie.log"
    outcome $? "a tie cell with two loads fails the tie check ($work/tie.log)"
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
