# Power grid: Metal1 rails and Metal5 straps over the SRAMs, joined by TopMetal1 straps that are the
# block's supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core
# Metal5 straps over the rows stop the rails' via stacks to TopMetal1 where they cross (pdngen leaves
# those rails unconnected), so the rows take their supply straight from TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
    -offset $topmetal1_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: Metal5 straps across their Metal4 supply pins
set strapped_srams [expr {$bank_arrangement eq "row" ? "$sram_2p $sram_1p" : $sram_2p}]
define_pdn_grid -name sram -macro -cells $strapped_srams -grid_over_boundary -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width $sram_metal5_width -pitch $sram_metal5_pitch \
    -offset [expr {$sram_metal5_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Turned banks: their Metal4 supply pins run east-west, along the Metal5 direction, so TopMetal1's
# straps cross them and join them by via stacks, with no Metal5 straps over the banks.
if {$bank_arrangement eq "stack"} {
    define_pdn_grid -name bank -macro -cells $sram_1p -grid_over_boundary -halo 2.0
    add_pdn_connect -grid bank -layers {Metal4 TopMetal1}
}

pdngen
