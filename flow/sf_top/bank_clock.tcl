source $::env(TOP_FLOW_DIR)/clock_procs.tcl
set block [ord::get_db_block]

# partitions' branches
# The eight partition clock pins face the spine in two rows of four, a north and a south pin in each
# column. From the trunk's end a branch runs to the middle of each half, where a buffer drives one
# buffer in each of its two columns, and that drives the column's two pins at the same distance.
set bank_pins {}
set columns {}
foreach pin $::macro_clock_pins x $::bank_pin_x {
  lassign $pin inst_name pin_name
  dict lappend columns $x [[$block findInst $inst_name] findITerm $pin_name]
  lappend bank_pins "$inst_name/$pin_name"
}
foreach half {west east} {
  set half_columns [dict filter $columns script {x iterms} {
    expr { ($half == "west") == ($x < $::clock_centre_x) }
  }]
  set half_x [expr { round([tcl::mathop::+ {*}[dict keys $half_columns]] / double([dict size $half_columns])) }]
  set half_net [clock_line bank_clock_$half $::clock_trunk_buffer $::clock_centre_net \
    $::clock_centre_x $::clock_centre_y $half_x $::clock_centre_y 100]
  set column_index 0
  dict for {x iterms} $half_columns {
    set column_net [add_buffer bank_clock_${half}_column_$column_index $::clock_trunk_buffer $half_net \
      $x $::clock_centre_y]
    foreach iterm $iterms {
      $iterm connect $column_net
    }
    incr column_index
  }
}
detailed_placement
estimate_parasitics -placement

# latency balance
# The top's registers are clocked at the partitions' pin arrival plus their mean register latency,
# which the partition's abstract states, so that the skew across a partition boundary is the
# partition's own spread about its mean. The earlier side gets a chain of buffers at the trunk's end.
source $::env(BANK_ABSTRACT)/sf_bank_latency_slow.tcl

proc mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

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
set bank_clock_pins [get_pins $bank_pins]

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
