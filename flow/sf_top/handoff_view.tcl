source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The view's SDC leaves out set_driving_cell, which write_timing_model would count into every arc.
set view_dir $::env(VIEW_DIR)
set ::clock_tree_built 1
read_sdc $view_dir/sf_top.view.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

source $::env(PROJECT_ROOT)/flow/common/timing_view.tcl
set corner [lindex $::env(CORNERS) 0]
write_view $view_dir/sf_top_$corner.lib $corner {clk_mesh clk_ring}
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $view_dir/sf_top.lef
}
