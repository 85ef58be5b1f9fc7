# Libraries, corners and wire models for every layout stage

set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source [file dirname [info script]]/settings.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram_2p.lef
read_lef $sram_views/lef/$sram_1p.lef

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_views/lib/${sram_2p}_slow_1p08V_125C.lib
read_liberty $sram_views/lib/${sram_1p}_slow_1p08V_125C.lib
