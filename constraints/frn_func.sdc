# frn functional mode

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]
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

# Scan is off in functional mode: shift enable and the reset bypass are held low.
set_case_analysis 0 [get_ports test_se]
# test_mode low keeps the synchronized resets in front of every register.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.040 [get_ports {child*_credit up_valid up_data*}]

# lanes, particle header and retry port (west edge)
set core_edge [at_mean_arrival clk]
set west_in [get_ports {tgt_valid tgt_pid* lane_valid* lane_last* lane_ax* lane_ay* lane_az* lane_pot* retry_ready}]
set west_out [get_ports {tgt_ready lane_ready* retry_valid retry_pid* retry_exp*}]
set_input_delay {*}$core_edge -min 0.0 $west_in
set_input_delay {*}$core_edge -max 3.1 $west_in
set_output_delay {*}$core_edge -min 0.0 $west_out
set_output_delay {*}$core_edge -max 3.1 $west_out

# child links (south) and uplink (east) drive the die edge
set link_in [get_ports {child*_valid child*_data* up_credit}]
set link_out [get_ports {child*_credit up_valid up_data*}]
set_input_delay {*}$core_edge -min 0.0 $link_in
set_input_delay {*}$core_edge -max 4.4 $link_in
set_output_delay {*}$core_edge -min 0.0 $link_out
set_output_delay {*}$core_edge -max 4.4 $link_out

# host port (east)
set host_in [get_ports {host_valid host_we host_addr* host_wdata*}]
set host_out [get_ports {host_ready host_rvalid host_rdata*}]
set_input_delay {*}$core_edge -min 0.0 $host_in
set_input_delay {*}$core_edge -max 3.9 $host_in
set_output_delay {*}$core_edge -min 0.0 $host_out
set_output_delay {*}$core_edge -max 3.9 $host_out

# test ports (north)
set test_in [get_ports {test_mode test_se test_si*}]
set_input_delay {*}$core_edge -min 0.0 $test_in
set_input_delay {*}$core_edge -max 3.1 $test_in
set_output_delay {*}$core_edge -min 0.0 [get_ports test_so*]
set_output_delay {*}$core_edge -max 3.1 [get_ports test_so*]

# APB (north)
set apb_edge [at_mean_arrival apb_pclk]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -min 0.0 $apb_in
set_input_delay {*}$apb_edge -max 9.0 $apb_in
set_output_delay {*}$apb_edge -min 0.0 $apb_out
set_output_delay {*}$apb_edge -max 9.0 $apb_out

# clock domain crossings
# The control word and the status snapshot cross in frn_cdc's request and acknowledge handshake, whose
# request and acknowledge each pass a frn_sync pair; the held data is sampled only after the synchronized
# request. One core period bounds the skew between data and request. Checked by the testbench's
# test_swap and test_reset_cross runs (a register write read back, and resets in each cycle of a transfer).
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# The same handshake from the APB side: the control word against its request.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks; the handshake holds the data stable instead.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# As above, APB to core.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# reset inputs
# The resets arrive at the clock edge, and the bound below is counted from there.
set_input_delay {*}$core_edge 0.0 [get_ports rst_n]
set_input_delay {*}$apb_edge 0.0 [get_ports apb_presetn]
# rst_n and apb_presetn are asserted asynchronously and released through frn_reset_sync in their own
# domain, and reach the other domain through a frn_sync pair, so only their path to the synchronizers and
# their bypass is bounded, to one core period. Checked by the testbench's test_core_reset, test_apb_reset
# and test_reset_cross runs, and by the gate-level check-reset-cross.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
# Reset assertion is asynchronous, so no hold requirement applies from the reset pins.
set_false_path -hold -from [get_ports {rst_n apb_presetn}]
