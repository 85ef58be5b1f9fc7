# Sign-off configuration of frn, base revision step1, following the implementation
include = ["signoff/frn.limits.toml", "signoff/frn.common.toml", "signoff/frn.power.toml"]
design = "$design"

[vars]
design = "design_step1.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Planted faults of the own sign-off scripts. Each is built in a copy of the project, so the build
# damages the copy's files and the check reads them through relative paths.

# scan shift through every chain
[[fault]]
name = "scan_chain_cut"
build = "tclsh tests/faults/scan_fault.tcl cut build/flow/final.v build/flow/final.v"
command = "make --no-print-directory check-scan"
says = "pattern never out"
needs = ["build/flow/final.v"]

[[fault]]
name = "scan_chain_swap"
build = "tclsh tests/faults/scan_fault.tcl swap build/flow/final.v build/flow/final.v"
command = "make --no-print-directory check-scan"
says = "FAIL scan: chain"
needs = ["build/flow/final.v"]

# four-state simulation after reset: the credit count of a child FIFO loses its reset
[[fault]]
name = "reset_lost"
build = "tclsh tests/faults/reset_lost.tcl build/step1/src/rtl/frn_fifo.sv issued build/step1/src/rtl/frn_fifo.sv"
command = "make --no-print-directory check-reset-x"
says = "FAIL reset: child0_credit is x"

# Current density on the test grid, with the over-limit table in place of the passing one. The
# sign-off run's own current tables stay in its run folder, which a copy leaves out.
[[fault]]
name = "current_over_limit"
build = "cp tests/faults/current/over/VDD.current.csv tests/faults/current/pass/VDD.current.csv"
command = "make --no-print-directory check-current CURRENT_DEF=tests/faults/current/grid.def IR_DIR=tests/faults/current/pass"
says = "FAIL current: VDD Metal1"

# Clock-path slew limit below any slew of the tree. The check reads the flow's own netlist and
# parasitics here, for the same reason.
[[fault]]
name = "clock_slew_limit"
build = "cat tests/faults/clock_slew_limit.sdc >> constraints/frn_func.sdc"
command = "make --no-print-directory check-clocks CLOCK_NETLIST=build/flow/final.v CLOCK_SPEF=build/flow/final.spef CLOCK_MODES=func CLOCK_CORNERS=slow_1p08V_125C"
says = "clock network pins over the clock-path slew limit"
needs = ["build/flow/final.v", "build/flow/final.spef"]

# floorplan targets: the flow's settings, and a cell in the keep-out of the final layout
[[fault]]
name = "floorplan_utilization"
build = "sed -i 's/^set utilization .*/set utilization 0.52/' flow/settings.tcl"
command = "make --no-print-directory check-floorplan-final"
says = "FAIL settings: utilization 0.52"
needs = ["build/flow/floorplan.def", "build/flow/final.def"]

[[fault]]
name = "floorplan_cell_in_keepout"
build = "tclsh tests/faults/def_cell_in_keepout.tcl build/flow/final.def build/flow/final.def"
command = "make --no-print-directory check-floorplan-final"
says = "FAIL keep-out: 1 instances inside"
needs = ["build/flow/floorplan.def", "build/flow/final.def"]
