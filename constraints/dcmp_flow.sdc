# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# INPUT STREAM
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$clk_outside -max 400 $stream_inputs
set_input_delay {*}$clk_outside -min 0 $stream_inputs
set_output_delay {*}$clk_outside -max 450 [get_ports s_axis_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports s_axis_tready]

# OUTPUT STREAM
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$clk_outside -max 450 $stream_outputs
set_output_delay {*}$clk_outside -min 0 $stream_outputs
set_input_delay {*}$clk_outside -max 400 [get_ports m_axis_tready]
set_input_delay {*}$clk_outside -min 0 [get_ports m_axis_tready]

# APB AND INTERRUPT
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$pclk_outside -max 4000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay {*}$pclk_outside -max 4000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# SCAN
# Scan enable and test mode stay free here, so that implementation times the shift paths and repairs their hold. Chains 0 to 26 take the stream budgets on clk.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 27} {incr chain} {
    lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_outside -max 400 $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in

# Scan enable switches only at the 10 ns shift clock and test mode only
# between tests, so the flow gives their clk trees the whole 1 ns period.
# Scan enable also carries its shift budget on pclk, for chain 27 and the
# register bank's clock gate. Sign-off times scan enable in shift mode on
# both clocks and holds test mode by case analysis in both modes.
set_input_delay {*}$clk_outside -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$pclk_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$pclk_outside -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$clk_outside -max 450 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out

# Chain 27 holds the pclk flops, so its ports are timed on pclk like the APB.
set_input_delay {*}$pclk_outside -max 4000 [get_ports {scan_in[27]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[27]}]
set_output_delay {*}$pclk_outside -max 4000 [get_ports {scan_out[27]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[27]}]

# RESETS
# Both resets are asynchronous at the pins and only the synchronizers (or their test bypass) see them. A bound of one clk period replaces the recovery check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n presetn}]
# The reset pins have no clock, so there is no edge to hold against.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Control bits cross through two-flop synchronizers and counter snapshots are held stable under a request and acknowledge, so each crossing is bounded to one clk period instead of timed against the other clock.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks pclk]
# The same bound holds from pclk to clk.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning and is left to the synchronizers.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Hold is left to the synchronizers in this direction as well.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Scan enable reaches the pclk registers by its pclk budget. Counted from
# clk, it is bounded to the 10 ns shift period instead of the crossing bound,
# which would count the clk tree latency that its clk input delay carries.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
# The same holds from pclk to the clk registers.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
# Test mode also reaches the pclk flops. It is static in every mode, so the
# flow leaves those paths untimed.
set_false_path -from [get_ports test_mode] -to [get_clocks pclk]
