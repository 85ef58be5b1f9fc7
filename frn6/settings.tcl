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

# repair
# Hold: the flow read the base's fast-corner hold 13 ps better than sign-off did, so every
# endpoint keeps 0.05 ns in hand; the SRAM inputs keep the 0.1 ns that their extracted wires need.
# Routed hold is repaired on the fast corner's extraction, with the technology LEF's cut resistances.
set hold_margin 0.05
set sram_hold_margin 0.1
set hold_extraction_scale 0.88
set cut_resistances_from_lef 1
