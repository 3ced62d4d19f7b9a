# Slew and capacitance, setup, then hold in both modes, each followed by an incremental route that keeps
# the stage's layer assignment.
set ::route_aware [expr { [info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE) == 1 ? "-resistance_aware" : "" }]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# slew and capacitance
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$::route_aware -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# setup
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -max_iterations $::env(GRT_SETUP_ITERATIONS) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$::route_aware -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_setup.rpt

# hold in both modes
source $::env(PROJECT_ROOT)/flow/common/hold_repair.tcl
estimate_parasitics -global_routing
repair_hold_in_both_modes $::env(GRT_HOLD_MARGIN) -global_routing
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$::route_aware -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
