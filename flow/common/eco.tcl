set eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $eco_dir/eco_route.tcl
load_design ../base/5_route.odb ../base/5_route.sdc
# The flow's stage scripts each set the don't-use list, and load_design does not, so the ECO sets it.
# Without it the top's ECO of a77c8ae buffered long wires with hold cells (HB1xp67).
set_dont_use $::env(DONT_USE_CELLS)

# timing from sign-off's own extraction, one file a corner
set ::clock_tree_built 1
source $::env(FUNC_SDC)
read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set before [net_pins $block]
set masters [cell_masters $block]

start_incremental_route

# Clock edits that the level asks for, before the data repairs see the tree. They follow the start of
# the incremental route, which otherwise gives the nets that they make no guides: in top-eco-3 three
# split clock leaves were left open.
if { [info exists ::env(ECO_CLOCK_TCL)] } {
  source $::env(ECO_CLOCK_TCL)
}

estimate_parasitics -placement
read_extraction $before
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup, then hold with the delay cells kept for hold alone, then shift-mode hold
set list_file [open $::env(TECH_DIR)/hold_buffers.txt]
set hold_buffers [read $list_file]
close $list_file
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
set setup_options {}
if { [info exists ::env(ECO_SETUP_ITERATIONS)] } {
  lappend setup_options -max_iterations $::env(ECO_SETUP_ITERATIONS)
}
# A buffer that the repair removes has its two nets' routes merged by the incremental global route,
# which ends in GRT-0703 when the removed buffer's pin is not at a segment end of the kept route.
if { [info exists ::env(ECO_SKIP_BUFFER_REMOVAL)] } {
  lappend setup_options -skip_buffer_removal
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$setup_options -verbose
unset_dont_use $hold_buffers
# A hold repair of the whole design put a 128 to 144 ps delay cell ahead of req_valid's whole fanout,
# which delays every path behind it. The inputs in HOLD_CAPTURE_INPUTS get their delay cells at the
# capture pins instead, and the general repair leaves their paths out, in both modes.
source $eco_dir/hold_repair.tcl
repair_hold_in_mode $::env(ECO_HOLD_MARGIN) $hold_buffers ""
source $::env(SHIFT_SDC)
read_extraction $before
repair_hold_in_mode $::env(ECO_HOLD_MARGIN) $hold_buffers ""
set_dont_use $hold_buffers
source $::env(FUNC_SDC)

route_changes $before $masters $::env(REPORTS_DIR)/../base/5_route_drc.rpt

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/../base/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
