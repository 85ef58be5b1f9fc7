# Floorplan, grid and scan settings of frn

# outline
set utilization 0.46
set aspect_ratio 1.4
set core_margin 20.0
set keepout_share 0.06

# SRAM column along the east core edge, south to north
set south_strip 60.0
set channel_a 80.0
set channel_b 120.0
set channel_c 80.0
set bank_channel 60.0
set bank_gap 10.0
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
set west_bands {lane_ax lane_ay control lane_az lane_pot retry}

# layers
set signal_layers Metal2-Metal5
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
# first stages of frn_sync and frn_reset_sync, which must not end a chain
set synchronizer_first_stage {(^|\.)stage1(\$|$)}
