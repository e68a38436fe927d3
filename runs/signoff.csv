name,figure,value
bergelmir_dms,bench_cycles,18664
bergelmir_dms,bench_frame_gap_cycles,3167
bergelmir_dms,bench_pixels_per_kcycle,1000
bergelmir_dms,cell_area_um2,22591.3
bergelmir_dms,core_area_um2,62400.7
bergelmir_dms,die_area_um2,64608.3
bergelmir_dms,excepted_endpoints,714
bergelmir_dms,exceptions,6
bergelmir_dms,hold_slack_ns,0.005556
bergelmir_dms,max_delays_ns,10.889
bergelmir_dms,period_ns,0.889
bergelmir_dms,power_mw,196.941
bergelmir_dms,setup_slack_ns,0.007387
bergelmir_dms,synth_cells,145479
bergelmir_dms,timed_endpoints,84949
bergelmir_dms,wire_length_um,669522
bergelmir_dms_final,bench_cycles,18664
bergelmir_dms_final,bench_frame_gap_cycles,3167
bergelmir_dms_final,bench_pixels_per_kcycle,1000
bergelmir_dms_final,cell_area_um2,23637.7
bergelmir_dms_final,core_area_um2,62400.7
bergelmir_dms_final,die_area_um2,64608.3
bergelmir_dms_final,excepted_endpoints,764
bergelmir_dms_final,exceptions,6
bergelmir_dms_final,hold_slack_ns,0.008491
bergelmir_dms_final,max_delays_ns,10.889
bergelmir_dms_final,period_ns,0.889
bergelmir_dms_final,power_mw,197.51
bergelmir_dms_final,setup_slack_ns,0.013059
bergelmir_dms_final,synth_cells,151643
bergelmir_dms_final,timed_endpoints,89385
bergelmir_dms_final,wire_length_um,693942
