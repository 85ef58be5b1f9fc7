# ECO C on route_frn6_06's routed frn6 database, before the defect fix: pin reconnections at spare
# island 42 and at version bit 0. The current layout takes frn6_eco/eco_c.tcl.
# Written from frn6_eco/clear_tree.tcl on frn6's final.odb. The clear is remap9987 (nand3 of the
# control word's valid flag, bit 7 and bit 1) on net6273; its buffer tree feeds the four counters
# and, through fanout9834, rebuffer3708 and rebuffer6549, the sticky bits.

# counters' clear: not (valid and command and (CLEAR or CLEAR_COUNTS))
set command [new_net eco_c_command]
set clear_either [new_net eco_c_clear_either]
set clear_counts [new_net eco_c_clear_counts_n]
reconnect spare_42_and2_0 A [net_of {u_regs.u_control_cdc.destination_valid$_DFF_PP0_} Q]
reconnect spare_42_and2_0 B [net_of {u_regs.u_control_cdc.destination_data[7]$_DFF_PP0_} Q]
reconnect spare_42_and2_0 X $command
reconnect spare_42_or2_0 A [net_of {u_regs.u_control_cdc.destination_data[1]$_DFF_PP0_} Q]
reconnect spare_42_or2_0 B [net_of {u_regs.u_control_cdc.destination_data[2]$_DFF_PP0_} Q]
reconnect spare_42_or2_0 X $clear_either
reconnect spare_42_nand2_0 A $command
reconnect spare_42_nand2_0 B $clear_either
reconnect spare_42_nand2_0 Y $clear_counts

# The counters' branches of the clear tree move to the new term. Branches that also reach a sticky
# bit stay on the old nets, which then feed the sticky bits alone. The thirteen branches are more
# than the fanout limit of 8, so the island's buf2 drives the six to the west and south.
set clear_counts_west [new_net eco_c_clear_counts_n_west]
reconnect spare_42_buf2_0 A $clear_counts
reconnect spare_42_buf2_0 X $clear_counts_west
foreach {cell pin} {
    rebuffer3713 A _34511_ A _64335_ A _34500_ A _64339_ A1 _34508_ A rebuffer3710 A
} {
    reconnect $cell $pin $clear_counts
}
foreach {cell pin} {
    _34993_ A remap9716 A _64458_ A2 _34501_ A _64365_ B _64330_ A
} {
    reconnect $cell $pin $clear_counts_west
}

# INFO version 3: bit 0 from its tie-high
reconnect _33257_ A2 [net_of {u_regs.g_version[0].u_bit.u_high} L_HI]
