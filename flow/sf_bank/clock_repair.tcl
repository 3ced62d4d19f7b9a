set block [ord::get_db_block]

proc ungated_leaf { net } {
  while { 1 } {
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if { $input == "NULL" } {
      return 0
    }
    set net [$input getNet]
  }
}

# leaf buffers of the ungated register tree
set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver NULL
  set registers 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [regexp {^SDFH} [[[$iterm getInst] getMaster] getName]] } {
      incr registers
    }
  }
  if { $driver == "NULL" || $registers == 0 || ![regexp {^BUF} [[$driver getMaster] getName]] } {
    continue
  }
  if { [ungated_leaf $net] } {
    lappend leaves [list $net {*}[$driver getLocation]]
  }
}
if { [llength $leaves] == 0 } {
  utl::error FLW 924 "no ungated leaf of the clk_mesh tree"
}

# Each RAM clock pin gets a buffer of its own beside the pin, driven from the same net as the nearest
# leaf buffer, so the RAM is clocked with the registers and no leaf net is stretched out to a macro.
set ram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set core [$block getCoreArea]
foreach pin $::macro_clock_pins {
  lassign $pin inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr { abs($x - [$box xMin]) + abs($y - [$box yMin]) }]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_driver ""
  foreach leaf_iterm [$best getITerms] {
    if { [$leaf_iterm isOutputSignal] } {
      set leaf_driver [$leaf_iterm getInst]
    }
  }
  set parent [[$leaf_driver findITerm A] getNet]
  set name [string map {/ _} $inst_name]_${pin_name}_clock
  set buffer [odb::dbInst_create $block $ram_buffer_master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  foreach supply {VDD VSS} {
    [$buffer findITerm $supply] connect [$block findNet $supply]
  }
  set x [expr { min(max([$box xMin], [$core xMin]), [$core xMax] - [$ram_buffer_master getWidth]) }]
  set y [expr { min(max([$box yMin], [$core yMin]), [$core yMax] - [$ram_buffer_master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 925 "$inst_name/$pin_name on [$buffer getName], fed from [$parent getName], [format %.1f [ord::dbu_to_microns $best_distance]] um from the nearest leaf"
}
estimate_parasitics -placement

source $::env(PROJECT_DIR)/flow/common/clock_repair.tcl
