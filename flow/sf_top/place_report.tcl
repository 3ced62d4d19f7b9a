source $::env(SCRIPTS_DIR)/load.tcl

# one corner in the session, so every figure below is the slow corner's
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(TOP_SDC)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOORPLAN_DIR)/geometry.tcl
set reports $::env(REPORTS_DIR)

# slow-corner timing
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end > $reports/3_report_endpoints.txt
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 > $reports/3_report_worst_path.txt
report_checks -path_delay max -group_path_count 3 -format end

# global-route congestion
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $reports/3_report_congestion.rpt
