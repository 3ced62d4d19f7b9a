proc scan_clock_root { net } {
  while { 1 } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set next NULL
    foreach input {A CLK} {
      set pin [[$driver getInst] findITerm $input]
      if { $pin != "NULL" && [$pin getNet] != "NULL" } {
        set next [$pin getNet]
        break
      }
    }
    if { $next == "NULL" } {
      return ""
    }
    set net $next
  }
}

# Each scan port gets a buffer of its own, placed at the pin for the legaliser to settle.
proc scan_port_buffer { block master bterm inner } {
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if { $inner == "NULL" } {
    set inner [odb::dbNet_create $block ${name}_buffered]
  }
  if { [$bterm getIoType] == "INPUT" } {
    [$buffer findITerm A] connect [$bterm getNet]
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm Y] connect [$bterm getNet]
    [$buffer findITerm A] connect $inner
  }
  foreach pin {VDD VSS} {
    set supply [$block findNet $pin]
    if { $supply != "NULL" } {
      [$buffer findITerm $pin] connect $supply
    }
  }
  return $inner
}
