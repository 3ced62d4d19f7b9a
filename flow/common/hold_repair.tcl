# Hold is repaired with the delay cells that are kept for hold alone, in functional mode and then in
# shift mode, since scan shift paths are timed only where the enable selects them.
proc repair_hold_in_both_modes { margin parasitics } {
  set list_file [open $::env(TECH_DIR)/hold_buffers.txt]
  set hold_buffers [read $list_file]
  close $list_file
  unset_dont_use $hold_buffers
  set ::clock_tree_built 1
  repair_timing -hold -hold_margin $margin -verbose
  source $::env(SHIFT_SDC)
  estimate_parasitics $parasitics
  repair_timing -hold -hold_margin $margin -verbose
  set_dont_use $hold_buffers
  source $::env(FUNC_SDC)
  estimate_parasitics $parasitics
}
