source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report_dir $::env(REPORTS_DIR)

# setup binds at the slow corner and hold at the fast one
report_wns -max -digits 1
report_tns -max -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin} -format full_clock_expanded -digits 1 > $report_dir/place_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 300 -endpoint_path_count 1 \
  -format end -digits 1 > $report_dir/place_endpoints.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1 > $report_dir/place_hold.rpt

report_design_area
report_cell_usage -verbose

# congestion from a global route of the placed cells
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $report_dir/place_congestion.rpt -verbose
