# A floorplan that the checker must refuse: lane 0's sub-bank 0 macro turned
# to R0, so its pins face the die edge, and rd_valid moved to the south edge.
set out $::env(OUT_DIR)
read_db $out/global_place.odb

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend macros [$inst getName]
  }
}
set first [[ord::get_db_block] findInst [lindex [lsort -dictionary $macros] 0]]
set box [$first getBBox]
set x [$box xMin]
set y [$box yMin]
$first setPlacementStatus PLACED
$first setOrient R0
$first setLocation $x $y
$first setPlacementStatus FIRM

place_pin -pin_name rd_valid -layer M3 -location {20.0 0.0} -pin_size {0.018 0.2}

write_db $out/floorplan_bad.odb
