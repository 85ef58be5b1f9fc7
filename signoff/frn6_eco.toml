# Sign-off configuration of frn6_eco: ECO C in metal alone on the routed frn6 database
include = ["signoff/frn6.limits.toml", "signoff/frn.common.toml", "signoff/frn6.power.toml"]
design = "$design"

[vars]
design = "design_frn6_eco.json"

# The sources are frn6's with frn6_eco/*.patch applied by 'make frn6_eco-source'.
[files]
synth = "build/frn6_eco/flow/synth.v"
def = "build/frn6_eco/flow/final.def"
gds = "build/frn6_eco/flow/final.gds"

# What ECO C keeps from the routed frn6 database: every cell and fill cell in its place, the pins and
# the clock tree, and every wire and via on TopVia1 and TopMetal1. The plan held Via3 and above, but
# the control word's bit 2, a net that the patch must load, ran on Metal4 and Metal5 through Via3
# and Via4; the stage routes changed nets on Metal1 to Metal3 alone, so those four masks lose that
# net's shapes and gain none (run record eco_frn6_02).
[frozen]
start = "build/frn6/flow/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]

# A metal-only change adds, removes, moves and resizes no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Planted faults of the own sign-off scripts on frn6_eco's layout, built in a copy of the project as
# on frn6.

# scan shift through every chain
[[fault]]
name = "scan_chain_cut"
build = "tclsh tests/faults/scan_fault.tcl cut build/frn6_eco/flow/final.v build/frn6_eco/flow/final.v"
command = "make --no-print-directory frn6_eco-check-scan"
says = "pattern never out"
needs = ["build/frn6_eco/flow/final.v", "build/frn6/flow/place.log"]

# four-state simulation after reset: the credit count of a child FIFO loses its reset
[[fault]]
name = "reset_lost"
build = "tclsh tests/faults/reset_lost.tcl build/frn6_eco/src/rtl/frn_fifo.sv issued build/frn6_eco/src/rtl/frn_fifo.sv"
command = "make --no-print-directory frn6_eco-check-reset-x"
says = "FAIL reset: child0_credit is x"

# current density on the test grid, with the over-limit table in place of the passing one
[[fault]]
name = "current_over_limit"
build = "cp tests/faults/current/over/VDD.current.csv tests/faults/current/pass/VDD.current.csv"
command = "make --no-print-directory frn6_eco-check-current CURRENT_DEF=tests/faults/current/grid.def IR_DIR=tests/faults/current/pass"
says = "FAIL current: VDD Metal1"

# clock-path slew limit below any slew of the tree, on the stage's own netlist and parasitics
[[fault]]
name = "clock_slew_limit"
build = "cat tests/faults/clock_slew_limit.sdc >> constraints/frn_func.sdc"
command = "make --no-print-directory frn6_eco-check-clocks CLOCK_NETLIST=build/frn6_eco/flow/final.v CLOCK_SPEF=build/frn6_eco/flow/final.spef CLOCK_MODES=func CLOCK_CORNERS=slow_1p08V_125C"
says = "clock network pins over the clock-path slew limit"
needs = ["build/frn6_eco/flow/final.v", "build/frn6_eco/flow/final.spef"]

# floorplan targets: frn6's settings, and a cell in the keep-out of the final layout
[[fault]]
name = "floorplan_utilization"
build = "echo 'set utilization 0.52' >> frn6/settings.tcl"
command = "make --no-print-directory frn6_eco-check-floorplan-final"
says = "FAIL settings: utilization 0.52"
needs = ["build/frn6/flow/floorplan.def", "build/frn6/flow/final.def", "build/frn6_eco/flow/final.def"]

[[fault]]
name = "floorplan_cell_in_keepout"
build = "tclsh tests/faults/def_cell_in_keepout.tcl build/frn6_eco/flow/final.def build/frn6_eco/flow/final.def"
command = "make --no-print-directory frn6_eco-check-floorplan-final"
says = "FAIL keep-out: 1 instances inside"
needs = ["build/frn6/flow/floorplan.def", "build/frn6/flow/final.def", "build/frn6_eco/flow/final.def"]

# metal density: a plate of Metal3 stripes at 90 % over one window of the GDS
[[fault]]
name = "density_metal3_plate"
build = "python3 tests/faults/density/plate.py build/frn6_eco/flow/final.gds frn 30 0"
command = "make --no-print-directory frn6_eco-check-density"
says = "FAIL density: M3Fil.k"
needs = ["build/frn6_eco/flow/final.gds"]

# Clock wires against frn6: one segment of an apb_pclk leaf moves by 0.48 um in the copy's database.
# The wires alone are compared, with no corner named, since the copy has no sign-off run folders.
[[fault]]
name = "clock_wire_moved"
build = "tclsh tests/faults/clock_wire_moved.tcl build/frn6_eco/flow/final.odb clknet_leaf_3_apb_pclk"
command = "make --no-print-directory frn6_eco-check-clock-wires CLOCK_WIRES_CORNERS="
says = "clock nets differ from frn6: clknet_leaf_3_apb_pclk"
needs = ["build/frn6/flow/final.odb", "build/frn6_eco/flow/final.odb"]
