# Run by tclsh, this file starts an openroad session for each reading of the views, and each session runs
# this same file with its inputs in HANDOFF_SESSION. A check that a session does not report has failed.
set script [file normalize [info script]]

proc verdict {level check where detail passed} {
  puts "[string trim "$level $check $where"]: $detail [expr {$passed ? "PASS" : "FAIL"}]"
}

proc first_names {names} {
  set shown [join [lrange $names 0 4] " "]
  if {[llength $names] > 5} {
    append shown " and [expr {[llength $names] - 5}] more"
  }
  return $shown
}

proc read_lefs {files} {
  foreach file $files {
    read_lef $file
  }
}

if {[info exists ::env(HANDOFF_SESSION)]} {
  set inputs $::env(HANDOFF_SESSION)
  set level [dict get $inputs level]
  set kind [dict get $inputs kind]

  # die of the level's own database
  if {$kind eq "die"} {
    read_db [dict get $inputs database]
    set die [[ord::get_db_block] getDieArea]
    puts "handoff die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [[ord::get_db_tech] getDbUnitsPerMicron]"
    exit 0
  }

  # the level's LEF and one corner's Liberty in an otherwise empty session
  if {$kind eq "views"} {
    set corner [dict get $inputs corner]
    read_lefs [dict get $inputs kit_lef]
    puts "handoff views begin"
    read_lef [dict get $inputs lef]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
      verdict $level lef "" "no macro $level in [dict get $inputs lef]" 0
      exit 0
    }

    if {[dict get $inputs die] ne ""} {
      lassign [dict get $inputs die] x0 y0 x1 y1 die_units
      set die_width [expr {double($x1 - $x0) / $die_units}]
      set die_height [expr {double($y1 - $y0) / $die_units}]
      set width [expr {double([$master getWidth]) / $units}]
      set height [expr {double([$master getHeight]) / $units}]
      puts "handoff size $width $height"
      set passed [expr {[$master getType] eq "BLOCK" && abs($width - $die_width) < 0.0005 && abs($height - $die_height) < 0.0005}]
      verdict $level lef "" "CLASS [$master getType], $width by $height um against a die of $die_width by $die_height um" $passed
    }

    read_liberty [dict get $inputs liberty]
    puts "handoff views end"
    set cell [sta::find_liberty_cell $level]
    if {$cell eq "NULL"} {
      verdict $level pins $corner "no cell $level in [dict get $inputs liberty]" 0
      verdict $level arcs $corner "no cell $level in [dict get $inputs liberty]" 0
      exit 0
    }

    # every signal pin in both views, with one direction
    set lef_pins {}
    set supply_pins {}
    foreach term [$master getMTerms] {
      if {[$term getSigType] in {POWER GROUND}} {
        lappend supply_pins [$term getName]
        continue
      }
      dict set lef_pins [$term getName] [string tolower [$term getIoType]]
    }

    # write_timing_model gives the supply nets as plain input pins, so they are matched by name to the LEF's supply pins.
    set liberty_pins {}
    set plain_supply {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port is_pwr_gnd]} continue
      if {[$port name] in $supply_pins} {
        lappend plain_supply [$port name]
        continue
      }
      set bits [list $port]
      if {[$port is_bus]} {
        set bits {}
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend bits [$members next]
        }
        $members finish
      }
      foreach bit $bits {
        dict set liberty_pins [$bit name] [get_property [get_lib_pins $level/$level/[$bit name]] direction]
      }
    }
    $ports finish
    set only_liberty {}
    set directions {}
    dict for {name direction} $liberty_pins {
      if {![dict exists $lef_pins $name]} {
        lappend only_liberty $name
      } elseif {[dict get $lef_pins $name] ne $direction} {
        lappend directions "$name ($direction, [dict get $lef_pins $name] in the LEF)"
      }
    }
    set only_lef {}
    foreach name [dict keys $lef_pins] {
      if {![dict exists $liberty_pins $name]} {
        lappend only_lef $name
      }
    }
    if {[llength $only_liberty] || [llength $only_lef] || [llength $directions]} {
      set problems {}
      if {[llength $only_liberty]} { lappend problems "Liberty pins not in the LEF: [first_names $only_liberty]" }
      if {[llength $only_lef]} { lappend problems "LEF pins not in the Liberty: [first_names $only_lef]" }
      if {[llength $directions]} { lappend problems "directions differ: [first_names $directions]" }
      verdict $level pins $corner [join $problems ", "] 0
    } elseif {![dict size $liberty_pins]} {
      verdict $level pins $corner "no signal pins" 0
    } else {
      set detail "[dict size $liberty_pins] signal pins agree in name and direction"
      if {[llength $plain_supply]} {
        append detail ", with [join $plain_supply { and }] as plain pins in the Liberty"
      }
      verdict $level pins $corner $detail 1
    }

    # setup, hold and clock-to-output arcs of each clock pin
    set counts {}
    foreach arcs [$cell timing_arc_sets] {
      set from [$arcs from]
      if {$from eq "NULL"} continue
      set role [$arcs role]
      if {$role in {setup hold "Reg Clk to Q"}} {
        dict incr counts "[$from name] $role"
      }
    }
    set clocks [get_lib_pins -quiet -filter "is_clock" $level/$level/*]
    set summary {}
    set passed [llength $clocks]
    foreach clock $clocks {
      set name [get_property $clock name]
      set found {}
      foreach role {setup hold "Reg Clk to Q"} {
        lappend found [expr {[dict exists $counts "$name $role"] ? [dict get $counts "$name $role"] : 0}]
      }
      lassign $found setup hold output
      lappend summary "$name $setup setup, $hold hold, $output clock-to-output"
      if {!$setup || !$hold || !$output} {
        set passed 0
      }
    }
    if {![llength $clocks]} {
      set summary {"no clock pin"}
    }
    verdict $level arcs $corner [join $summary ", "] $passed
    exit 0
  }

  # the level's netlist linked to its cells and macros, then one mode's constraints and the parasitics
  if {$kind eq "netlist"} {
    set mode [dict get $inputs mode]
    read_lefs [dict get $inputs lef]
    foreach file [dict get $inputs liberty] {
      read_liberty $file
    }
    puts "handoff link begin"
    read_verilog [dict get $inputs netlist]
    link_design $level
    puts "handoff link end"

    # Physical cells (taps, fill) have no Liberty and no signal pin, and are not counted.
    set unlinked {}
    set leaves 0
    foreach instance [get_cells -hierarchical *] {
      if {![$instance is_leaf]} continue
      incr leaves
      if {[$instance liberty_cell] ne "NULL"} continue
      set signal_terms 0
      foreach term [[[sta::sta_to_db_inst $instance] getMaster] getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
          incr signal_terms
        }
      }
      if {$signal_terms} {
        lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
      }
    }
    if {[llength $unlinked]} {
      verdict $level cells $mode "[llength $unlinked] instances without a Liberty cell: [first_names $unlinked]" 0
    } else {
      verdict $level cells $mode "$leaves instances, each with a Liberty cell or no signal pin" 1
    }

    # constraints as the flat timing reads them, with its hold on the clock gates' test enable
    source [file join [dict get $inputs project] scripts sta_session.tcl]
    set ::session_prefix handoff
    set ::session_started [clock seconds]
    set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
    if {[llength $gates]} {
      foreach pin [get_pins -of_objects $gates -filter "lib_pin_name == SE"] {
        puts "handoff held [get_full_name $pin]"
      }
    }
    puts "handoff sdc begin"
    read_session_constraints $inputs
    puts "handoff sdc end"

    puts "handoff spef begin"
    read_spef [dict get $inputs spef]
    puts "handoff spef end"

    # endpoints without a check and registers without a clock
    set findings {}
    foreach finding [sta::check_timing_cmd 0 0 0 1 1 0 0] {
      lappend findings "[lindex $finding 0] [first_names [lrange $finding 1 end]]"
    }
    if {[llength $findings]} {
      verdict $level constraints $mode [join $findings ", "] 0
    } else {
      verdict $level constraints $mode "every endpoint constrained and every register clocked" 1
    }

    set slack {}
    foreach side {max min} {
      set worst [sta::worst_slack -$side]
      lappend slack [expr {abs($worst) > 1e20 ? "none" : [format "%.1f ps" $worst]}]
    }
    puts "$level slack $mode: setup WNS [lindex $slack 0], hold WNS [lindex $slack 1] at the slow corner, for information"
    exit 0
  }

  # the partition's views read into the top's flow with the top's netlist, every corner as the top flow does
  if {$kind eq "partition"} {
    read_lefs [dict get $inputs lef]
    define_corners {*}[dict keys [dict get $inputs liberty]]
    dict for {corner files} [dict get $inputs liberty] {
      foreach file $files {
        read_liberty -corner $corner $file
      }
    }
    puts "handoff link begin"
    read_verilog [dict get $inputs netlist]
    link_design $level
    puts "handoff link end"

    set partition [dict get $inputs partition]
    set copies 0
    set problems {}
    foreach copy [get_cells -quiet [dict get $inputs pattern]] {
      incr copies
      set name [get_full_name $copy]
      set master [[sta::sta_to_db_inst $copy] getMaster]
      if {[$master getName] ne $partition || ![$master isBlock]} {
        lappend problems "$name is a [$master getName]"
        continue
      }
      if {[$copy liberty_cell] eq "NULL" || [get_name [$copy liberty_cell]] ne $partition} {
        lappend problems "$name has no $partition Liberty cell"
      }
      set open {}
      foreach term [[sta::sta_to_db_inst $copy] getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$term getNet] eq "NULL"} {
          lappend open [[$term getMTerm] getName]
        }
      }
      if {[llength $open]} {
        lappend problems "$name has [llength $open] unconnected pins ([first_names $open])"
      }
    }
    if {!$copies} {
      lappend problems "no instance matches [dict get $inputs pattern]"
    }
    if {[llength $problems]} {
      verdict $level partition "" [join $problems ", "] 0
    } else {
      verdict $level partition "" "$copies copies linked to the hand-off LEF and Liberty of $partition, every signal pin connected" 1
    }
    exit 0
  }
  error "unknown session kind $kind"
}

# arguments
set handoff build/handoff
set work build/handoff_check
set threads 2
set levels {sf_bank sf_top}
set tech_lef ""
set cell_lef {}
set cell_liberty {}
set ram_lef {}
set ram_liberty {}
set databases {}
set arguments $argv
while {[llength $arguments]} {
  set arguments [lassign $arguments option]
  switch -- $option {
    --handoff { set arguments [lassign $arguments handoff] }
    --work { set arguments [lassign $arguments work] }
    --threads { set arguments [lassign $arguments threads] }
    --levels { set arguments [lassign $arguments levels] }
    --tech-lef { set arguments [lassign $arguments tech_lef] }
    --cell-lef { set arguments [lassign $arguments cell_lef] }
    --cell-liberty {
      set arguments [lassign $arguments corner files]
      dict set cell_liberty $corner $files
    }
    --ram-lef { set arguments [lassign $arguments ram_lef] }
    --ram-liberty { set arguments [lassign $arguments ram_liberty] }
    --database {
      set arguments [lassign $arguments level file]
      dict set databases $level $file
    }
    default {
      puts "HANDOFF CHECK FAIL: unknown argument '$option'"
      exit 1
    }
  }
}
if {$tech_lef eq "" || ![llength $cell_lef] || ![dict exists $cell_liberty slow]} {
  puts "HANDOFF CHECK FAIL: --tech-lef, --cell-lef and --cell-liberty slow are required"
  exit 1
}
file mkdir $work
set corners [dict keys $cell_liberty]
set failures 0

proc report {line} {
  puts $line
  if {[regexp { FAIL$} $line]} {
    incr ::failures
  }
}

# Starts one session and returns its log's lines, or reports each expected check as failed when it stops.
proc run_session {name inputs expected} {
  set log [file join $::work $name.log]
  set ::env(HANDOFF_SESSION) $inputs
  set status [catch {exec openroad -no_init -no_splash -threads $::threads -exit $::script >& $log} message]
  unset ::env(HANDOFF_SESSION)
  set channel [open $log]
  set lines [split [read $channel] "\n"]
  close $channel
  set printed {}
  foreach line $lines {
    if {[regexp {^(\S+ \S+(?: \S+)?): .* (PASS|FAIL)$} $line -> check]} {
      report $line
      lappend printed $check
    } elseif {[regexp {^\S+ slack } $line]} {
      puts $line
    }
  }
  set reason "the session did not report it"
  if {$status} {
    set reason "the session stopped ([lindex [split $message \n] 0])"
  }
  foreach check $expected {
    if {$check ni $printed} {
      report "$check: not checked, $reason, see $log FAIL"
    }
  }
  if {$status && ![llength $expected]} {
    report "[dict get $inputs level] $name: session stopped ([lindex [split $message \n] 0]), see $log FAIL"
  }
  return $lines
}

# warnings and errors that the tools printed between two markers of a session log
proc warnings_between {lines step} {
  set inside 0
  set found {}
  set held {}
  foreach line $lines {
    if {[regexp {^handoff held (\S+)$} $line -> pin]} {
      lappend held $pin
    } elseif {$line eq "handoff $step begin"} {
      set inside 1
    } elseif {$line eq "handoff $step end"} {
      return $found
    } elseif {$inside && [regexp {^\[(WARNING|ERROR)} $line]} {
      # The clock gates' test enable is held low against scan_en, so shift mode warns on each gate's pin.
      if {[regexp {^\[WARNING STA-1521\] .* on pin (\S+)\.$} $line -> pin] && $pin in $held} continue
      lappend found $line
    }
  }
  return [list "no end of the $step step in the log"]
}

proc report_steps {level where lines steps log} {
  foreach step $steps {
    set warnings [warnings_between $lines $step]
    if {[lsearch -exact $lines "handoff $step end"] < 0} {
      report "$level $step $where: not read, see $log FAIL"
    } elseif {[llength $warnings]} {
      report "$level $step $where: [llength $warnings] warnings, first [lindex $warnings 0] FAIL"
    } else {
      report "$level $step $where: read without a warning PASS"
    }
  }
}

foreach level $levels {
  set views [file join $handoff $level]
  set lef [file join $views $level.lef]
  set netlist [file join $views 6_final.v]
  set spef [file join $views 6_final.spef]
  set gds [file join $views 6_final.gds]
  set sdc {}
  foreach mode {func shift} {
    dict set sdc $mode [file join $views $level.$mode.sdc]
  }
  set liberty {}
  foreach corner $corners {
    dict set liberty $corner [file join $views ${level}_$corner.lib]
  }

  # every view present
  set missing {}
  foreach file [list $lef $netlist $spef $gds {*}[dict values $sdc] {*}[dict values $liberty]] {
    if {![file isfile $file] || [file size $file] == 0} {
      lappend missing $file
    }
  }
  if {[llength $missing]} {
    report "$level files: missing or empty [join $missing {, }] FAIL"
  } else {
    report "$level files: [expr {4 + [dict size $sdc] + [dict size $liberty]}] views in $views PASS"
  }

  # die of the database the views were written from
  set die ""
  if {![dict exists $databases $level]} {
    report "$level lef: no database given for the die FAIL"
  } elseif {![file isfile [dict get $databases $level]]} {
    report "$level lef: database [dict get $databases $level] does not exist FAIL"
  } else {
    set lines [run_session $level.die [dict create level $level kind die database [dict get $databases $level]] {}]
    foreach line $lines {
      regexp {^handoff die (.*)$} $line -> die
    }
    if {$die eq ""} {
      report "$level lef: no die read from [dict get $databases $level] FAIL"
    }
  }

  # LEF and Liberty, a session a corner
  set kit_lef [concat $tech_lef $cell_lef]
  set size ""
  foreach corner $corners {
    set expected [list "$level pins $corner" "$level arcs $corner"]
    if {$corner eq [lindex $corners 0] && $die ne ""} {
      lappend expected "$level lef"
    }
    set inputs [dict create level $level kind views corner $corner kit_lef $kit_lef lef $lef \
      liberty [dict get $liberty $corner] die [expr {$corner eq [lindex $corners 0] ? $die : ""}]]
    set lines [run_session $level.views.$corner $inputs $expected]
    report_steps $level $corner $lines views [file join $work $level.views.$corner.log]
    foreach line $lines {
      regexp {^handoff size (\S+) (\S+)$} $line -> width height
    }
    if {[info exists width]} {
      set size [list $width $height]
      unset width height
    }
  }

  # netlist, constraints and parasitics at the slow corner, a session a mode
  if {$level eq "sf_top"} {
    set macro_lef [file join $handoff sf_bank sf_bank.lef]
    set macro_liberty [file join $handoff sf_bank sf_bank_slow.lib]
  } else {
    set macro_lef $ram_lef
    set macro_liberty $ram_liberty
  }
  foreach mode [dict keys $sdc] {
    set inputs [dict create level $level kind netlist mode $mode lef [concat $kit_lef $macro_lef] \
      liberty [concat [dict get $cell_liberty slow] $macro_liberty] netlist $netlist sdc [dict get $sdc $mode] spef $spef \
      project [file dirname [file dirname [file dirname $script]]]]
    set lines [run_session $level.netlist.$mode $inputs [list "$level cells $mode" "$level constraints $mode"]]
    report_steps $level $mode $lines {link sdc spef} [file join $work $level.netlist.$mode.log]
  }

  # the partition's hand-off copies as the top's flow reads them
  if {$level eq "sf_top"} {
    set top_liberty {}
    foreach corner $corners {
      dict set top_liberty $corner [concat [dict get $cell_liberty $corner] [file join $handoff sf_bank sf_bank_$corner.lib]]
    }
    set inputs [dict create level $level kind partition partition sf_bank pattern u_bank* \
      lef [concat $kit_lef [file join $handoff sf_bank sf_bank.lef]] liberty $top_liberty netlist $netlist]
    set lines [run_session $level.partition $inputs [list "$level partition"]]
    report_steps $level partition $lines link [file join $work $level.partition.log]
  }

  # GDS top cell and outline
  if {$size eq ""} {
    report "$level gds: no LEF size to compare with FAIL"
  } else {
    set log [file join $work $level.gds.log]
    set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
    catch {exec $python [file join [file dirname $script] handoff_gds.py] $gds $level {*}$size >& $log} message
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {[regexp -line {^(\S+ gds: .* (PASS|FAIL))$} $text -> line]} {
      report $line
    } else {
      report "$level gds: no result ([lindex [split $message \n] 0]), see $log FAIL"
    }
  }
}

if {$failures} {
  puts "HANDOFF CHECK FAIL: $failures checks failed"
  exit 1
}
puts "HANDOFF CHECK PASS"
