proc place_beside { inst x y } {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr { round(min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])) }]
  set y [expr { round(min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc add_buffer { name master input_net x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  # A Verilog module may not name a wire and a cell alike.
  set net [odb::dbNet_create $block ${name}_output]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  foreach supply {VDD VSS} {
    [$buffer findITerm $supply] connect [$block findNet $supply]
  }
  place_beside $buffer $x $y
  return $net
}

# Repeats a clock wire from (x0, y0) to (x1, y1), upright first, with a buffer at least every
# spacing um and one at the far end, and returns the net that the last buffer drives.
proc clock_line { name master input_net x0 y0 x1 y1 spacing } {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set rise [expr { abs($y1 - $y0) }]
  set length [expr { $rise + abs($x1 - $x0) }]
  set segments [expr { max(1, int(ceil($length / ($spacing * $units)))) }]
  set net $input_net
  for { set segment 1 } { $segment <= $segments } { incr segment } {
    set distance [expr { $length * $segment / double($segments) }]
    if { $distance <= $rise } {
      set x $x0
      set y [expr { $y0 + ($y1 > $y0 ? 1 : -1) * $distance }]
    } else {
      set x [expr { $x0 + ($x1 > $x0 ? 1 : -1) * ($distance - $rise) }]
      set y $y1
    }
    set net [add_buffer ${name}_$segment $master $net $x $y]
  }
  return $net
}
