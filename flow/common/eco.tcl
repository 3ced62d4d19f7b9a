set eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/5_route.odb ../base/5_route.sdc
# The flow's stage scripts each set the don't-use list, and load_design does not, so the ECO sets it.
# Without it the top's ECO of a77c8ae buffered long wires with hold cells (HB1xp67).
set_dont_use $::env(DONT_USE_CELLS)

# timing from sign-off's own extraction, one file a corner
set ::clock_tree_built 1
source $::env(FUNC_SDC)
read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# pins of every net before the edits
proc net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

set block [ord::get_db_block]
set before [net_pins $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Clock edits that the level asks for, before the data repairs see the tree. They follow the start of
# the incremental route, which otherwise gives the nets that they make no guides: in top-eco-3 three
# split clock leaves were left open.
if { [info exists ::env(ECO_CLOCK_TCL)] } {
  source $::env(ECO_CLOCK_TCL)
}

# Nets that the ECO changes are timed from a placement estimate with the fitted layer RC, and the others
# keep their extraction. With no source set the session timed a changed net with no wire at all
# (EST-0027), and the second top ECO's slew repeaters were sized for loads that extraction then read at
# up to 27 fF. The estimate of every net sets the source and readies the estimator, the extraction is
# read over it again, and the nets that the clock edits changed get their estimate back.
proc estimate_changed_nets { before } {
  set count 0
  dict for {name items} [net_pins [ord::get_db_block]] {
    if { [dict exists $before $name] && [dict get $before $name] == $items } {
      continue
    }
    set net [sta::find_net $name]
    if { $net == "NULL" } {
      utl::error FLW 964 "net $name not found by the timer"
    }
    est::estimate_parasitic_net $net
    incr count
  }
  utl::info FLW 963 "$count changed nets estimated"
}
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
estimate_changed_nets $before
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup, then hold with the delay cells kept for hold alone, then shift-mode hold
set list_file [open $::env(TECH_DIR)/hold_buffers.txt]
set hold_buffers [read $list_file]
close $list_file
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
set setup_options {}
if { [info exists ::env(ECO_SETUP_ITERATIONS)] } {
  lappend setup_options -max_iterations $::env(ECO_SETUP_ITERATIONS)
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$setup_options -verbose
unset_dont_use $hold_buffers
# A hold repair of the whole design put a 128 to 144 ps delay cell ahead of req_valid's whole fanout,
# which delays every path behind it. The inputs in HOLD_CAPTURE_INPUTS get their delay cells at the
# capture pins instead, and the general repair leaves their paths out, in both modes.
source $eco_dir/hold_repair.tcl
repair_hold_in_mode $::env(ECO_HOLD_MARGIN) $hold_buffers ""
source $::env(SHIFT_SDC)
read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
estimate_changed_nets $before
repair_hold_in_mode $::env(ECO_HOLD_MARGIN) $hold_buffers ""
set_dont_use $hold_buffers
source $::env(FUNC_SDC)

# Only new and resized cells move: the others are locked around legalisation.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $masters $name]
       && [dict get $masters $name] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of nets whose pins changed are removed, so the router takes them again.
set after [net_pins $block]
set rerouted 0
dict for {name items} $after {
  if { [dict exists $before $name] && [dict get $before $name] == $items } {
    continue
  }
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}

# Nets of the cells beside a new, resized or moved cell are taken again too. Their kept wires can leave
# a pin with no access point beside the changed cell (DRT-1231), on a net that was not touched.
set changed {}
set buckets [dict create]
set bucket_size [expr { 5 * [$block getDbUnitsPerMicron] }]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict lappend buckets "[expr { $x / $bucket_size }] [expr { $y / $bucket_size }]" $inst
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] != [[$inst getMaster] getName] } {
    lappend changed $inst
  }
}
set halo [expr { [$block getDbUnitsPerMicron] / 2 }]
set neighbours 0
foreach inst $changed {
  set box [$inst getBBox]
  set left [expr { [$box xMin] - $halo }]
  set right [expr { [$box xMax] + $halo }]
  set bottom [expr { [$box yMin] - $halo }]
  set top [expr { [$box yMax] + $halo }]
  for { set bx [expr { $left / $bucket_size - 1 }] } { $bx <= $right / $bucket_size } { incr bx } {
    for { set by [expr { $bottom / $bucket_size - 1 }] } { $by <= $top / $bucket_size } { incr by } {
      if { ![dict exists $buckets "$bx $by"] } {
        continue
      }
      foreach other [dict get $buckets "$bx $by"] {
        set other_box [$other getBBox]
        if { [$other_box xMax] < $left || [$other_box xMin] > $right || [$other_box yMax] < $bottom || [$other_box yMin] > $top } {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if { $net == "NULL" || [$net isSpecial] || [$net getSigType] != "SIGNAL" || [$net getWire] == "NULL" } {
            continue
          }
          odb::dbWire_destroy [$net getWire]
          incr neighbours
        }
      }
    }
  }
}
utl::info FLW 962 "[llength $changed] cells changed, [expr { $neighbours }] nets beside them taken again"

# Nets with a marker left by the router are taken again from scratch, with fresh pin access.
set report [open $::env(REPORTS_DIR)/../base/5_route_drc.rpt]
foreach name [lsort -unique [regexp -all -inline {net:\S+} [read $report]]] {
  set net [$block findNet [string map {\\ {}} [string range $name 4 end]]]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
close $report
utl::info FLW 960 "ECO reroutes $rerouted nets"

# Decaps and fillers go back before the router, as in the flow's own routing stage, so that it sees
# them. Decaps placed after routing can break spacing to the wires beside them.
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]

# The level's own global route assigns layers by resistance, and so does the ECO's. Without it the
# third top ECO rerouted a 131 um snoop net with one 3.5 kOhm segment on a thin layer, and sign-off
# read 323 ps of slew at its end and setup -56.7 ps through it.
set route_options {}
if { [info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE) == 1 } {
  lappend route_options -resistance_aware
}
global_route -end_incremental {*}$route_options

# The router settles within a few iterations here, and the two markers at the tag RAMs' lowest pins
# stayed through all 64 of the first ECO's iterations.
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
check_antennas

global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/../base/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
