source $::env(TOP_FLOW_DIR)/clock_procs.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# branches
# The tree builder balances each listed net alone, and the taps differ in sinks and depth, as do the
# clock gates' trees and the registers' tree below one tap. Every branch that leaves a tap, and each
# port and edge branch, is brought to the latest branch's mean arrival, or 20 ps ahead of it for the port
# branches, by small buffers at its input, one a round.
set ::register_pins [register_clock_pins]

proc branch_registers { iterm } {
  set inst [$iterm getInst]
  if { [$inst findITerm CLK] != "NULL" && ![regexp {^ICG} [[$inst getMaster] getName]] } {
    set names [list [$inst getName]]
  } else {
    set names {}
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        lappend names {*}[clock_sinks [$output getNet]]
      }
    }
  }
  set pins {}
  foreach name $names {
    set pin [dict get $::register_pins $name]
    if { abs([get_property $pin arrival_max_rise]) < 1e20 } {
      lappend pins $pin
    }
  }
  return $pins
}

set branches {}
foreach tap $::clock_taps {
  foreach iterm [[lindex $tap 0] getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend branches [list $iterm 0]
    }
  }
}
foreach net $::clock_port_taps {
  lappend branches [list [[[$net getFirstOutput] getInst] findITerm A] 20]
}
foreach net $::clock_edge_taps {
  lappend branches [list [[[$net getFirstOutput] getInst] findITerm A] 0]
}

proc branch_arrivals { branches } {
  set arrivals {}
  foreach branch $branches {
    lassign $branch iterm lead
    set pins [branch_registers $iterm]
    lappend arrivals [expr { [llength $pins] ? [mean_arrival $pins] + $lead : 1e30 }]
  }
  return $arrivals
}

set arrivals [branch_arrivals $branches]
foreach branch $branches arrival $arrivals {
  set iterm [lindex $branch 0]
  utl::info FLW 943 "branch [[$iterm getInst] getName] [llength [branch_registers $iterm]] registers [format %.1f $arrival] ps"
}
set target [tcl::mathfunc::max {*}[lmap arrival $arrivals { expr { $arrival < 1e29 ? $arrival : 0 } }]]
set branch_delay_count 0
for { set round 0 } { $round < 16 } { incr round } {
  utl::info FLW 941 "[llength $branches] branches from [format %.1f [tcl::mathfunc::min {*}$arrivals]] to [format %.1f $target] ps"
  set added 0
  foreach branch $branches arrival $arrivals {
    if { $target - $arrival < 8 } {
      continue
    }
    set iterm [lindex $branch 0]
    # A BUFx12 adds about 25 ps here and a BUFx4f about 15 ps.
    set delay_buffer [expr { $target - $arrival > 40 ? "BUFx12_ASAP7_75t_SL" : "BUFx4f_ASAP7_75t_SL" }]
    set delay_net [add_buffer clock_branch_delay_$branch_delay_count $delay_buffer [$iterm getNet] \
      {*}[[$iterm getInst] getLocation]]
    $iterm connect $delay_net
    incr branch_delay_count
    incr added
  }
  if { $added == 0 } {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set arrivals [branch_arrivals $branches]
}
utl::info FLW 942 "$branch_delay_count delay buffers on the branches"

# latency balance
# The top's registers are clocked at the partitions' pin arrival plus their mean register latency,
# which the partition's abstract states, so that the skew across a partition boundary is the
# partition's own spread about its mean. The earlier side gets a chain of buffers at the trunk's end.
# A buffer that leaves a wider gap the other way than the one it closed is taken out again. The first
# one also takes the partitions' branches off the trunk's end, which alone makes the top's registers
# about 27 ps earlier. In top-cts-13 it took the gap from +12.8 to -38.5 ps, and setup on the paths
# from the partitions' outputs about 50 ps down.
source $::env(BANK_ABSTRACT)/sf_bank_latency_slow.tcl

proc latency_gap { top_registers bank_clock_pins bank_register_latency } {
  set top_arrival [mean_arrival $top_registers]
  set bank_arrival [mean_arrival $bank_clock_pins]
  set gap [expr { $top_arrival - $bank_arrival - $bank_register_latency }]
  utl::info FLW 931 [format "top registers %.1f ps, partition pins %.1f ps, partition registers %.1f ps, gap %.1f ps" \
    $top_arrival $bank_arrival [expr { $bank_arrival + $bank_register_latency }] $gap]
  return $gap
}

set top_registers {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  if { [[[sta::sta_to_db_inst $inst] getMaster] isBlock] } {
    continue
  }
  if { "clk_mesh" ni [lmap clock [get_property $pin clocks] { get_name $clock }] } {
    continue
  }
  if { [regexp {^ICG} [get_name [$inst liberty_cell]]] } {
    continue
  }
  if { abs([get_property $pin arrival_max_rise]) > 1e20 } {
    lappend unclocked [get_full_name $pin]
    continue
  }
  lappend top_registers $pin
}
if { [llength $unclocked] > 0 } {
  utl::warn FLW 936 "[llength $unclocked] clk_mesh registers have no clock arrival, [lrange $unclocked 0 4]"
}
set bank_clock_pins [get_pins $::bank_pins]

set gap [latency_gap $top_registers $bank_clock_pins $bank_register_latency]
set delayed {}
foreach iterm [$::clock_centre_net getITerms] {
  if { [$iterm isOutputSignal] } {
    continue
  }
  set branch [regexp {^bank_clock_} [[$iterm getInst] getName]]
  if { $branch == ($gap > 0) } {
    lappend delayed $iterm
  }
}
set delay_count 0
set previous_gap $gap
while { abs($gap) >= 12 } {
  set delay_net [add_buffer clock_balance_$delay_count BUFx12_ASAP7_75t_SL $::clock_centre_net \
    $::clock_centre_x $::clock_centre_y]
  foreach iterm $delayed {
    $iterm connect $delay_net
  }
  set delayed {}
  foreach iterm [$delay_net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend delayed [[$iterm getInst] findITerm A]
    }
  }
  incr delay_count
  estimate_parasitics -placement
  set previous_gap $gap
  set gap [latency_gap $top_registers $bank_clock_pins $bank_register_latency]
  if { $previous_gap * $gap <= 0 } {
    if { abs($gap) > abs($previous_gap) } {
      set loads {}
      foreach iterm [$delay_net getITerms] {
        if { ![$iterm isOutputSignal] } {
          lappend loads $iterm
        }
      }
      foreach iterm $loads {
        $iterm disconnect
      }
      odb::dbInst_destroy [[$delay_net getFirstOutput] getInst]
      odb::dbNet_destroy $delay_net
      foreach iterm $loads {
        $iterm connect $::clock_centre_net
      }
      incr delay_count -1
      utl::info FLW 935 [format "last balance buffer taken out, since it left a gap of %.1f ps where %.1f ps stood" \
        $gap $previous_gap]
      set gap $previous_gap
    }
    break
  }
  if { $delay_count >= 40 } {
    utl::error FLW 932 "40 balance buffers leave a gap of [format %.1f $gap] ps"
  }
}
utl::info FLW 933 "$delay_count balance buffers on the [expr { $previous_gap > 0 ? "partitions'" : "top's" }] side"
detailed_placement
estimate_parasitics -placement
latency_gap $top_registers $bank_clock_pins $bank_register_latency

source $::env(PROJECT_ROOT)/flow/common/clock_repair.tcl

# hold misses left after the repair
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
