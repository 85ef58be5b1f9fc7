# Steps of the layout flow that use laypnr's own commands; flow/setup.tcl sources this file

# Repairs keep a buffer at each port rather than take a lone one out.
proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

# Routed-design repair on extracted wires: repair, reroute and extract again, undoing a round
# that loses. Electrical repair keeps the margins of flow/settings.tcl.
# Further options go to repair_routed_timing as they are (-skip_hold for setup and limits alone).
proc repair_routed {setup_margin hold_margin rules args} {
    repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -design_args [list -cap_margin $::cap_margin -slew_margin $::slew_margin] {*}$args
}

# GDS of the database with the layouts of the cells and SRAMs merged in. The SRAM views hold
# empty bit-cell placeholders, which may stay empty.
proc stream_gds {out lyt cell_gds} {
    write_gds -tech $lyt -cells $cell_gds \
        -allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)} \
        $out
}
