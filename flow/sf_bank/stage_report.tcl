source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
set report_dir $::env(REPORTS_DIR)

# The placed database's SDC was written at synthesis, before the scan ports had loads to exclude.
if { $stage == "place" } {
  source $::env(FUNC_SDC)
}

# The final stage reads its extracted parasitics once for each corner.
if { $stage == "final" } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} elseif { $stage == "route" } {
  # A database read back holds no global route to estimate from, so it is routed again as the flow did.
  source $::env(FASTROUTE_TCL)
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if { $stage != "place" } {
  set_propagated_clock [all_clocks]
}

# setup binds at the slow corner and hold at the fast one
puts "stage $stage"
report_wns -max -digits 1
report_tns -max -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin} -format full_clock_expanded -digits 1 > $report_dir/${stage}_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin} -format full_clock_expanded -digits 1 > $report_dir/${stage}_hold.rpt

# clock insertion and skew, each corner alone
if { $stage != "place" } {
  foreach corner $::env(CORNERS) {
    puts "corner $corner"
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
  }
}
report_design_area
