# Hold is repaired with the delay cells that are kept for hold alone, in functional mode and then in
# shift mode, since scan shift paths are timed only where the enable selects them.
proc repair_hold_in_both_modes { margin parasitics } {
  set list_file [open $::env(TECH_DIR)/hold_buffers.txt]
  set hold_buffers [read $list_file]
  close $list_file
  unset_dont_use $hold_buffers
  set ::clock_tree_built 1
  repair_hold_in_mode $margin $hold_buffers $parasitics
  source $::env(SHIFT_SDC)
  estimate_parasitics $parasitics
  repair_hold_in_mode $margin $hold_buffers $parasitics
  set_dont_use $hold_buffers
  source $::env(FUNC_SDC)
  estimate_parasitics $parasitics
}

# The inputs named in HOLD_CAPTURE_INPUTS get their delay cells at the capture pins, and the general
# repair leaves their paths alone, since it can put one delay cell ahead of an input's whole fanout.
proc repair_hold_in_mode { margin hold_buffers parasitics } {
  # A cap on the delay cells ends a repair that keeps inserting cells on misses it cannot mend.
  set cap {}
  if { [info exists ::env(HOLD_BUFFER_PERCENT)] } {
    set cap [list -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)]
  }
  if { ![info exists ::env(HOLD_CAPTURE_INPUTS)] } {
    repair_timing -hold -hold_margin $margin {*}$cap -verbose
    return
  }
  set inputs [get_ports $::env(HOLD_CAPTURE_INPUTS)]
  repair_hold_at_capture $inputs $margin $hold_buffers $parasitics
  set_false_path -hold -from $inputs
  repair_timing -hold -hold_margin $margin {*}$cap -verbose
  unset_path_exceptions -hold -from $inputs
}

# Hold from the given inputs, repaired by a delay cell in front of the capture pins that miss it.
# The pins that miss on one net share a cell, which drives only them, so the inputs' other loads keep
# their timing. A cell that still leaves hold short is swapped for the next larger one, and a cell
# that costs setup at its loads is taken out again. With parasitics from an extraction, name none.
proc repair_hold_at_capture { inputs margin hold_buffers { parasitics "" } } {
  set sizes {}
  foreach size {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    lappend sizes [lsearch -inline $hold_buffers ${size}_*]
  }
  set inserted {}
  for { set round 0 } { $round < 6 } { incr round } {
    # capture pins that miss, by the net that drives them
    set misses [dict create]
    foreach path [find_timing_paths -from $inputs -path_delay min -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path endpoint]
      if { [get_property $pin is_port] } {
        continue
      }
      dict lappend misses [get_full_name [get_nets -of_objects $pin]] $pin
    }
    if { [dict size $misses] == 0 } {
      break
    }

    dict for {net_name pins} $misses {
      set driver [lindex [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"] 0]
      set driver_inst [expr { $driver == "" ? "" : [get_full_name [get_cells -of_objects $driver]] }]
      if { $driver_inst in $inserted } {
        set master [get_property [get_cells $driver_inst] ref_name]
        set next [lindex $sizes [expr { [lsearch $sizes $master] + 1 }]]
        if { $next != "" } {
          replace_cell [get_cells $driver_inst] $next
          if { $parasitics != "" } {
            estimate_parasitics $parasitics
          }
          continue
        }
      }
      set x 0
      set y 0
      foreach pin $pins {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
      }
      set location [list [ord::dbu_to_microns [expr { $x / [llength $pins] }]] \
                      [ord::dbu_to_microns [expr { $y / [llength $pins] }]]]
      set buffer [insert_buffer -buffer_cell [lindex $sizes 0] -load_pins $pins -location $location \
                    -buffer_name capture_hold -net_name capture_hold_net]
      lappend inserted [get_full_name $buffer]

      # A second insert_buffer on estimated parasitics stopped with EST-0104 (inconsistent parasitics
      # state) until the estimate was refreshed.
      if { $parasitics != "" } {
        estimate_parasitics $parasitics
      }
    }
    if { $parasitics != "" } {
      estimate_parasitics $parasitics
    }
  }

  # setup at the delay cells' loads
  set removed {}
  foreach name $inserted {
    set slack [get_property [get_pins $name/Y] slack_max]
    if { $slack < 0 } {
      lappend removed $name
    }
  }
  if { [llength $removed] > 0 } {
    remove_buffers {*}$removed
    if { $parasitics != "" } {
      estimate_parasitics $parasitics
    }
  }
  set left [llength [find_timing_paths -from $inputs -path_delay min -group_path_count 100000 \
                       -endpoint_path_count 1 -slack_max $margin]]
  utl::info FLW 970 "[llength $inserted] delay cells at capture pins, [llength $removed] taken out for setup, $left capture pins still within the margin"
}
