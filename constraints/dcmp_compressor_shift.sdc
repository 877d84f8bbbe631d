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
# The SRAM has a typical view only, so its delays take 10% each way to stand in for the slow and fast corners.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
# Its setup and hold times grow by 10%. OpenSTA takes a hold check's factor from -early, so both factors are 1.10.
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# The partition keeps 30% of the period on its side of a boundary path. The other 70% belongs to the top's wire and spine.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set boundary_delay 7000

# DEAL
set deal_inputs [get_ports {deal_data[*] deal_valid deal_last}]
set_input_delay {*}$clk_outside -max $boundary_delay $deal_inputs
set_input_delay {*}$clk_outside -min 0 $deal_inputs
set_output_delay {*}$clk_outside -max $boundary_delay [get_ports deal_credit]
set_output_delay {*}$clk_outside -min 0 [get_ports deal_credit]

# DONE
set done_outputs [get_ports {done_valid done_bytes[*] done_raw}]
set_output_delay {*}$clk_outside -max $boundary_delay $done_outputs
set_output_delay {*}$clk_outside -min 0 $done_outputs

# COLLECT
set_input_delay {*}$clk_outside -max $boundary_delay [get_ports collect_credit]
set_input_delay {*}$clk_outside -min 0 [get_ports collect_credit]
set collect_outputs [get_ports {collect_data[*] collect_valid}]
set_output_delay {*}$clk_outside -max $boundary_delay $collect_outputs
set_output_delay {*}$clk_outside -min 0 $collect_outputs

# RESET
set_input_delay {*}$clk_outside -max $boundary_delay [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]

# SCAN
set_input_delay {*}$clk_outside -max $boundary_delay [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$clk_outside -max $boundary_delay [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[*]}]
