# Sign-off configuration of frn, second stepping step2 (ECO A and ECO B on the routed step1 database)
include = ["signoff/frn.limits.toml", "signoff/frn.common.toml", "signoff/frn.power.toml"]
design = "$design"

[vars]
design = "design_eco.json"

# The sources are the step1 files with eco/*.patch applied by 'make step2-source'.
[files]
synth = "build/step2/flow/synth.v"
def = "build/step2/flow/final.def"
gds = "build/step2/flow/final.gds"

# What the ECOs keep from the routed step1 database. The new flip-flops join existing clock leaves,
# so the clock tree's sinks differ by exactly those registers.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_merge.interrupted*", "u_merge.enable_held*"]
reason = "ECO B adds two flip-flops (u_merge.interrupted and interrupted_result), which hang on existing clock leaves as the statement of work asks, and turns the three enable_held registers from load-enable flip-flops into plain ones, so synthesis renames them; they keep their cells, places, leaves and scan positions"

# SRAM placement: [frozen] placement would also forbid the gates that the ECOs remove, so the SRAMs'
# places and orientations are held to step1's by the floorplan check (make check-floorplan-final
# REVISION=step2, against build/flow/final.def).

# Each ECO may move or resize at most 400 existing instances. The goal holds both together to that
# budget, which is stricter than one budget each; each stage also reports its own count.
[[goal]]
figure = "eco_instances_touched"
value = "cells_moved + cells_resized"
max = 400

# Planted fault of the clock wire check: one segment of an apb_pclk leaf moves by 0.48 um in the
# copy's step2 database. The copy has no sign-off run folders, and the flow's own parasitics of the
# two revisions are not comparable (step1's flow extracts with 2 ohms a Via1 to Via4 cut, the ECO
# stages with the LEF's 20, which moved every arrival by up to 58 ps in run eco_04), so the fault
# run compares the wires alone and names no corner.
[[fault]]
name = "clock_wire_moved"
build = "tclsh tests/faults/clock_wire_moved.tcl build/step2/flow/final.odb clknet_leaf_3_apb_pclk"
command = "make --no-print-directory check-clock-wires REVISION=step2 CLOCK_WIRES_CORNERS="
says = "clock nets differ from step1: clknet_leaf_3_apb_pclk"
needs = ["build/flow/final.odb", "build/step2/flow/final.odb"]
