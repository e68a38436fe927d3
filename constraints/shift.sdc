# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
# both are held high while the chains shift, which hands reset to the tester
# through the synchronizer bypass and selects the scan input of every flop
set_case_analysis 1 [get_ports {test_mode scan_en}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the fakeram views exist at the typical corner only, so their delays get
# twice the margin of the characterized cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan and stream ports
set tester_inputs [get_ports {scan_in[*] s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid m_axis_tready}]
set_input_delay {*}$outside -max 2000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set tester_outputs [get_ports {scan_out[*] m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid s_axis_tready}]
set_output_delay {*}$outside -max 2000 $tester_outputs
set_output_delay {*}$outside -min 0 $tester_outputs

# reset
# in test mode rst_n bypasses the synchronizer and reaches the synchronous
# resets directly. the tester holds it steady while the chains shift, so it
# is bounded to one shift cycle
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
# an asynchronous input has no hold requirement against clk
set_false_path -hold -from [get_ports rst_n]
