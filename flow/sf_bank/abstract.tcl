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
write_timing_model -scene $corner $abstract_dir/sf_bank_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/sf_bank.lef
}
