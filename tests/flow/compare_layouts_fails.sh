#!/usr/bin/env bash
# scripts/compare_layouts/compare.tcl passes on a layout compared with itself
# and must fail on a copy with one pin moved, on a copy with one macro moved
# and on a missing layout
set -u

results=${FLOW_RESULTS:-build/flow/results/asap7/bergelmir_dms/base}
layout=${1:-$results/6_final.odb}
work=${2:-build/compare/test}
mkdir -p "$work"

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

if [ ! -f "$layout" ]; then
    echo "no layout $layout"
    exit 1
fi

run_compare() {
    COMPARE_BASE=$1 COMPARE_FINAL=$2 openroad -no_init -no_splash -threads 1 -exit scripts/compare_layouts/compare.tcl > "$3" 2>&1
}

run_compare "$layout" "$layout" "$work/same.log"
outcome $? "the layout matches itself ($work/same.log)"

# copies with one edit each
pin='s_axis_tdata[3]'
macro=u_raw/u_mem_0/u_macro
rm -f "$work/moved_pin.odb" "$work/moved_macro.odb"

cat > "$work/move_pin.tcl" <<TCL
read_db $layout
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set box [lindex [[lindex [[[ord::get_db_block] findBTerm {$pin}] getBPins] 0] getBoxes] 0]
set x [expr {([\$box xMin] + [\$box xMax]) / 2.0 / \$dbu + 2.0}]
set y [expr {([\$box yMin] + [\$box yMax]) / 2.0 / \$dbu}]
place_pin -pin_name {$pin} -layer [[\$box getTechLayer] getName] -location [list \$x \$y] \
    -pin_size [list [expr {[\$box getDX] / double(\$dbu)}] [expr {[\$box getDY] / double(\$dbu)}]] -force_to_die_boundary
write_db $work/moved_pin.odb
TCL
openroad -no_init -no_splash -threads 1 -exit "$work/move_pin.tcl" > "$work/move_pin.log" 2>&1

# a firm instance cannot be moved, so the macro is released and made firm again
cat > "$work/move_macro.tcl" <<TCL
read_db $layout
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set inst [[ord::get_db_block] findInst $macro]
lassign [\$inst getLocation] x y
\$inst setPlacementStatus PLACED
place_inst -name $macro -location [list [expr {\$x / double(\$dbu) + 2.0}] [expr {\$y / double(\$dbu)}]] -status FIRM
write_db $work/moved_macro.odb
TCL
openroad -no_init -no_splash -threads 1 -exit "$work/move_macro.tcl" > "$work/move_macro.log" 2>&1

# each copy must fail on its own edit and nothing else
expect_difference() {
    if [ ! -e "$work/$1.odb" ]; then
        outcome 1 "the ${1/_/ } copy could not be written ($work/move_${1#moved_}.log)"
        return
    fi
    run_compare "$layout" "$work/$1.odb" "$work/$1.log"
    local status=$?
    grep -qF "    $2" "$work/$1.log" && grep -qx 'layouts differ, 1 difference' "$work/$1.log"
    local found=$?
    if [ "$status" != 0 ] && [ "$found" = 0 ]; then
        outcome 0 "the ${1/_/ } copy fails ($work/$1.log)"
    else
        outcome 1 "the ${1/_/ } copy was accepted or failed for another reason ($work/$1.log)"
    fi
    grep -e '^    ' -e '^layouts' "$work/$1.log" | sed 's/^ */      /'
}

expect_difference moved_pin "$pin shapes: base"
expect_difference moved_macro "$macro location: base"

run_compare "$layout" "$work/missing.odb" "$work/missing.log"
status=$?
if [ "$status" != 0 ] && grep -qx 'layouts not compared' "$work/missing.log"; then
    outcome 0 "a missing final layout fails ($work/missing.log)"
else
    outcome 1 "a missing final layout was accepted or failed for another reason ($work/missing.log)"
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
