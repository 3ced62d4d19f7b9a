set eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $eco_dir/eco_route.tcl
load_design ../$::env(ECO_BASE)/6_final.odb ../$::env(ECO_BASE)/6_final.sdc
set_dont_use $::env(DONT_USE_CELLS)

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
set masters [cell_masters $block]
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}

# The repairs see the design as unrouted, so the nets of the cells that they change get the placement
# estimate and the others keep their extraction. Each edit must be one that the second session can make
# again on the routed database, a new size or a new buffer, so pin swaps, clones and buffer removal are
# left out.
rename design_is_routed design_is_routed_in_database
proc design_is_routed { args } {
  return 0
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -max_iterations $::env(ECO_SETUP_ITERATIONS) -verbose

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

# A pin that extraction still reads over the slew limit gets a copy of its driver halfway along the
# wire. The repair above buffers by the placement estimate, which reads the wire of top-signoff-5's one
# slew miss, a 113 um scan link with 4.3 kOhm on the thin layers, well under the limit.
with_output_to_variable slew_report { report_check_types -max_slew -violators }
set repeaters 0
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
  lassign [$load_inst getLocation] load_x load_y
  lassign [[$driver getInst] getLocation] driver_x driver_y
  incr repeaters
  set name "slew_repeater_$repeaters"
  set repeater [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
  $repeater setLocation [expr { ($load_x + $driver_x) / 2 }] [expr { ($load_y + $driver_y) / 2 }]
  $repeater setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_output"]
  $load disconnect
  $load connect $output
  [buffer_input $repeater] connect $net
  [buffer_output $repeater] connect $output
  est::estimate_parasitic_net [sta::find_net [$net getName]]
  est::estimate_parasitic_net [sta::find_net [$output getName]]
  utl::info FLW 980 "$name halfway along [$net getName] for $owner/$term"
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
source $::env(SHIFT_SDC)
report_worst_slack -min -digits 1
source $::env(FUNC_SDC)

# new sizes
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

# New buffers, each with the pins that it drives in the end. A buffer is written after the buffer that
# drives it, and takes all the pins below it, since the pins of a later buffer sit on its output when
# that buffer is placed.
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
