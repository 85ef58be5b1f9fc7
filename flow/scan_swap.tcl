# Scan flip-flops in place of plain ones, shift enable on every scan enable pin

set scan_enable [$block findNet test_se]
if {$scan_enable eq "NULL"} { error "scan: no net test_se" }

set scan_masters {}
dict for {plain scan} $scan_flop_map {
    foreach lib [[ord::get_db] getLibs] {
        set master [$lib findMaster $scan]
        if {$master ne "NULL"} { dict set scan_masters $plain $master }
    }
}

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_masters $name]} continue
    set inst_name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] $net }
    }
    # The scan twin has more pins, so it takes the old instance's name and nets rather than a swap.
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [dict get $scan_masters $name] $inst_name]
    foreach {pin net} $pins { [$scan findITerm $pin] connect $net }
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}

set plain_left 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [$inst findITerm SCE] eq "NULL" && [$inst findITerm GATE] eq "NULL"} { incr plain_left }
}
puts "scan: $swapped flip-flops swapped, $plain_left sequential cells without a scan input"
if {$plain_left} { error "scan: flip-flops without a scan twin are left" }
