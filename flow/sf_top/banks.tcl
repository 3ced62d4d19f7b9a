source $::env(FLOORPLAN_DIR)/geometry.tcl
set block [ord::get_db_block]

# banks by master, numbered by their instance name
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sf_bank"} {
    regexp {(\d+)$} [$inst getName] -> index
    dict set banks $index [$inst getName]
  }
}
if {[dict size $banks] != [llength $::floorplan::banks]} {
  utl::error FLW 910 "found [dict size $banks] sf_bank instances for [llength $::floorplan::banks] slots"
}

foreach slot $::floorplan::banks {
  lassign $slot index x y orientation
  place_macro -macro_name [dict get $banks $index] -location [list $x $y] -orientation $orientation
  [$block findInst [dict get $banks $index]] setPlacementStatus FIRM
}

# channels and edges take no logic
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach keepout $::floorplan::keepouts {
  lassign [lmap value $keepout {expr {round($value * $units)}}] left bottom right top
  set blockage [odb::dbBlockage_create $block $left $bottom $right $top]
  $blockage setSoft
}
