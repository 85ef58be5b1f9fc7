# Floorplan, grid and scan settings of frn

# outline
# The core and die are frozen at RTL freeze, from the synthesized area at 46 % utilization. The
# floorplan still computes the utilization from the netlist and prints it against the target.
set utilization 0.46
set aspect_ratio 1.4
set core_margin 20.0
set core_width 1440.48
set core_height 2018.52
set die_width 1480.80
set die_height 2063.88
set keepout_share 0.06
# Rows stop this far from the keep-out. A cell's rails, N-well and implants reach a little past its
# outline, so a row that ends on the keep-out's edge puts them 0.24 um inside.
set keepout_row_margin 1.92

# SRAM column along the east core edge, south to north
set south_strip 60.0
set channel_a 80.0
set channel_b 120.0
set channel_c 80.0
set bank_channel 60.0
set bank_gap 10.0
# exponent banks: "row", side by side above the uplink buffer at R0 with their pins down; or
# "stack", one above the other at the column's west edge, turned R270 so that their pin edges face west
set bank_arrangement row
# rows stop this far from a macro's side and from its top and bottom edges (see the floorplan)
set row_halo_x 4.0
set row_halo_y 2.0
set column [list \
    child0 MX 0.0 \
    child1 R0 $channel_a \
    child2 MX 0.0 \
    local R0 $channel_b \
    uplink R0 $channel_c]

# which macro is which: master and a pattern on its instance name
set sram_2p RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_1p RM_IHPSG13_1P_512x32_c2_bm_bist
set macro_names {
    child0 {RM_IHPSG13_2P_256x32_c2_bm_bist u_fifo_child0[./]}
    child1 {RM_IHPSG13_2P_256x32_c2_bm_bist u_fifo_child1[./]}
    child2 {RM_IHPSG13_2P_256x32_c2_bm_bist u_fifo_child2[./]}
    local  {RM_IHPSG13_2P_256x32_c2_bm_bist u_fifo_local[./]}
    uplink {RM_IHPSG13_2P_256x32_c2_bm_bist u_uplink[./]u_buffer[./]}
    bank0  {RM_IHPSG13_1P_512x32_c2_bm_bist u_expo[./]u_bank0[./]}
    bank1  {RM_IHPSG13_1P_512x32_c2_bm_bist u_expo[./]u_bank1[./]}
}

# pins
set pin_layer_vertical_edge Metal3
set pin_layer_horizontal_edge Metal4
set west_pin_layers [list $pin_layer_vertical_edge]
set west_bands {lane_ax lane_ay control lane_az lane_pot retry}

# layers and tracks
# Tracks on the cells' grid (0.48 um sites, 0.42 um in 3.78 um rows) in place of the platform's,
# which route in about a third of the time.
set signal_layers Metal2-Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_pin_layer TopMetal1

# power grid
set rail_width 0.44
set topmetal1_width 5.0
set topmetal1_pitch 75.6
set topmetal1_offset 18.9
set sram_metal5_width 2.0
set sram_metal5_pitch 20.0

# scan
set scan_chains 8
set scan_flop_map {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set lockup_latch sg13g2_dllrq_1
set scan_enable_fanout 8

# placement
set place_density 0.62
set port_buffer sg13g2_buf_4
# input ports whose port buffer is a delay cell instead, as pairs of a port pattern and a cell
set delay_port_buffers {}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2}

# spare cells (flow/spares.tcl); no kinds, no spares
# kinds of every island: name, master and count
set spare_kinds {}
# scan flip-flops of every island, and of the islands nearest a clock's own registers alone: name and clock port
set spare_flops {}
set spare_local_flops {}
# the plain flip-flop whose scan twin the spares are
set spare_flop_master ""
# registers of the logic where late changes land, as patterns on instance names, and the distance (um)
# within which each should find an island
set spare_modules {}
set spare_control_reach 0.0
# every logic cell should lie within this distance (um) of an island
set spare_reach 0.0
# version tie pairs: a pattern on instance names that captures the pair's name; empty: none
set version_tie_pairs ""

# clock tree
# Every leaf takes at most six sinks rather than the eight that the fanout limit allows, so a
# flip-flop added by an ECO can join any leaf.
set clock_leaf_size 6
set clock_leaf_buffer sg13g2_buf_2
set max_fanout 8
# registers that the ECOs are expected to touch: accumulator sums, merge control, APB registers
set eco_leaf_registers {{^u_band\W+\d+\W+u_acc\.sum\W} {^u_merge\.} {^u_regs\.}}
set clock_max_skew 0.15
# cells that the tree builder may use; empty lets it pick them from the libraries
set clock_tree_cells {}
# Each clock port drives one buffer beside its pin, so that the wire from the pin to the tree's root
# is driven inside the block: a timing model sees a clock pin only as a lumped capacitance, and
# about 600 um of unbuffered wire from clk to the root left the slow model's clock 12 ps late.
set clock_port_buffer sg13g2_buf_8
set clock_port_inset 3.0
# Sign-off holds clock pins to 150 ps at the typical corner; the tree is built at the slow corner,
# where the same edge is about 1.5 times slower.
set clock_max_sink_slew 0.2

# repair
# Sign-off extracts the slow corner with the rules' capacitance times 1.12, the flow with the
# nominal rules, and an ECO's reroute adds a few percent to a net. Electrical repair keeps this
# share of each capacitance and slew limit in hand: without it, a 1,700 um net from a flip-flop in
# u_expo reached 301.7 fF against 300 after the second stepping's reroute.
set cap_margin 15
set slew_margin 10
# capacitance scale of the flow's extraction rules: that of sign-off's slow corner
set extraction_scale 1.12
# Hold into the SRAMs' address and data pins needs about 0.1 ns beyond the flow's estimate to pass
# on extracted wires.
set hold_margin 0.1
set setup_margin 0.05
# the constraints' hold uncertainty, and the hold kept in hand at SRAM inputs
set hold_uncertainty 0.05
set sram_hold_margin $hold_margin
# stages that repair hold ahead of the routed repair on extracted wires, which always runs: the clock
# tree stage (cts, on placement estimates) and global route (global_route, on its wires)
set hold_repair_stages {cts global_route}
# capacitance scale of the extraction for hold repair on routed wires; empty: the one extraction above
set hold_extraction_scale ""
# cut resistances: the platform's (0) or the technology LEF's (1)
set cut_resistances_from_lef 0

# routing
set clock_layers Metal3-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
# fill
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
# decap cells that the fill places ahead of the plain fill cells, none by default
set decap_cells {}
# first stages of frn_sync and frn_reset_sync, which must not end a chain
set synchronizer_first_stage {(^|\.)stage1(\$|$)}
