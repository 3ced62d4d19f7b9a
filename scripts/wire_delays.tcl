# Writes the wire delay from driver to every load of each signal net, one line a load, either from the
# global route (WIRE_SOURCE=global) or from the routed database's extraction (WIRE_SOURCE=spef).
source $::env(SCRIPTS_DIR)/load.tcl
set source $::env(WIRE_SOURCE)
if { $source == "global" } {
  # The guides file gives no parasitics, so the stage's database is routed again with the flow's settings.
  load_design 5_1_grt.odb 5_1_grt.sdc
  source $::env(FASTROUTE_TCL)
  set route_args $::env(GLOBAL_ROUTE_ARGS)
  if { [info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE) == 1 } {
    lappend route_args -resistance_aware
  }
  global_route {*}$route_args
  estimate_parasitics -global_routing
} else {
  load_design 6_final.odb 6_final.sdc
  read_spef $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
report_worst_slack -max -digits 1

# signal nets with a driver
set nets {}
set unloaded 0
foreach net [get_nets *] {
  if { [[sta::sta_to_db_net $net] getSigType] != "SIGNAL" } {
    continue
  }
  set driver ""
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if { [get_property $pin direction] == "output" } {
      set driver $pin
    } else {
      lappend loads $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if { [get_property $port direction] == "input" } {
      set driver $port
    } else {
      lappend loads $port
    }
  }
  if { $driver == "" || [llength $loads] == 0 } {
    incr unloaded
    continue
  }
  lappend nets [list $net $driver $loads]
}

# The wire arc's own delay is read, not the difference of arrivals, so that nets without a
# constrained path count too. It carries no derate.
set out [open $::env(WIRE_DELAY_FILE) w]
set count 0
foreach entry $nets {
  lassign $entry net driver loads
  foreach pin $loads {
    set delay 0.0
    foreach edge [get_timing_edges -from $driver -to $pin] {
      set delay [expr { max($delay, [get_property $edge delay_max_rise]) }]
    }
    puts $out [format "%s %s %.4f" [get_full_name $net] [get_full_name $pin] $delay]
    incr count
  }
}
close $out
utl::info FLW 970 "$count loads of [llength $nets] nets written from the $source parasitics, $unloaded nets without a driver or load"

# The layer RC fit reads the estimate's own length on each layer, gcell-centre stubs to the pins
# included, from its total capacitance and resistance with one layer set to 1 fF/um or 1 kohm/um.
# Every other layer and cut gets 1e-9, because a value of 0 falls back to the technology file's.
if { $source == "global" && [info exists ::env(WIRE_PROBE_DIR)] } {
  set layers {}
  set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer getType] == "ROUTING" && [$layer getRoutingLevel] <= $top_level } {
      lappend layers [$layer getName]
    }
  }
  set cut_resistance {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer getType] == "CUT" } {
      dict set cut_resistance [$layer getName] [$layer getResistance]
    }
  }
  estimate_parasitics -global_routing -spef_file $::env(WIRE_PROBE_DIR)/flow.spef
  for { set i 0 } { $i < [llength $layers] } { incr i 2 } {
    set capacitance_layer [lindex $layers $i]
    set resistance_layer [lindex $layers [expr { min($i + 1, [llength $layers] - 1) }]]
    foreach layer [[ord::get_db_tech] getLayers] {
      set name [$layer getName]
      if { [$layer getType] == "ROUTING" } {
        set_layer_rc -layer $name -resistance [expr { $name == $resistance_layer ? 1.0 : 1e-9 }] \
          -capacitance [expr { $name == $capacitance_layer ? 1.0 : 1e-9 }]
      } elseif { [$layer getType] == "CUT" } {
        set_layer_rc -via $name -resistance 1e-9
      }
    }
    estimate_parasitics -global_routing -spef_file $::env(WIRE_PROBE_DIR)/c_${capacitance_layer}_r_${resistance_layer}.spef
  }

  # the vias alone at the technology's resistance, given in kohm
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer getType] == "ROUTING" } {
      set_layer_rc -layer [$layer getName] -resistance 1e-9 -capacitance 1e-9
    } elseif { [$layer getType] == "CUT" } {
      set_layer_rc -via [$layer getName] -resistance [expr { max(1e-9, [dict get $cut_resistance [$layer getName]] / 1000.0) }]
    }
  }
  estimate_parasitics -global_routing -spef_file $::env(WIRE_PROBE_DIR)/vias.spef
}
