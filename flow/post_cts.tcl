# port budgets count from the built tree, so the constraints are read again
# before repair. SDC_FILE is gone by this stage, hence a name of our own.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
