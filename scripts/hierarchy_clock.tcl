# Run by tclsh, this file reads its arguments and starts one sta session for each mode and corner.
# Each session runs this same file with its inputs in CLOCK_SESSION.
set script [file normalize [info script]]
source [file join [file dirname $script] sta_session.tcl]

if {[info exists ::env(CLOCK_SESSION)]} {
  set inputs $::env(CLOCK_SESSION)
  set session_prefix clock
  set copies [lmap copy [read_session_design $inputs] {get_full_name $copy}]
  read_session_constraints $inputs

  # The specification's insertion and skew are nominal figures, so the on-chip variation derates come off.
  unset_timing_derate

  set clock [sta::find_clock [dict get $inputs clock]]
  if {$clock eq "NULL"} {
    error "the constraints define no clock [dict get $inputs clock]"
  }
  set edge_time [$clock time rise]

  # every register and macro clock pin that the clock reaches
  set unreached {}
  set arrivals {}
  set sinks [open [dict get $inputs stem].sinks w]
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
      lappend unreached $name
      continue
    }
    if {$clock ni $clocks} continue

    set cell [[$pin instance] liberty_cell]
    if {[register_clock_edge $pin] ne "rise"} {
      error "$name ([$cell name]) is not clocked on a rising edge, which this check does not measure"
    }
    set kind [expr {[get_property $cell is_memory] ? "macro" : "register"}]

    set arrival [edge_arrival $pin rise]
    if {$arrival eq ""} {
      lappend unreached $name
      continue
    }
    set arrival [expr {$arrival - $edge_time}]
    set level top
    foreach copy $copies {
      if {[string first $copy/ $name] == 0} {
        set level $copy
        break
      }
    }
    dict lappend arrivals [list $level $kind] [list $arrival $name]
    puts $sinks [format "%.2f %s %s %s" $arrival $level $kind $name]
  }
  close $sinks
  elapsed sinks

  puts "clock unreached [llength $unreached] [join [lrange $unreached 0 9]]"
  dict for {group values} $arrivals {
    set sorted [lsort -real -index 0 $values]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    puts [format "clock group %s %s %d %.2f %.2f %s %s" {*}$group [llength $values] $earliest $latest $earliest_pin $latest_pin]
  }
  exit 0
}

set check_name "HIERARCHY CLOCK"
set clock clk_mesh
set max_insertion 595
set max_skew 100
read_arguments $argv {--clock clock --max-insertion max_insertion --max-skew max_skew}

proc collect_session {mode corner stem seconds} {
  global rows failures clock max_insertion max_skew
  set groups {}
  set unreached ""
  foreach line [log_lines $stem.log] {
    if {[regexp {^clock group (\S+) (\S+) (\d+) (\S+) (\S+) (\S+) (\S+)$} $line -> level kind count earliest latest earliest_pin latest_pin]} {
      lappend groups [list $level $kind $count $earliest $latest $earliest_pin $latest_pin]
    } elseif {[regexp {^clock unreached (\d+)(.*)$} $line -> count names]} {
      set unreached [list $count [string trim $names]]
    }
  }

  if {$unreached eq "" || ![llength $groups]} {
    lappend failures "HIERARCHY CLOCK FAIL: $mode $corner session found no sink of $clock, see $stem.log"
    return
  }
  if {[lindex $unreached 0] > 0} {
    lappend failures "HIERARCHY CLOCK FAIL: $mode $corner has [lindex $unreached 0] register clock pins that no clock edge reaches ([lindex $unreached 1])"
  }

  # insertion and skew over every sink of the clock, at both levels
  set total 0
  set earliest ""
  set latest ""
  foreach group [lsort -index 0 $groups] {
    lassign $group level kind count group_earliest group_latest group_earliest_pin group_latest_pin
    lappend rows [list $mode $corner $level $kind $count $group_earliest $group_latest "" "" ""]
    incr total $count
    if {$earliest eq "" || $group_earliest < $earliest} {
      set earliest $group_earliest
      set earliest_pin $group_earliest_pin
    }
    if {$latest eq "" || $group_latest > $latest} {
      set latest $group_latest
      set latest_pin $group_latest_pin
    }
  }
  set skew [expr {$latest - $earliest}]
  lappend rows [list $mode $corner all "" $total $earliest $latest [format %.1f $latest] [format %.1f $skew] ${seconds}s]
  if {$latest > $max_insertion} {
    lappend failures [format "CLOCK INSERTION FAIL: %s %s %.1f ps at %s, over %s ps" $mode $corner $latest $latest_pin $max_insertion]
  }
  if {$skew > $max_skew} {
    lappend failures [format "CLOCK SKEW FAIL: %s %s %.1f ps, from %.1f at %s to %.1f at %s, over %s ps" \
      $mode $corner $skew $earliest $earliest_pin $latest $latest_pin $max_skew]
  }
}

set rows {}
run_sessions CLOCK_SESSION clock. [list clock $clock] collect_session

# table and verdict
puts ""
puts [format "%-6s %-8s %-10s %-9s %6s %8s %8s %10s %6s %6s" mode corner level kind sinks earliest latest insertion skew time]
foreach row $rows {
  lassign $row mode corner level kind count earliest latest insertion skew seconds
  puts [format "%-6s %-8s %-10s %-9s %6d %8.1f %8.1f %10s %6s %6s" $mode $corner $level $kind $count $earliest $latest $insertion $skew $seconds]
}
puts "arrivals of $clock in ps from its source, without derates; limits $max_insertion ps insertion, $max_skew ps skew"
finish_checks "insertion and skew of $clock within the limits"
