# Sign-off configuration of frn6, the six-lane derivative, following the implementation
include = ["signoff/frn6.limits.toml", "signoff/frn.common.toml", "signoff/frn6.power.toml"]
design = "$design"

[vars]
design = "design_frn6.json"

# The sources are step2's with six lanes as the top's default, made by 'make frn6-source'.
[files]
synth = "build/frn6/flow/synth.v"
def = "build/frn6/flow/final.def"
gds = "build/frn6/flow/final.gds"

# Planted faults of the own sign-off scripts on frn6's layout. Each is built in a copy of the project,
# so the build damages the copy's files and the check reads them through relative paths.

# scan shift through every chain
[[fault]]
name = "scan_chain_cut"
build = "tclsh tests/faults/scan_fault.tcl cut build/frn6/flow/final.v build/frn6/flow/final.v"
command = "make --no-print-directory frn6-check-scan"
says = "pattern never out"
needs = ["build/frn6/flow/final.v"]

# four-state simulation after reset: the credit count of a child FIFO loses its reset in frn6's sources
[[fault]]
name = "reset_lost"
build = "tclsh tests/faults/reset_lost.tcl build/frn6/src/rtl/frn_fifo.sv issued build/frn6/src/rtl/frn_fifo.sv"
command = "make --no-print-directory frn6-check-reset-x"
says = "FAIL reset: child0_credit is x"

# current density on the test grid, with the over-limit table in place of the passing one
[[fault]]
name = "current_over_limit"
build = "cp tests/faults/current/over/VDD.current.csv tests/faults/current/pass/VDD.current.csv"
command = "make --no-print-directory frn6-check-current CURRENT_DEF=tests/faults/current/grid.def IR_DIR=tests/faults/current/pass"
says = "FAIL current: VDD Metal1"

# clock-path slew limit below any slew of frn6's tree, on the flow's own netlist and parasitics
[[fault]]
name = "clock_slew_limit"
build = "cat tests/faults/clock_slew_limit.sdc >> constraints/frn_func.sdc"
command = "make --no-print-directory frn6-check-clocks CLOCK_NETLIST=build/frn6/flow/final.v CLOCK_SPEF=build/frn6/flow/final.spef CLOCK_MODES=func CLOCK_CORNERS=slow_1p08V_125C"
says = "clock network pins over the clock-path slew limit"
needs = ["build/frn6/flow/final.v", "build/frn6/flow/final.spef"]

# floorplan targets: frn6's settings, and a cell in the keep-out of its final layout
[[fault]]
name = "floorplan_utilization"
build = "echo 'set utilization 0.52' >> frn6/settings.tcl"
command = "make --no-print-directory frn6-check-floorplan-final"
says = "FAIL settings: utilization 0.52"
needs = ["build/frn6/flow/floorplan.def", "build/frn6/flow/final.def"]

[[fault]]
name = "floorplan_cell_in_keepout"
build = "tclsh tests/faults/def_cell_in_keepout.tcl build/frn6/flow/final.def build/frn6/flow/final.def"
command = "make --no-print-directory frn6-check-floorplan-final"
says = "FAIL keep-out: 1 instances inside"
needs = ["build/frn6/flow/floorplan.def", "build/frn6/flow/final.def"]

# metal density: a plate of Metal3 stripes at 90 % over one window of frn6's GDS
[[fault]]
name = "density_metal3_plate"
build = "python3 tests/faults/density/plate.py build/frn6/flow/final.gds frn 30 0"
command = "make --no-print-directory frn6-check-density"
says = "FAIL density: M3Fil.k"
needs = ["build/frn6/flow/final.gds"]
