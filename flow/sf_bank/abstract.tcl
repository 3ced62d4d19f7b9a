source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_ODB)

# The view's SDC leaves out set_driving_cell, which write_timing_model would count into every arc.
# From the routed partition the clocks are propagated, so the view carries the tree's latency.
set abstract_dir $::env(ABSTRACT_DIR)
if { $::env(ABSTRACT_STAGE) == "final" } {
  set ::clock_tree_built 1
  read_sdc $abstract_dir/sf_bank.abstract.sdc
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  read_sdc $abstract_dir/sf_bank.abstract.sdc
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

# write_timing_model counts source latency into every arc
set_clock_latency -source 0 [all_clocks]
set corner [lindex $::env(CORNERS) 0]
set view $abstract_dir/sf_bank_$corner.lib
write_timing_model -scene $corner $view

# clock pin load
# The model gives clk_mesh 1.17 pF at the slow corner and 1.34 pF at the fast one, where the routed
# port drives two buffers and 6 fF in all. The top's tree and its sign-off take the pin's load from
# this view, so the pin's capacitance is set to the port net's own total.
sta::with_output_to_variable net_report { report_net -digits 4 clk_mesh }
if { ![regexp {Total capacitance: (?:[0-9.]+-)?([0-9.]+)} $net_report -> clock_load] } {
  utl::error FLW 942 "report_net gives no total capacitance for clk_mesh"
}
set view_file [open $view]
set view_text [read $view_file]
close $view_file
set pin_start [string first {pin("clk_mesh")} $view_text]
set cap_start [string first "capacitance :" $view_text $pin_start]
set cap_end [string first ";" $view_text $cap_start]
if { $pin_start < 0 || $cap_start < 0 || $cap_end < 0 } {
  utl::error FLW 943 "no capacitance for clk_mesh in $view"
}
set view_text [string replace $view_text $cap_start $cap_end "capacitance : $clock_load;"]
set view_file [open $view w]
puts -nonewline $view_file $view_text
close $view_file
utl::info FLW 944 "clk_mesh capacitance set to $clock_load fF"
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/sf_bank.lef
}

# mean register latency
# The top balances its own registers against the partition pins by this figure, since the view's
# clock tree path gives only the earliest and the latest sink, and the RAM clocks set the latest.
if { $::env(ABSTRACT_STAGE) == "final" } {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set inst [$pin instance]
    if { [[[sta::sta_to_db_inst $inst] getMaster] isBlock] || [regexp {^ICG} [get_name [$inst liberty_cell]]] } {
      continue
    }
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
    incr count
  }
  set latency_file [open $abstract_dir/sf_bank_latency_$corner.tcl w]
  puts $latency_file [format "set bank_register_latency %.2f" [expr { $total / $count }]]
  close $latency_file
  utl::info FLW 941 [format "mean register latency at the %s corner %.2f ps over %d registers" $corner [expr { $total / $count }] $count]
}
