# Settings of the six-lane derivative frn6, read after flow/settings.tcl

# outline
# From the first synthesis (synth_frn6_01): 869,239 um2 of cells with scan flip-flops and
# 640,773 um2 of SRAMs at 46 % utilization and a height of 1.4 times the width.
set core_width 1530.72
set core_height 2143.26
set die_width 1571.04
set die_height 2188.62

# exponent banks
# Stacked at the column's west edge and turned R270, so that their pin edges face west onto the lane
# control and the merge, which read them. Turned, the banks' N-well reaches their top
# and bottom edges, so rows stop 4 um short there too, as they do beside every macro's sides.
set bank_arrangement stack
set row_halo_y 4.0

# pins
# Six lanes put 842 pins on the west edge: every other pin along the edge goes on Metal5, so each
# layer's pins stand about 5 um apart.
set west_pin_layers {Metal3 Metal5}

# Each lane data input's port buffer is a delay cell. The inputs' minimum delay of 0 ns counts from
# the mean clock arrival, and the aligners' leaves arrive 65 to 77 ps after it at the fast corner, so
# with a plain buffer 757 of these ports also took a hold cell (route_frn6_04). The shortest delay
# cell left them within a few picoseconds of the hold margin, where the tree of the spare-cell layout
# put 1,067 of them below it again; the next one keeps them clear (route_frn6_06). These paths have
# over 4 ns of setup slack.
set delay_port_buffers {{lane_ax[*]} sg13g2_dlygate4sd2_1 {lane_ay[*]} sg13g2_dlygate4sd2_1
    {lane_az[*]} sg13g2_dlygate4sd2_1 {lane_pot[*]} sg13g2_dlygate4sd2_1}

# spare cells
# Gate kinds as in the control registers' input cones of the synthesized netlist, where a22oi,
# inverters, nand2 and o21ai lead. Control registers find an island within 150 um, closer than the
# 200 um of the rest of the logic, since late changes land there.
set spare_kinds {
    nand2 sg13g2_nand2_1 1
    nor2 sg13g2_nor2_1 1
    and2 sg13g2_and2_1 1
    or2 sg13g2_or2_1 1
    xor2 sg13g2_xor2_1 1
    xnor2 sg13g2_xnor2_1 1
    nand2b sg13g2_nand2b_1 1
    nor2b sg13g2_nor2b_1 1
    a21oi sg13g2_a21oi_1 1
    o21ai sg13g2_o21ai_1 1
    a22oi sg13g2_a22oi_1 1
    mux2 sg13g2_mux2_1 1
    inv sg13g2_inv_1 1
    buf1 sg13g2_buf_1 1
    buf2 sg13g2_buf_2 1
    diode sg13g2_antennanp 1
}
set spare_flops {dff_clk clk}
set spare_local_flops {dff_apb apb_pclk}
set spare_flop_master sg13g2_dfrbpq_1
set spare_modules {
    {^u_regs\.}
    {^u_merge\.}
    {^u_lane_ctrl\.}
    {^u_retry\.}
    {^u_uplink\.(?!u_buffer)}
    {^u_expo\.(?!g_capture|u_bank)}
    {^u_fifo_\w+\.(read_pointer|write_pointer|count|full|not_empty|pop_delayed|link_credit|g_link\W+issued)}
}
set spare_control_reach 150.0
set spare_reach 200.0
set version_tie_pairs {^(u_regs\.g_version\W+\d+\W+u_bit)\.u_(high|low)$}

# clock tree
# Buffers and inverters, named to the tree builder: left to pick, it kept route_frn6_03's tree to
# buffers alone (CTS-0934, CTS-0946), for 1.95 ns of latency at the slow corner where a tree of both
# kinds has about 1.45 ns (run record route_frn6_03, Clock tree and hold cells).
set clock_tree_cells {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# repair
# Hold: routed hold is repaired on the fast corner's extraction, with the technology LEF's cut
# resistances. On that extraction every endpoint's hold slack lay within 5.7 ps of sign-off's, and
# within 11.1 ps at the SRAM inputs (make hold-gap on route_frn6_03 and on the tree trial after it,
# both modes), so every endpoint keeps 0.02 ns in hand and the SRAM inputs the 0.1 ns of the plan.
set hold_margin 0.02
set sram_hold_margin 0.1
set hold_extraction_scale 0.88
set cut_resistances_from_lef 1

# fill
# The decap cells take every gap of the fill that they fit. Beside every neighbour and routed via
# the kit's Metal1 rules pass (fill_frn6_01), so they need not go in before routing.
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
