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

source $::env(PROJECT_DIR)/flow/common/timing_view.tcl
set corner [lindex $::env(CORNERS) 0]
write_view $abstract_dir/sf_bank_$corner.lib $corner clk_mesh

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
