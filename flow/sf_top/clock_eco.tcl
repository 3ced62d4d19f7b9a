# single-register leaves of the edge branches
# The tree builder gives every edge branch two buffer levels below its edge buffer. On a branch of two
# registers each leaf buffer then drives one register, which adds insertion and nothing else: in
# top-timing-3 those two registers came 18 ps after the latest other sink at the slow corner and set the
# skew through the hierarchy. Such a register is taken onto its leaf buffer's input net.
set block [ord::get_db_block]
proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc buffers_driven { net } {
  set buffers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      lappend buffers [$iterm getInst]
    }
  }
  return $buffers
}

set removed 0
foreach edge [$block getInsts] {
  if { ![string match clock_spine_*_edge [$edge getName]] } {
    continue
  }
  foreach root [buffers_driven [output_net $edge]] {
    set root_net [output_net $root]
    foreach leaf [buffers_driven $root_net] {
      set leaf_net [output_net $leaf]
      set sinks [$leaf_net getITerms]
      if { [llength $sinks] != 2 } {
        continue
      }
      foreach iterm $sinks {
        if { [$iterm getInst] != $leaf } {
          set sink $iterm
        }
      }
      utl::info FLW 980 "[[$sink getInst] getName] moved from [$leaf getName] onto [$root_net getName]"
      $sink disconnect
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $leaf_net
      $sink connect $root_net
      incr removed
    }
  }
}
utl::info FLW 981 "$removed single-register leaf buffers removed from the edge branches"

# edge branches left with one buffer
# After the step above the south edge branch of clock_spine_1_0_1 kept the tree builder's root buffer
# driving its two registers alone, and in top-signoff-3 they came 50.9 ps after the port registers'
# mean at the fast corner (limit 50 ps). Such a buffer is taken out and its registers hang on the edge
# buffer.
set bypassed 0
foreach edge [$block getInsts] {
  if { ![string match clock_spine_*_edge [$edge getName]] } {
    continue
  }
  set edge_net [output_net $edge]
  set roots [buffers_driven $edge_net]
  if { [llength $roots] != 1 || [llength [$edge_net getITerms]] != 2 } {
    continue
  }
  set root [lindex $roots 0]
  set root_net [output_net $root]
  if { [llength [buffers_driven $root_net]] > 0 } {
    continue
  }
  set sinks {}
  foreach iterm [$root_net getITerms] {
    if { [$iterm getInst] != $root } {
      lappend sinks $iterm
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  utl::info FLW 982 "[llength $sinks] registers moved from [$root getName] onto [$edge_net getName]"
  odb::dbInst_destroy $root
  odb::dbNet_destroy $root_net
  foreach iterm $sinks {
    $iterm connect $edge_net
  }
  incr bypassed
}
utl::info FLW 983 "$bypassed edge branches lost their last buffer"

# leaves over the clock slew limit
# A few leaves of 40 registers spread far enough that their clock-pin slew reached 63.9 ps at the
# typical corner in top-signoff-3 (limit 60 ps), and 67.8 ps at the slow corner. A leaf whose worst
# clock-pin slew at the slow corner is over 55 ps gets a second buffer of its driver's type, fed from the
# driver's input and placed among the half of its registers farther from the driver.
source $::env(TOP_FLOW_DIR)/clock_procs.tcl
set split_slew 55.0
set worst_slew [dict create]
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if { $net == "NULL" } {
    continue
  }
  set slew [get_property $pin slew_max]
  set name [$net getName]
  if { ![dict exists $worst_slew $name] || $slew > [dict get $worst_slew $name] } {
    dict set worst_slew $name $slew
  }
}
set split 0
dict for {name slew} $worst_slew {
  if { $slew <= $split_slew } {
    continue
  }
  set net [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  if { ![string match BUF* [[$driver getMaster] getName]] } {
    continue
  }
  set sinks {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2 }]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr { [llength $sinks] / 2 }]
  set groups [list [lrange $sinks 0 [expr { $half - 1 }]] [lrange $sinks $half end]]
  lassign [$driver getLocation] driver_x driver_y
  set far ""
  set far_distance -1
  foreach group $groups {
    set x [expr { round([::tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group])) }]
    set y [expr { round([::tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group])) }]
    set distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
    if { $distance > $far_distance } {
      set far_distance $distance
      set far [list $group $x $y]
    }
  }
  lassign $far group x y
  foreach sink $group {
    [lindex $sink 0] disconnect
  }
  set split_net [add_buffer [$driver getName]_split [[$driver getMaster] getName] \
    [[$driver findITerm A] getNet] $x $y]
  foreach sink $group {
    [lindex $sink 0] connect $split_net
  }
  utl::info FLW 984 "[llength $group] of [llength $sinks] registers of $name moved to [$split_net getName] ([format %.1f $slew] ps)"
  incr split
}
utl::info FLW 985 "$split clock leaves split"

# late edge branches
# The tree stage brings each edge branch to the latest branch's mean arrival with delay buffers at its
# input, reading the branch's wire by the placement estimate. In the top's global route no M7 wire
# crosses a partition, so a wire from the spine to a die edge runs round its partition through a
# channel. The south branch's wire of clock_spine_0_1_1 took 244 um for 135 um, and in top-timing-11
# its registers came 64.2 ps (SS) and 66.8 ps (FF) after the mean clock arrival, against 50 ps. While
# a branch's latest register comes more than 48 ps after that mean, the delay buffer that drives the
# branch's wire buffer is taken out. The 2 ps left cover the placement estimate of the edited net.
# Each register's latency is read as the port budgets of the SDC read it, midway between its early and
# late arrival at each corner, against the mean of every clk_mesh register of the top at that corner.
# Read against the mean of the port registers alone, by their late arrivals, the slow corner had come
# 12 ps later than sign-off's (top-route-5), and the north branch of clock_spine_0_1_1, 46.0 ps after
# the mean, had lost a delay buffer and its registers the setup that it gave them (top-eco-11).
set late_limit 48.0
set register_pins [register_clock_pins]

proc corner_latencies { } {
  set found [::clock_arrival::latencies [::clock_arrival::macros]]
  set latencies [dict get $found clk_mesh]
  set means {}
  set counts {}
  dict for {pin corners} $latencies {
    dict for {corner time} $corners {
      dict incr counts $corner
      dict set means $corner [expr { [dict exists $means $corner] ? [dict get $means $corner] + $time : $time }]
    }
  }
  dict for {corner total} $means {
    dict set means $corner [expr { $total / [dict get $counts $corner] }]
  }
  return [list $latencies $means]
}

# the latest register of a branch after the mean, in ps, at the later of the two corners
proc branch_lateness { pins measured } {
  lassign $measured latencies means
  set late -1e30
  foreach pin $pins {
    dict for {corner time} [dict get $latencies $pin] {
      set late [expr { max($late, ($time - [dict get $means $corner]) * 1e12) }]
    }
  }
  return $late
}

set branches {}
foreach edge [$block getInsts] {
  if { ![string match clock_spine_*_edge [$edge getName]] } {
    continue
  }
  set pins {}
  foreach name [clock_sinks [output_net $edge]] {
    lappend pins [dict get $register_pins $name]
  }
  if { [llength $pins] > 0 } {
    lappend branches [list $edge $pins]
  }
}

set measured [corner_latencies]
set shortened 0
foreach branch $branches {
  lassign $branch edge pins
  set wire_buffer [[[[$edge findITerm A] getNet] getFirstOutput] getInst]
  set late [branch_lateness $pins $measured]
  utl::info FLW 993 "[$edge getName] [llength $pins] registers [format %.1f $late] ps after the mean"
  while { $late > $late_limit } {
    set delay_net [[$wire_buffer findITerm A] getNet]
    set delay [[$delay_net getFirstOutput] getInst]
    set delay_name [$delay getName]
    if { ![string match clock_branch_delay_* $delay_name] || [llength [$delay_net getITerms]] != 2 } {
      break
    }
    set input_net [[$delay findITerm A] getNet]
    [$wire_buffer findITerm A] disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
    [$wire_buffer findITerm A] connect $input_net
    est::estimate_parasitic_net [sta::find_net [$input_net getName]]
    set measured [corner_latencies]
    set shorter [branch_lateness $pins $measured]
    utl::info FLW 990 "$delay_name taken out of [$wire_buffer getName], [format %.1f $late] to [format %.1f $shorter] ps after the mean"
    set late $shorter
    incr shortened
  }
}
utl::info FLW 991 "$shortened delay buffers taken out of late edge branches"

# edge branches short of setup
# In top-timing-14, 20 of the 27 endpoints that missed setup after the ECO were snoop output registers
# at the die edges, at the end of the paths from the partitions' decision outputs. The clocks check
# lets a port register come up to 50 ps after the mean, so a branch whose registers miss the ECO's
# setup margin gets a delay buffer at its wire buffer's input, one at a time. A buffer is taken out
# again where its branch's latest register comes later than 45 ps after the mean, or later than the
# latest edge branch came before this step, which keeps the insertion and skew through the hierarchy,
# or where setup from the branch's registers or hold into them falls below the ECO's margins. The
# whole design is estimated and the extraction read again first, as before the ECO's repairs, so that
# the new nets' estimates have their source set.
set setup_margin [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0 }]
set hold_margin [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0 }]
estimate_parasitics -placement
read_extraction $::before

# worst setup into, setup from and hold into the registers, in ps
proc register_slacks { pins } {
  set capture 1e30
  set launch 1e30
  set hold 1e30
  foreach pin $pins {
    foreach data [get_pins -of_objects [$pin instance]] {
      set setup [get_property $data slack_max]
      set early [get_property $data slack_min]
      switch [get_property $data lib_pin_name] {
        D {
          if { [string is double -strict $setup] } {
            set capture [expr { min($capture, $setup) }]
          }
          if { [string is double -strict $early] } {
            set hold [expr { min($hold, $early) }]
          }
        }
        Q - QN {
          if { [string is double -strict $setup] } {
            set launch [expr { min($launch, $setup) }]
          }
        }
      }
    }
  }
  return [list $capture $launch $hold]
}

set measured [corner_latencies]
set latest -1e30
foreach branch $branches {
  set latest [expr { max($latest, [branch_lateness [lindex $branch 1] $measured]) }]
}
set skew_limit [expr { min(45.0, $latest) }]
utl::info FLW 994 "edge branches may come up to [format %.1f $skew_limit] ps after the mean"

set delayed 0
foreach branch $branches {
  lassign $branch edge pins
  set wire_buffer [[[[$edge findITerm A] getNet] getFirstOutput] getInst]
  set late [branch_lateness $pins $measured]
  lassign [register_slacks $pins] capture launch hold
  while { $capture < $setup_margin } {
    set input_net [[$wire_buffer findITerm A] getNet]
    set delay_name clock_edge_delay_$delayed
    set delay_net [add_buffer $delay_name BUFx4f_ASAP7_75t_SL $input_net {*}[$wire_buffer getLocation]]
    [$wire_buffer findITerm A] disconnect
    [$wire_buffer findITerm A] connect $delay_net
    est::estimate_parasitic_net [sta::find_net [$input_net getName]]
    est::estimate_parasitic_net [sta::find_net [$delay_net getName]]
    set trial [corner_latencies]
    set trial_late [branch_lateness $pins $trial]
    lassign [register_slacks $pins] trial_capture trial_launch trial_hold
    set summary [format "%.1f to %.1f ps after the mean, setup into its registers %.1f to %.1f ps, from them %.1f to %.1f ps, hold into them %.1f to %.1f ps" \
      $late $trial_late $capture $trial_capture $launch $trial_launch $hold $trial_hold]
    if { $trial_late > $skew_limit || $trial_capture <= $capture
         || $trial_launch < min($launch, $setup_margin) || $trial_hold < min($hold, $hold_margin) } {
      [$wire_buffer findITerm A] disconnect
      odb::dbInst_destroy [$block findInst $delay_name]
      odb::dbNet_destroy $delay_net
      [$wire_buffer findITerm A] connect $input_net
      est::estimate_parasitic_net [sta::find_net [$input_net getName]]
      utl::info FLW 995 "no delay buffer before [$wire_buffer getName], $summary"
      break
    }
    utl::info FLW 996 "$delay_name before [$wire_buffer getName], $summary"
    set measured $trial
    set late $trial_late
    set capture $trial_capture
    set launch $trial_launch
    set hold $trial_hold
    incr delayed
  }
}
utl::info FLW 997 "$delayed delay buffers on edge branches short of setup"
