set eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $eco_dir/eco_route.tcl
load_design ../$::env(ECO_BASE)/6_final.odb ../$::env(ECO_BASE)/6_final.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Fillers come out here as in the second session, so that new cells are legalised as they will be there.
remove_fillers

# timing from sign-off's extraction of the database that the plan edits
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

set block [ord::get_db_block]
set before [net_pins $block]
set masters [cell_masters $block]
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}

proc buffer_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
}
proc buffer_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
}

# A repeater goes halfway between the driver and the centre of its loads or, where no row is there,
# at the point nearest halfway on that line that has one. A long wire here usually crosses a partition.
proc in_row { x y } {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { $x >= [$box xMin] && $x < [$box xMax] - 2000 && $y >= [$box yMin] && $y < [$box yMax] } {
      return 1
    }
  }
  return 0
}
proc pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
proc add_repeater { name master net loads } {
  set block [ord::get_db_block]
  lassign [pin_centre [$net getFirstOutput]] driver_x driver_y
  set load_x 0
  set load_y 0
  foreach load $loads {
    lassign [pin_centre $load] x y
    incr load_x [expr { $x / [llength $loads] }]
    incr load_y [expr { $y / [llength $loads] }]
  }
  set location {}
  foreach fraction {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7} {
    set x [expr { round($driver_x + $fraction * ($load_x - $driver_x)) }]
    set y [expr { round($driver_y + $fraction * ($load_y - $driver_y)) }]
    if { [in_row $x $y] } {
      set location [list $x $y]
      break
    }
  }
  if { $location == {} } {
    utl::info FLW 984 "no row near halfway along [$net getName], no repeater"
    return ""
  }
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $repeater setLocation {*}$location
  $repeater setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_output"]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [buffer_input $repeater] connect $net
  [buffer_output $repeater] connect $output
  est::estimate_parasitic_net [sta::find_net [$net getName]]
  est::estimate_parasitic_net [sta::find_net [$output getName]]
  return $repeater
}

# A repeater that legalisation moved far from its place is taken out again, with its loads back on the
# wire. In the first plans with repeaters, eight of seventeen moved 26 to 52 um off a partition.
proc remove_repeater { repeater } {
  set block [ord::get_db_block]
  set input [[buffer_input $repeater] getNet]
  set output [[buffer_output $repeater] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] != $repeater } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $repeater
  odb::dbNet_destroy $output
}

# The repairs see the design as unrouted, so the nets of the cells that they change get the placement
# estimate and the others keep their extraction.
rename design_is_routed design_is_routed_in_database
proc design_is_routed { args } {
  return 0
}

# Only a pin over the limit itself is repaired here. The margins of the flow's own repairs had this
# repair buffer 25 nets by the estimate.
repair_design -slew_margin 0 -cap_margin 0 -verbose

# A pin that extraction still reads over the slew limit gets a copy of its driver halfway along the
# wire. The repair above buffers by the placement estimate, which reads the wire of top-signoff-5's one
# slew miss, a 113 um scan link with 4.3 kOhm on the thin layers, well under the limit.
with_output_to_variable slew_report { report_check_types -max_slew -violators }
set repeaters 0
set planned_repeaters [dict create]
foreach line [split $slew_report "\n"] {
  if { ![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> owner term] } {
    continue
  }
  set load_inst [$block findInst [string map {[ \\[ ] \\]} $owner]]
  if { $load_inst == "NULL" } {
    utl::error FLW 978 "slew pin $owner/$term not found in the database"
  }
  set load [$load_inst findITerm $term]
  set net [$load getNet]
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    utl::error FLW 979 "net [$net getName] over the slew limit is not driven by a buffer"
  }
  incr repeaters
  set repeater [add_repeater "slew_repeater_$repeaters" [[[$driver getInst] getMaster] getName] $net [list $load]]
  if { $repeater != "" } {
    dict set planned_repeaters $repeater [$repeater getLocation]
    utl::info FLW 980 "slew_repeater_$repeaters along [$net getName] for $owner/$term"
  }
}

# The repair also reads a long routed wire by the estimate, which can be a fraction of its extracted
# delay. In top-signoff-5 a 2-pin snoop net took 143 ps from driver to load, and the repair left it.
# Each wire over ECO_WIRE_DELAY on a path that misses the margin gets a repeater halfway to its loads.
set long_wires [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $::env(ECO_SETUP_MARGIN)] {
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { $previous != "" && [get_property $pin direction] == "input"
         && [get_property $previous direction] == "output"
         && $arrival - $previous_arrival > $::env(ECO_WIRE_DELAY) } {
      set load [lindex [sta::sta_to_db_pin $pin] 0]
      if { $load != "NULL" && $load != "" && [[$load getNet] getFirstOutput] != "NULL" } {
        dict set long_wires [[$load getNet] getName] [[$load getInst] getName]/[[$load getMTerm] getName] $load
      }
    }
    set previous $pin
    set previous_arrival $arrival
  }
}
dict for {name loads} $long_wires {
  incr repeaters
  set repeater [add_repeater "wire_repeater_$repeaters" $::env(ECO_REPEATER) [$block findNet $name] [dict values $loads]]
  if { $repeater != "" } {
    dict set planned_repeaters $repeater [$repeater getLocation]
    utl::info FLW 982 "wire_repeater_$repeaters along $name for [dict size $loads] loads"
  }
}

# A pin that legalisation moved by a micron or less keeps its net's extraction. On the estimate, the
# nets of the cells that legalisation had moved by under 0.8 um read 11 ps better than their extraction.
set tolerance [expr { $::env(ECO_ESTIMATE_TOLERANCE) * [$block getDbUnitsPerMicron] }]
legalise_changes $masters
set move_limit [expr { $::env(ECO_REPEATER_MOVE) * [$block getDbUnitsPerMicron] }]
dict for {repeater location} $planned_repeaters {
  lassign $location x y
  lassign [$repeater getLocation] legal_x legal_y
  set move [expr { abs($legal_x - $x) + abs($legal_y - $y) }]
  if { $move > $move_limit } {
    utl::info FLW 985 "[$repeater getName] moved [expr { $move / [$block getDbUnitsPerMicron] }] um in legalisation and is taken out"
    remove_repeater $repeater
  }
}
read_extraction $before $tolerance
report_worst_slack -max -digits 1

# new sizes and buffers, written as the plan when they read better on the extraction than any before
proc write_plan { block masters nets_before } {
  set changes [open $::env(RESULTS_DIR)/resize_changes.txt w]
  set resized 0
  set buffers [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { ![dict exists $masters $name] } {
      if { ![string match BUF* $master] } {
        utl::error FLW 972 "the plan added $name ($master), which is not a buffer"
      }
      dict set buffers $name $inst
    } elseif { [dict get $masters $name] != $master } {
      puts $changes [list resize $name $master]
      incr resized
    }
  }
  if { [llength [$block getInsts]] - [dict size $buffers] != [dict size $masters] } {
    utl::error FLW 973 "the plan removed cells, which the ECO cannot make again"
  }
  set roots {}
  dict for {name inst} $buffers {
    set input [[buffer_input $inst] getNet]
    set output [[buffer_output $inst] getNet]
    if { [dict exists $nets_before [$output getName]] } {
      utl::error FLW 975 "buffer $name drives [$output getName], a net of the database"
    }
    if { [dict exists $nets_before [$input getName]] } {
      lappend roots [$input getName]
      continue
    }
    set driver [$input getFirstOutput]
    if { $driver == "NULL" || ![dict exists $buffers [[$driver getInst] getName]] } {
      utl::error FLW 974 "buffer $name takes its input from [$input getName], a net that the plan made"
    }
  }
  foreach name [lsort -unique $roots] {
    write_buffers [$block findNet $name] $buffers $changes
  }
  close $changes
  utl::info FLW 971 "$resized cells resized and [dict size $buffers] buffers added"

  set connectivity [open $::env(RESULTS_DIR)/resize_connectivity.txt w]
  puts $connectivity [join [connectivity $block] "\n"]
  close $connectivity
}

proc pins_below { net buffers } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [dict exists $buffers [$inst getName]] } {
      lappend pins {*}[pins_below [[buffer_output $inst] getNet] $buffers]
    } else {
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      lappend pins [list PIN [$bterm getName]]
    }
  }
  return $pins
}
proc write_buffers { net buffers changes } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] || ![dict exists $buffers [$inst getName]] } {
      continue
    }
    set output [[buffer_output $inst] getNet]
    lassign [$inst getLocation] x y
    puts $changes [list buffer [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
                     [$net getName] [$output getName] [pins_below $output $buffers]]
    write_buffers $output $buffers $changes
  }
}

# The repair times each net of a cell that it resizes by the placement estimate, which reads many of
# these routed nets well under their extraction. Its first plan read +15.6 ps, and the same edits read
# -14.1 ps with the resized cells' nets back on their extraction. So each round ends by reading the
# extraction again, with only the nets whose pins changed on the estimate, and the round that reads best
# there is the plan. The repair only resizes. A buffer that the first plan put on a decision net hid
# that net's extracted wire, and cost its path 50 ps in sign-off (top-timing-5).
set best -1e30
for { set round 1 } { $round <= $::env(ECO_SETUP_ROUNDS) } { incr round } {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -max_iterations $::env(ECO_SETUP_ITERATIONS) -verbose
  legalise_changes $masters
  read_extraction $before $tolerance
  set slack [expr { [sta::worst_slack_cmd max] * 1e12 }]
  utl::info FLW 981 "round $round ends at [format %.1f $slack] ps on the extraction"
  report_worst_slack -min -digits 1
  if { $slack > $best } {
    set best $slack
    write_plan $block $masters $nets_before
  }
  if { $slack >= $::env(ECO_SETUP_MARGIN) } {
    break
  }
}
utl::info FLW 983 "the plan reads [format %.1f $best] ps on the extraction"
