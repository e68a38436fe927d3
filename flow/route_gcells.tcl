# router gcells twice as wide as the global router's
# the detailed router keeps every worker of a batch, about a quarter of the
# die, until the batch ends. with workers of 7 x 7 gcells of 0.57 um a batch
# held 31 GB and the route peaked at 48 GB; gcells of 1.14 um halve that.
# the step is set outright, since incremental global routing may or may not
# have put its own grid back.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set die [$block getDieArea]
set step [expr {round(1.14 * [$block getDbUnitsPerMicron])}]
set x_origin [lindex [$grid getGridX] 0]
set y_origin [lindex [$grid getGridY] 0]
set x_count [expr {([$die xMax] - $x_origin) / $step}]
set y_count [expr {([$die yMax] - $y_origin) / $step}]

$grid resetGrid
$grid addGridPatternX $x_origin $x_count $step
$grid addGridPatternY $y_origin $y_count $step
utl::report "route: $x_count x $y_count router gcells of [expr {double($step) / [$block getDbUnitsPerMicron]}] um"
