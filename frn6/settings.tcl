# Settings of the six-lane derivative frn6, read after flow/settings.tcl

# outline
# From the first synthesis (synth_frn6_01): 867,900 um2 of cells with scan flip-flops and
# 640,773 um2 of SRAMs at 46 % utilization and a height of 1.4 times the width.
set core_width 1530.72
set core_height 2143.26
set die_width 1571.04
set die_height 2188.62

# pins
# Six lanes put 842 pins on the west edge: every other pin goes on Metal5, so each layer's
# pins stand about 5 um apart.
set west_pin_layers {Metal3 Metal5}
