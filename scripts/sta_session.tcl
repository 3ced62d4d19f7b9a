# Both the tclsh that starts the sessions and every sta session source this file, so it only defines procs.

proc elapsed {step} {
  puts "$::session_prefix elapsed $step [expr {[clock seconds] - $::session_started}] s"
}

# Reads one corner's libraries and both levels with their parasitics, and returns the partition copies.
proc read_session_design {inputs} {
  set ::session_started [clock seconds]

  # one corner's cells and macros
  foreach library [dict get $inputs liberty] {
    read_liberty $library
  }
  elapsed liberty

  # both levels, with every partition copy linked to its own netlist
  foreach netlist [dict get $inputs netlists] {
    read_verilog $netlist
  }
  link_design -no_black_boxes [dict get $inputs top]
  elapsed link

  # parasitics of the top, then of each copy at its place in the hierarchy
  read_spef [dict get $inputs spef]
  set copies {}
  foreach {spef pattern} [dict get $inputs partitions] {
    set found 0
    foreach copy [get_cells -quiet $pattern] {
      if {[$copy is_leaf]} continue
      read_spef -path [get_full_name $copy] $spef
      lappend copies $copy
      incr found
    }
    if {!$found} {
      error "no partition instance of [dict get $inputs top] matches $pattern"
    }
  }
  elapsed parasitics
  return $copies
}

proc read_session_constraints {inputs} {
  # OpenSTA's model of the kit's clock gate passes no rising edge once its test enable is held high, which
  # leaves every gated register untimed in shift mode. The test enable is held low instead, so the gate
  # passes the clock through the same arc as in functional mode.
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
  if {[llength $gates]} {
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  }

  # Setting clock_tree_built makes each at_mean_arrival in the SDC give its reference pin, as after the tree.
  # The SDC files are read at global level, as if sourced from the sta prompt.
  set ::clock_tree_built 1
  foreach sdc [dict get $inputs sdc] {
    uplevel #0 [list source $sdc]
  }
  set_propagated_clock [all_clocks]
  elapsed constraints
}

# the edge of a register clock pin that launches its output, or none where the cell has no such arc
proc register_clock_edge {pin} {
  global register_edges
  set cell [[$pin instance] liberty_cell]
  set key [$cell name]/[$pin port_name]
  if {![info exists register_edges($key)]} {
    set register_edges($key) ""
    foreach arcs [$cell timing_arc_sets] {
      if {[$arcs role] eq "Reg Clk to Q" && [[$arcs from] name] eq [$pin port_name]} {
        set register_edges($key) [[lindex [$arcs timing_arcs] 0] from_edge_name]
        break
      }
    }
  }
  return $register_edges($key)
}

# A pin that no clock edge reaches has an arrival of -inf, and gets none here.
proc edge_arrival {pin edge} {
  set arrival [get_property $pin arrival_max_$edge]
  if {[catch {expr {abs($arrival) < 1e20}} finite] || !$finite} {
    return ""
  }
  return $arrival
}

proc fail {message} {
  puts "$::check_name FAIL: $message"
  exit 1
}

# Reads the arguments that both checks take, and those in options, a dict of option and variable name.
proc read_arguments {arguments options} {
  global top netlist spef partitions partition_netlists modes corners work threads time_limit failures
  set top ""
  set netlist ""
  set spef ""
  set partitions {}
  set partition_netlists {}
  set modes {}
  set corners {}
  set work build/flat
  set threads 2
  set time_limit 7200
  while {[llength $arguments]} {
    set arguments [lassign $arguments option]
    switch -- $option {
      --top { set arguments [lassign $arguments top] }
      --netlist { set arguments [lassign $arguments netlist] }
      --spef { set arguments [lassign $arguments spef] }
      --partition {
        set arguments [lassign $arguments partition_netlist partition_spef pattern]
        lappend partition_netlists $partition_netlist
        lappend partitions $partition_spef $pattern
      }
      --mode {
        set arguments [lassign $arguments name paths]
        dict set modes $name $paths
      }
      --corner {
        set arguments [lassign $arguments name paths]
        dict set corners $name $paths
      }
      --work { set arguments [lassign $arguments work] }
      --threads { set arguments [lassign $arguments threads] }
      --time-limit { set arguments [lassign $arguments time_limit] }
      default {
        if {![dict exists $options $option]} {
          fail "unknown argument '$option'"
        }
        set arguments [lassign $arguments ::[dict get $options $option]]
      }
    }
  }
  if {$top eq "" || $netlist eq "" || $spef eq "" || ![dict size $modes] || ![dict size $corners]} {
    fail "--top, --netlist, --spef, --mode and --corner are required"
  }

  set files [concat $netlist $spef $partition_netlists {*}[dict values $modes] {*}[dict values $corners]]
  foreach {partition_spef pattern} $partitions {
    lappend files $partition_spef
  }
  foreach file $files {
    if {![file isfile $file]} {
      fail "$file does not exist"
    }
  }
  file mkdir $work
  set failures {}
}

# Starts the script that sources this file in one sta session for each mode and corner, with its inputs in the
# environment variable named, and settings added to them. Each session writes its files under a stem of its
# own, and collect reads them as soon as it ends.
proc run_sessions {variable prefix settings collect} {
  global modes corners
  foreach mode [dict keys $modes] {
    foreach corner [dict keys $corners] {
      set stem [file join $::work $prefix$mode.$corner]
      set log $stem.log
      set ::env($variable) [dict create top $::top netlists [lsort -unique [concat $::partition_netlists $::netlist]] \
        spef $::spef partitions $::partitions sdc [dict get $modes $mode] liberty [dict get $corners $corner] \
        stem $stem {*}$settings]
      set start [clock seconds]
      set status [catch {exec timeout $::time_limit sta -no_splash -threads $::threads -exit $::script >& $log} message]
      set seconds [expr {[clock seconds] - $start}]
      puts "$mode $corner: $seconds s, $log"

      if {$status} {
        lappend ::failures "$::check_name FAIL: $mode $corner session stopped ([lindex [split $message \n] 0]), see $log"
        continue
      }
      {*}$collect $mode $corner $stem $seconds
    }
  }
}

proc log_lines {log} {
  set channel [open $log]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

proc finish_checks {passed} {
  puts ""
  foreach line $::failures {
    puts $line
  }
  set sessions [expr {[dict size $::modes] * [dict size $::corners]}]
  if {[llength $::failures]} {
    puts "$::check_name FAIL: [llength $::failures] findings in $sessions sessions"
    exit 1
  }
  puts "$::check_name PASS: $passed in $sessions sessions"
}
