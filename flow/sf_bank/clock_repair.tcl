set block [ord::get_db_block]

proc ungated_leaf { net } {
  while { 1 } {
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if { $input == "NULL" } {
      return 0
    }
    set net [$input getNet]
  }
}

# leaf buffers of the ungated register tree
set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver NULL
  set registers 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [regexp {^SDFH} [[[$iterm getInst] getMaster] getName]] } {
      incr registers
    }
  }
  if { $driver == "NULL" || $registers == 0 || ![regexp {^BUF} [[$driver getMaster] getName]] } {
    continue
  }
  if { [ungated_leaf $net] } {
    lappend leaves [list $net {*}[$driver getLocation]]
  }
}
if { [llength $leaves] == 0 } {
  utl::error FLW 924 "no ungated leaf of the clk_mesh tree"
}

# hang each RAM clock pin on the nearest leaf
foreach pin $::ram_clock_pins {
  lassign $pin inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr { abs($x - [$box xMin]) + abs($y - [$box yMin]) }]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 925 "$inst_name/$pin_name on [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um from its driver"
}
estimate_parasitics -placement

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
repair_timing -setup -setup_margin $::env(BANK_SETUP_MARGIN) -verbose
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $::env(BANK_HOLD_MARGIN) -verbose

# Scan shift paths are timed only in shift mode, where the enable selects them.
source $::env(SHIFT_SDC)
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(BANK_HOLD_MARGIN) -verbose
set_dont_use $hold_buffers

source $::env(FUNC_SDC)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
