source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# The view's SDC leaves out set_driving_cell, which write_timing_model would count into every arc.
set abstract_dir $::env(ABSTRACT_DIR)
read_sdc $abstract_dir/sf_bank.abstract.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# write_timing_model counts source latency into every arc
set_clock_latency -source 0 [all_clocks]
set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $abstract_dir/sf_bank_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/sf_bank.lef
}
