# Settings of the metal revision frn6_eco, read after flow/settings.tcl
source [file join [file dirname [info script]] .. frn6 settings.tcl]

# metal-only ECO
# The changed nets route on Metal1 to Metal3: with every other wire held, some new pins (a spare
# gate's output, a version tie) have no way up to Metal2 but along Metal1. The stage aims to
# keep every wire and via from Via3 up as in frn6, reports each changed net whose old wire reached
# those layers, and fails if a new wire takes one.
set metal_eco_layers Metal1-Metal3
set metal_eco_held_layers {Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1}
