set eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $eco_dir/eco_route.tcl
load_design ../$::env(ECO_BASE)/6_final.odb ../$::env(ECO_BASE)/6_final.sdc
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set before [net_pins $block]
set masters [cell_masters $block]

start_incremental_route

# The plan's edits are made here on the database itself, in the plan's order, so that the incremental
# route sees each of them. Its sizes and buffers came from a repair that ran with no route kept up to
# date, since the repair's own updates of the incremental route ended in GRT-0703.
proc signal_iterm { inst output } {
  foreach iterm [$inst getITerms] {
    if { $output ? [$iterm isOutputSignal] : [$iterm isInputSignal] } {
      return $iterm
    }
  }
}
set plan [open $::env(RESULTS_DIR)/resize_changes.txt]
while { [gets $plan line] >= 0 } {
  switch [lindex $line 0] {
    resize {
      lassign $line kind name master
      [$block findInst $name] swapMaster [$db findMaster $master]
    }
    buffer {
      lassign $line kind name master x y orient input output pins
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set output_net [odb::dbNet_create $block $output]
      foreach pin $pins {
        lassign $pin owner term
        if { $owner == "PIN" } {
          set load [$block findBTerm $term]
        } else {
          set load [[$block findInst $owner] findITerm $term]
        }
        $load disconnect
        $load connect $output_net
      }
      [signal_iterm $inst 0] connect [$block findNet $input]
      [signal_iterm $inst 1] connect $output_net
    }
    default {
      utl::error FLW 976 "unknown edit in the plan: [lindex $line 0]"
    }
  }
}
close $plan

set planned [open $::env(RESULTS_DIR)/resize_connectivity.txt]
set expected [string trim [read $planned]]
close $planned
if { [join [connectivity $block] "\n"] != $expected } {
  utl::error FLW 977 "the netlist after the edits differs from the plan's"
}

# the plan's timing again, before the reroute
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -placement
read_extraction $before
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
source $::env(SHIFT_SDC)
read_extraction $before
report_worst_slack -min -digits 1
source $::env(FUNC_SDC)

route_changes $before $masters $::env(REPORTS_DIR)/../$::env(ECO_BASE)/eco_route_drc.rpt

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/../$::env(ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/5_route.sdc
