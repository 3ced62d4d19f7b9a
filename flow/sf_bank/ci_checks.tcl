source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# constraints of one mode, read fresh from the project
set mode $::env(CHECK_MODE)
puts "begin constraints $mode"
read_sdc $::env(PROJECT_DIR)/constraints/sf_bank.$mode.sdc

# OpenSTA passes no edge through a clock gate whose test enable is held high,
# so shift mode leaves the gated registers unclocked here. Sign-off times them.
if { $mode == "func" } {
  check_setup -verbose
}
puts "end constraints $mode"
if { $mode != "func" } {
  exit
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set bad_macros 0
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set inside [expr { [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
                     && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax] }]
  if { !$inside || $x % $grid || $y % $grid || [$inst getPlacementStatus] ni {FIRM LOCKED} } {
    puts "illegal macro [$inst getName] at $x $y, [$inst getPlacementStatus]"
    incr bad_macros
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      puts "macro [$inst getName] overlaps [$other getName]"
      incr bad_macros
    }
  }
}
check_placement -verbose

# supply pins
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr floating
    }
  }
}
puts "begin grid"
check_power_grid -net VDD
check_power_grid -net VSS
puts "end grid"

puts "macros [llength $macros], illegal $bad_macros, unconnected supply pins $floating"
if { $bad_macros || $floating } {
  utl::error FLW 910 "placed sf_bank fails the CI checks"
}
