# frn scan shift mode

source /opt/signoff/sdc.tcl

# Both clock ports carry the tester's 25 MHz shift clock in phase, so the two domains are timed together
# and the lockup latches between them see a common edge.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name apb_pclk -period 40.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift mode: every scan flip-flop takes its scan input and every clock gate is forced open.
set_case_analysis 1 [get_ports test_se]
# The reset inputs drive the registers directly, bypassing the synchronizers, as in every scan mode.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.040 [get_ports {child*_credit up_valid up_data*}]

# every port against the core clock, but APB against its own
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival apb_pclk]
set core_in [get_ports -filter "direction == input" {rst_n tgt_* lane_* retry_* child* up_* host_* test_*}]
set core_out [get_ports -filter "direction == output" {tgt_* lane_* retry_* child* up_* host_* test_*}]
set apb_in [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$core_edge -min 0.0 $core_in
set_input_delay {*}$core_edge -max 10.0 $core_in
set_output_delay {*}$core_edge -min 0.0 $core_out
set_output_delay {*}$core_edge -max 10.0 $core_out
set_input_delay {*}$apb_edge -min 0.0 $apb_in
set_input_delay {*}$apb_edge -max 10.0 $apb_in
set_output_delay {*}$apb_edge -min 0.0 $apb_out
set_output_delay {*}$apb_edge -max 10.0 $apb_out
