# Run by tclsh, this file reads its arguments and starts one sta session for each mode and corner,
# as sign-off does. Each session runs this same file with its inputs in FLAT_SESSION.
set script [file normalize [info script]]
source [file join [file dirname $script] sta_session.tcl]

if {[info exists ::env(FLAT_SESSION)]} {
  set inputs $::env(FLAT_SESSION)
  set session_prefix flat
  foreach copy [read_session_design $inputs] {
    puts "flat copy [get_full_name $copy] [get_property $copy ref_name]"
  }

  # recovery and removal count with setup and hold
  set sta_recovery_removal_checks_enabled 1
  read_session_constraints $inputs

  # Only a driver with no load may lack parasitics; anything else means a copy or net was missed.
  # The report lists each partly annotated driver with its missing loads below it, indented further.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set listing [sta::redirect_string_end]
  set missing {}
  set partly 0
  foreach line [split $listing "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partially]} {
      set partly [expr {$partially ne ""}]
      continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set driver [sta::find_pin $name]
    if {$driver eq "NULL"} {
      error "report_parasitic_annotation names $name, which is not in the design"
    }
    if {$partly} {
      lappend missing $name
      continue
    }
    set net [$driver net]
    if {$net eq "NULL" && [$driver term] ne "NULL"} {
      set net [[$driver term] net]
    }
    if {$net eq "NULL"} continue
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] is_load]} {
        lappend missing $name
        break
      }
    }
    $pins finish
  }
  puts "flat unannotated [llength $missing] [join [lrange $missing 0 9]]"
  elapsed annotation

  # every register's active clock edge must arrive, or its checks go untimed
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set edge [register_clock_edge $pin]
    if {$edge eq ""} {
      set edge rise
    }
    if {[edge_arrival $pin $edge] eq ""} {
      lappend unclocked [get_full_name $pin]
    }
  }
  puts "flat unclocked [llength $unclocked] [join [lrange $unclocked 0 9]]"

  # worst and total negative slack
  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack -$side]
    if {abs($worst) > 1e20} {
      error "no constrained $check path"
    }
    puts [format "flat slack %s %.2f %.2f" $check $worst [sta::total_negative_slack -$side]]
  }
  elapsed slack

  set fields {slew cap input_pin fanout}
  set report [dict get $inputs stem].paths.rpt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields $fields -digits 1 > $report
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields $fields -digits 1 >> $report
  elapsed paths
  exit 0
}

set check_name "FLAT TIMING"
read_arguments $argv {}

proc collect_session {mode corner stem seconds} {
  global results failures
  set slack {}
  set copies 0
  set unannotated ""
  set unclocked ""
  foreach line [log_lines $stem.log] {
    if {[regexp {^flat slack (\S+) (\S+) (\S+)$} $line -> check worst total]} {
      dict set slack $check [list $worst $total]
    } elseif {[regexp {^flat copy } $line]} {
      incr copies
    } elseif {[regexp {^flat unannotated (\d+)(.*)$} $line -> count names]} {
      set unannotated [list $count [string trim $names]]
    } elseif {[regexp {^flat unclocked (\d+)(.*)$} $line -> count names]} {
      set unclocked [list $count [string trim $names]]
    }
  }

  if {$unannotated eq "" || $unclocked eq "" || ![dict exists $slack setup] || ![dict exists $slack hold]} {
    lappend failures "FLAT TIMING FAIL: $mode $corner session printed no slack, see $stem.log"
    return
  }
  if {[lindex $unannotated 0] > 0} {
    lappend failures "FLAT TIMING FAIL: $mode $corner has [lindex $unannotated 0] drivers of loaded nets without parasitics ([lindex $unannotated 1])"
  }
  if {[lindex $unclocked 0] > 0} {
    lappend failures "FLAT TIMING FAIL: $mode $corner has [lindex $unclocked 0] register clock pins that no active clock edge reaches ([lindex $unclocked 1])"
  }
  lappend results [list $mode $corner {*}[dict get $slack setup] {*}[dict get $slack hold] $copies $seconds]
  foreach check {setup hold} {
    lassign [dict get $slack $check] worst total
    if {$worst < 0} {
      lappend failures [format "FLAT %s FAIL: %s %s worst %.1f ps, total %.1f ps, see %s" \
        [string toupper $check] $mode $corner $worst $total $stem.paths.rpt]
    }
  }
}

set results {}
run_sessions FLAT_SESSION "" {} collect_session

# table and verdict
puts ""
puts [format "%-8s %-8s %10s %12s %10s %12s %7s %6s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" copies time]
foreach row $results {
  lassign $row mode corner setup_worst setup_total hold_worst hold_total copies seconds
  puts [format "%-8s %-8s %10.1f %12.1f %10.1f %12.1f %7d %5ds" $mode $corner $setup_worst $setup_total $hold_worst $hold_total $copies $seconds]
}
puts "slack in ps; copies are partition instances read with their own parasitics"
finish_checks "no negative setup or hold slack"
