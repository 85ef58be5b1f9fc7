# ECO C on the routed frn6 database: pin reconnections at spare island 43 and at version bit 0
# Written from frn6_eco/clear_tree.tcl on frn6's final.odb. The clear is remap10238 (nand4 of the
# control word's delayed valid flag, apb_running, bit 7 and bit 1) on _31986_. Its buffer tree feeds
# the four counters and, at three leaves deep in it, the sticky bits.

# The tree stays on _31986_ and carries the counters' clear from a spare and2: not (CLEAR's term) and
# not (command and CLEAR_COUNTS). The nand4 keeps CLEAR alone and takes the three sticky branches.
set control_valid [net_of _35453_ X]
set clear_n [new_net eco_c_clear_n]
set command_n [new_net eco_c_command_n]
set counts_only_n [new_net eco_c_counts_only_n]
set clear_counts_n [net_of remap10238 Y]
reconnect remap10238 Y $clear_n
reconnect spare_43_nand2_0 A $control_valid
reconnect spare_43_nand2_0 B [net_of {u_regs.u_control_cdc.destination_data[7]$_DFF_PP0_} Q]
reconnect spare_43_nand2_0 Y $command_n
reconnect spare_43_nand2b_0 A_N $command_n
reconnect spare_43_nand2b_0 B [net_of {u_regs.u_control_cdc.destination_data[2]$_DFF_PP0_} Q]
reconnect spare_43_nand2b_0 Y $counts_only_n
reconnect spare_43_and2_0 A $clear_n
reconnect spare_43_and2_0 B $counts_only_n
reconnect spare_43_and2_0 X $clear_counts_n

# sticky bits: the three branches of the tree that reach them, all of the clear's polarity
foreach {cell pin} {
    _65099_ A1 _36825_ B rebuffer10696 A
} {
    reconnect $cell $pin $clear_n
}

# INFO version 3: bit 0 from its tie-high
reconnect _33381_ B [net_of {u_regs.g_version[0].u_bit.u_high} L_HI]
