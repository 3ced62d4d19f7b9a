# The port delays count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -placement
report_clock_min_period
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup first, then hold with the delay cells that are kept for hold alone
set list_file [open $::env(TECH_DIR)/hold_buffers.txt]
set hold_buffers [read $list_file]
close $list_file
if { $::env(CTS_SETUP_REPAIR) } {
  repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -verbose
}
if { $::env(CTS_HOLD_REPAIR) } {
  unset_dont_use $hold_buffers
  repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -verbose

  # Scan shift paths are timed only in shift mode, where the enable selects them.
  source $::env(SHIFT_SDC)
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -verbose
  set_dont_use $hold_buffers
}

source $::env(FUNC_SDC)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
