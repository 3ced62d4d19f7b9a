# Writes the wire delay from driver to every load of each signal net, one line a load, either from the
# global route (WIRE_SOURCE=global) or from the routed database's extraction (WIRE_SOURCE=spef).
source $::env(SCRIPTS_DIR)/load.tcl
set source $::env(WIRE_SOURCE)
if { $source == "global" } {
  # The guides file gives no parasitics, so the stage's database is routed again with the flow's settings.
  load_design 5_1_grt.odb 5_1_grt.sdc
  source $::env(FASTROUTE_TCL)
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
} else {
  load_design 6_final.odb 6_final.sdc
  read_spef $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
report_worst_slack -max -digits 1

# A load's arrival is its driver's plus the wire, since a net has one driver.
set out [open $::env(WIRE_DELAY_FILE) w]
set count 0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if { [$db_net getSigType] != "SIGNAL" } {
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
  if { $driver == "" || [llength $loads] == 0 } {
    continue
  }
  set driver_arrival [get_property $driver arrival_max_rise]
  if { abs($driver_arrival) > 1e20 } {
    continue
  }
  foreach pin $loads {
    set load_arrival [get_property $pin arrival_max_rise]
    if { abs($load_arrival) > 1e20 } {
      continue
    }
    puts $out [format "%s %s %.4f" [get_full_name $net] [get_full_name $pin] [expr { $load_arrival - $driver_arrival }]]
    incr count
  }
}
close $out
utl::info FLW 970 "$count loads written from the $source parasitics"
