# Fault for the floorplan check: one scan flip-flop left out of its chain
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} { $scan_in disconnect; break }
}
