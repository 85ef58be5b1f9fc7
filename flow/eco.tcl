# Timing ECO on the routed frn: repair on extracted wires, reroute the touched nets

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl

read_db $build/route.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
source [file dirname [info script]]/modes.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]
set_dont_use $dont_use_cells

extract_parasitics -for_timing -ext_model_file $extraction_rules
stage_reports routed

# Each round repairs setup, hold and slew on the extracted design, reroutes what it changed and
# extracts again. A round that loses slack is taken back.
repair_routed $setup_margin $hold_margin $extraction_rules
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $extraction_rules
stage_reports eco
set antenna_count [check_antennas -report_file $build/eco_antenna.rpt]
puts "eco: $antenna_count antenna violations"

write_db $build/eco.odb
write_def $build/eco.def
