# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Test mode is held high through the whole scan test.
set_case_analysis 1 [get_ports test_mode]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# The partition keeps 30% of the period on its side of a boundary path. The other 70% belongs to the top's wire and spine.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set boundary_delay 7000

# INPUT BEATS
set beat_inputs [get_ports {in_data[*] in_last in_valid}]
set_input_delay {*}$clk_outside -max $boundary_delay $beat_inputs
set_input_delay {*}$clk_outside -min 0 $beat_inputs
set_output_delay {*}$clk_outside -max $boundary_delay [get_ports in_credit]
set_output_delay {*}$clk_outside -min 0 [get_ports in_credit]

# OUTPUT BEATS
set beat_outputs [get_ports {out_data[*] out_keep[*] out_last out_valid}]
set_output_delay {*}$clk_outside -max $boundary_delay $beat_outputs
set_output_delay {*}$clk_outside -min 0 $beat_outputs
set_input_delay {*}$clk_outside -max $boundary_delay [get_ports out_credit]
set_input_delay {*}$clk_outside -min 0 [get_ports out_credit]

# DEAL
set deal_outputs [get_ports {deal_data[*] deal_last deal_valid[*]}]
set_output_delay {*}$clk_outside -max $boundary_delay $deal_outputs
set_output_delay {*}$clk_outside -min 0 $deal_outputs
set_input_delay {*}$clk_outside -max $boundary_delay [get_ports {deal_credit[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {deal_credit[*]}]

# DONE
set done_inputs [get_ports {done_valid[*] done_raw[*] done_bytes[*]}]
set_input_delay {*}$clk_outside -max $boundary_delay $done_inputs
set_input_delay {*}$clk_outside -min 0 $done_inputs

# COLLECT
set_output_delay {*}$clk_outside -max $boundary_delay [get_ports {collect_credit[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {collect_credit[*]}]
set collect_inputs [get_ports {collect_data[*] collect_valid}]
set_input_delay {*}$clk_outside -max $boundary_delay $collect_inputs
set_input_delay {*}$clk_outside -min 0 $collect_inputs

# CONTROL AND EVENTS
set_input_delay {*}$clk_outside -max $boundary_delay [get_ports ctrl_enable]
set_input_delay {*}$clk_outside -min 0 [get_ports ctrl_enable]
set_output_delay {*}$clk_outside -max $boundary_delay [get_ports event_frame_error]
set_output_delay {*}$clk_outside -min 0 [get_ports event_frame_error]

# RESET
set_input_delay {*}$clk_outside -max $boundary_delay [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]

# SCAN
set_input_delay {*}$clk_outside -max $boundary_delay [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$clk_outside -max $boundary_delay [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[*]}]
