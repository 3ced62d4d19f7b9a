set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set band [expr { round([ord::microns_to_dbu $::env(SCAN_ORDER_BAND)]) }]
set port_buffer [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
if { $port_buffer == "NULL" } {
  utl::error FLW 910 "no master $::env(SCAN_PORT_BUFFER)"
}

source [file join [file dirname [info script]] procs.tcl]

# scan flops
set flops {}
foreach inst [$block getInsts] {
  if { ![regexp {^SDFH} [[$inst getMaster] getName]] } {
    continue
  }
  if { [[$inst findITerm CLK] getNet] == "NULL" } {
    utl::error FLW 911 "[$inst getName]/CLK is unconnected"
  }
  lappend flops $inst
}
if { [llength $flops] < $chain_count } {
  utl::error FLW 912 "[llength $flops] scan flops for $chain_count chains"
}

# A chain may not cross clock domains, so every flop must trace back to one clock port.
set domains {}
foreach inst $flops {
  dict set domains [scan_clock_root [[$inst findITerm CLK] getNet]] 1
}
if { [dict size $domains] != 1 } {
  utl::error FLW 913 "scan flops span clock roots [dict keys $domains]"
}

# serpentine order in bands from the bottom
set keyed {}
foreach inst $flops {
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set row [expr { $y / $band }]
  lappend keyed [list $row [expr { $row % 2 ? -$x : $x }] $inst]
}
set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

# cut into balanced chains
set total [llength $ordered]
set lengths {}
set first 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set last [expr { ($chain + 1) * $total / $chain_count - 1 }]
  set members [lmap item [lrange $ordered $first $last] { lindex $item 2 }]
  set first [expr { $last + 1 }]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 914 "no port pair for scan chain $chain"
  }

  # The port's net holds only the tie cell that the RTL's constant left behind.
  foreach iterm [[$scan_out getNet] getITerms] {
    set tie [$iterm getInst]
    if { ![regexp {^TIE} [[$tie getMaster] getName]] } {
      utl::error FLW 915 "scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }

  # The scan flops have no Q, so each SI takes the QN before it and the chain inverts at every link.
  set previous [scan_port_buffer $block $port_buffer $scan_in NULL]
  set previous_box [$scan_in getBBox]
  set wire 0
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set box [$inst getBBox]
    incr wire [expr { abs([$box xMin] - [$previous_box xMin]) + abs([$box yMin] - [$previous_box yMin]) }]
    set previous_box $box
    set previous [[$inst findITerm QN] getNet]
  }
  scan_port_buffer $block $port_buffer $scan_out $previous
  set box [$scan_out getBBox]
  incr wire [expr { abs([$box xMin] - [$previous_box xMin]) + abs([$box yMin] - [$previous_box yMin]) }]

  lappend lengths [llength $members]
  utl::info FLW 916 "scan chain $chain: [llength $members] flops, [format %.0f [ord::dbu_to_microns $wire]] um Manhattan"
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if { $longest > 1.1 * $shortest } {
  utl::error FLW 917 "scan chains unbalanced: $lengths"
}
utl::info FLW 918 "scan chains stitched: [join $lengths { }] flops"
