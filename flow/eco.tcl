# Timing ECO on the routed frn: repair on extracted wires, reroute the touched nets

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl

read_db $build/route.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
sram_hold_uncertainty
source [file dirname [info script]]/modes.tcl
stage_wire_values
set block [ord::get_db_block]
set_dont_use $dont_use_cells

extract_parasitics -for_timing -ext_model_file $extraction_rules
stage_reports routed

# Each round repairs setup, hold and slew on the extracted design, reroutes what it changed and
# extracts again. A round that loses slack is taken back.
if {$hold_extraction_scale eq ""} {
    repair_routed $setup_margin $hold_margin $extraction_rules
} else {
    # Setup and limits on the slow corner's wires first, then hold on the fast corner's, since sign-off
    # extracts the fast corner with less capacitance and the early paths run faster there.
    repair_routed $setup_margin $hold_margin $extraction_rules -skip_hold
    set hold_rules $build/extraction_rules_x$hold_extraction_scale.rules
    scaled_extraction_rules $kit_extraction_rules $hold_rules $hold_extraction_scale
    extract_parasitics -for_timing -ext_model_file $hold_rules
    stage_reports routed_fast
    repair_routed $setup_margin $hold_margin $hold_rules
}
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $extraction_rules
stage_reports eco
set antenna_count [check_antennas -report_file $build/eco_antenna.rpt]
puts "eco: $antenna_count antenna violations"

write_db $build/eco.odb
write_def $build/eco.def
