# Fault for the floorplan check: a supply strap on the chip's TopMetal2
set net [$block findNet VDD]
set swire [lindex [$net getSWires] 0]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer TopMetal2] 0 0 10000 4000 STRIPE
