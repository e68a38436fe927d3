# the flow leaves test_mode and scan_en free, so that the stitched shift
# paths get hold repair with the functional ones. sign-off holds both by
# case analysis in each mode.
source [file join [file dirname [info script]] func.sdc]
unset_case_analysis [get_ports {test_mode scan_en}]
