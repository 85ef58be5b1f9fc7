# Wires at the exponent banks of a placed or routed DEF: for each bank, its orientation and pin edge,
# how far the capture flip-flops stand from that edge, and the half perimeter of the SRAM output
# nets (bank to capture flip-flop) and of the capture words (capture flip-flop to its readers).
# BANK_DEF=DEF openroad -exit scripts/bank_wires.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $sram_views/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_def $::env(BANK_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc hpwl {net} {
    set xs {}; set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        if {[[$iterm getInst] getMaster] ne "" && [[[$iterm getInst] getMaster] isBlock]} {
            set box [$iterm getBBox]
        }
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]; lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]; lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} { return 0.0 }
    um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc stats {values} {
    set values [lsort -real $values]
    set sum 0.0; foreach value $values { set sum [expr {$sum + $value}] }
    format "mean %.0f, max %.0f um" [expr {$sum / [llength $values]}] [lindex $values end]
}
set found 0
foreach bank {0 1} {
    set inst [$block findInst u_expo.u_bank$bank.u_macro]
    if {$inst eq "NULL"} { puts "FAIL bank_wires: no bank $bank"; exit 1 }
    incr found
    set box [$inst getBBox]
    # the pins lie on the south edge at R0; R90 turns that edge east, R270 west
    set orientations {R0 south MX north R180 north MY south R90 east R270 west}
    if {![dict exists $orientations [$inst getOrient]]} { puts "FAIL bank_wires: bank $bank at [$inst getOrient]"; exit 1 }
    set edge [dict get $orientations [$inst getOrient]]
    set distances {}; set outputs {}; set words {}
    foreach iterm [$inst getITerms] {
        if {![regexp {^A_DOUT\[} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend outputs [hpwl $net]
        foreach sink [$net getITerms] {
            set flop [$sink getInst]
            if {$flop eq $inst || ![regexp "g_capture\\W+$bank\\W+word" [$flop getName]]} continue
            set flop_box [$flop getBBox]
            switch $edge {
                west { lappend distances [um [expr {[$box xMin] - [$flop_box xMax]}]] }
                east { lappend distances [um [expr {[$flop_box xMin] - [$box xMax]}]] }
                south { lappend distances [um [expr {[$box yMin] - [$flop_box yMax]}]] }
                north { lappend distances [um [expr {[$flop_box yMin] - [$box yMax]}]] }
            }
            foreach q [$flop getITerms] {
                if {[$q isOutputSignal] && [$q getNet] ne "NULL"} { lappend words [hpwl [$q getNet]] }
            }
        }
    }
    if {![llength $distances] || ![llength $words]} { puts "FAIL bank_wires: bank $bank has no capture flip-flops on its outputs"; exit 1 }
    puts [format "bank%d: %s, pins %s; %d capture flip-flops %s from the pin edge; outputs %s; capture words %s" \
        $bank [$inst getOrient] $edge [llength $distances] [stats $distances] [stats $outputs] [stats $words]]
}
