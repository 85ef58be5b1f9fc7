# Synthesis of frn with gatesyn
# gatesyn tools/synth.tcl OUT_DIR FILE_LIST SDC [NUM_LANES]

lassign $argv out_dir file_list sdc num_lanes
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set threads [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 8}]
set_thread_count $threads

# libraries (standard cells first, they set the units)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

# Scan flip-flops are swapped in after the floorplan, and clock gates come only from frn_icg.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers stay one to one with the RTL, in their own polarity, so that the sign-off RTL check and the
# equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set files {}
set includes {}
set fh [open $file_list]
foreach line [split [read $fh] \n] {
    lassign $line kind path
    switch -- $kind {
        file { lappend files $path }
        inc { lappend includes $path }
    }
}
close $fh
set options [list -top frn]
foreach dir $includes { lappend options -include $dir }
if {$num_lanes ne ""} { lappend options -parameter NUM_LANES=$num_lanes }
read_rtl {*}$options {*}$files

read_sdc -read_dir /opt/signoff $sdc

# The instantiated clock gates stay even where their enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

synthesize -stages $out_dir/stages
report_results > $out_dir/synth_results.rpt
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
report_checks -path_count 20 > $out_dir/synth_timing.rpt
write_netlist $out_dir/synth.v
