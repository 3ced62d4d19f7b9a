# write_timing_model gives a clock input the load of every clock pin that the port reaches, 1.17 pF
# at the slow corner for a partition whose routed port drives two buffers and 6 fF in all. The level
# above takes the pin's load from the view, so it is set to the port net's own extracted total.
proc set_clock_pin_load { view port } {
  uplevel #0 [list sta::with_output_to_variable ::clock_net_report "report_net -digits 4 $port"]
  if { ![regexp {Total capacitance: (?:[0-9.]+-)?([0-9.]+)} $::clock_net_report -> load] } {
    utl::error FLW 942 "report_net gives no total capacitance for $port"
  }
  set view_file [open $view]
  set view_text [read $view_file]
  close $view_file
  set pin_start [string first "pin(\"$port\")" $view_text]
  set cap_start [string first "capacitance :" $view_text $pin_start]
  set cap_end [string first ";" $view_text $cap_start]
  if { $pin_start < 0 || $cap_start < 0 || $cap_end < 0 } {
    utl::error FLW 943 "no capacitance for $port in $view"
  }
  set view_text [string replace $view_text $cap_start $cap_end "capacitance : $load;"]
  set view_file [open $view w]
  puts -nonewline $view_file $view_text
  close $view_file
  utl::info FLW 944 "$port capacitance set to $load fF in [file tail $view]"
}

# One corner's view. write_timing_model counts source latency into every arc, so it is set to 0.
proc write_view { view corner clock_ports } {
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $corner $view
  foreach port $clock_ports {
    set_clock_pin_load $view $port
  }
}
