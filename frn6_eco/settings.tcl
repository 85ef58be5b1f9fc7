# Settings of the metal revision frn6_eco, read after flow/settings.tcl
source [file join [file dirname [info script]] .. frn6 settings.tcl]

# metal-only ECO
# The changed nets route on Metal2 and Metal3, with Metal1 for pin access. Every wire and via from
# Via3 up stays as in frn6, so those masks are reused.
set metal_eco_layers Metal2-Metal3
set metal_eco_held_layers {Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1}
