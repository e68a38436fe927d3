# timing and congestion of the placed design, read at the slow corner alone
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report_dir $::env(REPORTS_DIR)

report_wns -max
report_tns -max
report_wns -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/place_setup_endpoints.rpt
report_checks -path_delay max -fields {slew capacitance fanout} > $report_dir/place_worst_setup.rpt
report_design_area
report_cell_usage -file $report_dir/place_cell_usage.rpt

# congestion by a trial global route, which is not saved
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt -verbose
