set eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $eco_dir/eco_route.tcl
source $eco_dir/repeater.tcl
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
set repeaters 0
set planned_repeaters [dict create]
foreach load [slew_loads] {
  set net [$load getNet]
  incr repeaters
  set repeater [add_repeater "slew_repeater_$repeaters" [repeater_master $net] $net [list $load]]
  if { $repeater != "" } {
    dict set planned_repeaters $repeater [$repeater getLocation]
    utl::info FLW 980 "slew_repeater_$repeaters along [$net getName] for [[$load getInst] getName]/[[$load getMTerm] getName]"
  }
}

# The repair also reads a long routed wire by the estimate, which can be a fraction of its extracted
# delay. In top-signoff-5 a 2-pin snoop net took 143 ps from driver to load, and the repair left it.
# Each wire over ECO_WIRE_DELAY on a path that misses the margin gets a repeater halfway to its loads.
set long_wires [dict create]
set wire_drivers [dict create]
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
        dict set wire_drivers [[$load getNet] getName] $previous
      }
    }
    set previous $pin
    set previous_arrival $arrival
  }
}
# The repeater serves the loads of the failing paths, and the net's other loads stay on the wire. One on
# a decision net of partition 4 took the worst slack through the net's driver, a credit count's path,
# from -8.7 to -27.2 ps (top-resize-10). A repeater that leaves that slack worse is taken out again.
dict for {name loads} $long_wires {
  incr repeaters
  set driver [dict get $wire_drivers $name]
  set slack_before [get_property $driver slack_max]
  set repeater [add_repeater "wire_repeater_$repeaters" $::env(ECO_REPEATER) [$block findNet $name] [dict values $loads]]
  if { $repeater == "" } {
    continue
  }
  set slack_after [get_property $driver slack_max]
  if { $slack_after < $slack_before } {
    utl::info FLW 986 "wire_repeater_$repeaters along $name taken out, worst slack through its driver [format %.1f $slack_before] to [format %.1f $slack_after] ps"
    remove_repeater $repeater
    est::estimate_parasitic_net [sta::find_net $name]
    continue
  }
  dict set planned_repeaters $repeater [$repeater getLocation]
  utl::info FLW 982 "wire_repeater_$repeaters along $name for [dict size $loads] loads, worst slack through its driver [format %.1f $slack_before] to [format %.1f $slack_after] ps"
}

# A pin that legalisation moved by a micron or less keeps its net's extraction. On the estimate, the
# nets of the cells that legalisation had moved by under 0.8 um read 11 ps better than their extraction.
set tolerance [expr { $::env(ECO_ESTIMATE_TOLERANCE) * [$block getDbUnitsPerMicron] }]
legalise_changes $masters
remove_moved_repeaters $planned_repeaters
read_extraction $before $tolerance
report_worst_slack -max -digits 1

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
