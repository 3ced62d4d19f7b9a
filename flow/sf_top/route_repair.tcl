# The stock repair after global routing would also repair setup, which at the top takes about 40 s an
# iteration over some 2,300 endpoints whose misses the logic sets (the record of the top's second pass).
# Slew, capacitance and hold are repaired here instead, in the flow's own order.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# hold in both modes
source $::env(PROJECT_ROOT)/flow/common/hold_repair.tcl
estimate_parasitics -global_routing
repair_hold_in_both_modes $::env(GRT_HOLD_MARGIN) -global_routing
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
