# pins of every net, to find the nets that an edit changes
proc net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

# pins of every net without its name, to compare two netlists
proc connectivity { block } {
  set nets {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      lappend items "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend items "PIN [$bterm getName]"
    }
    if { [llength $items] > 0 } {
      lappend nets [lsort $items]
    }
  }
  return [lsort $nets]
}

proc cell_masters { block } {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Nets that an edit changes are timed from a placement estimate with the fitted layer RC, and the
# others keep their extraction. With no source set the session timed a changed net with no wire at all
# (EST-0027), and the second top ECO's slew repeaters were sized for loads that extraction then read at
# up to 27 fF. The estimate of every net sets the source and readies the estimator, the extraction is
# read over it again, and the nets that the edits changed get their estimate back. A net whose pins are
# the same and moved no further than the given tolerance keeps its extraction.
proc same_pins { old new tolerance } {
  if { [llength $old] != [llength $new] } {
    return 0
  }
  foreach old_pin $old new_pin $new {
    lassign $old_pin old_name old_x old_y
    lassign $new_pin new_name new_x new_y
    if { $old_name != $new_name || abs($old_x - $new_x) + abs($old_y - $new_y) > $tolerance } {
      return 0
    }
  }
  return 1
}

proc estimate_changed_nets { before { tolerance 0 } } {
  set count 0
  dict for {name items} [net_pins [ord::get_db_block]] {
    if { [dict exists $before $name] && [dict get $before $name] == $items } {
      continue
    }
    if { $tolerance > 0 && [dict exists $before $name]
         && [same_pins [dict get $before $name] $items $tolerance] } {
      continue
    }
    set net [sta::find_net $name]
    if { $net == "NULL" } {
      utl::error FLW 964 "net $name not found by the timer"
    }
    est::estimate_parasitic_net $net
    incr count
  }
  utl::info FLW 963 "$count changed nets estimated"
}

proc read_extraction { before { tolerance 0 } } {
  read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
  read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
  estimate_changed_nets $before $tolerance
}

# Fillers come out, and the global route starts to follow the edits that come next.
proc start_incremental_route { } {
  remove_fillers
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
}

# Only new and resized cells move: the others are locked around legalisation.
proc legalise_changes { masters } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] == "PLACED" && [dict exists $masters $name]
         && [dict get $masters $name] == [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Takes up the wires of every signal net of the cells within the given distance of a cell.
proc take_up_nets_around { centre microns } {
  set block [ord::get_db_block]
  set reach [expr { $microns * [$block getDbUnitsPerMicron] }]
  set box [$centre getBBox]
  set nets 0
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if { [$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach
         || [$other yMax] < [$box yMin] - $reach || [$other yMin] > [$box yMax] + $reach } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] || [$net getSigType] != "SIGNAL" || [$net getWire] == "NULL" } {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr nets
    }
  }
  utl::info FLW 965 "$nets nets within $microns um of [$centre getName] taken again"
}

# Legalises the edited cells, takes up the wires that the edits touch and routes them again. The
# incremental global route must have been started before the edits.
proc route_changes { before masters drc_report } {
  set block [ord::get_db_block]

  legalise_changes $masters
  check_placement -verbose

  # Wires of nets whose pins changed are removed, so the router takes them again.
  set after [net_pins $block]
  set rerouted 0
  dict for {name items} $after {
    if { [dict exists $before $name] && [dict get $before $name] == $items } {
      continue
    }
    set net [$block findNet $name]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }

  # Nets of the cells beside a new, resized or moved cell are taken again too. Their kept wires can
  # leave a pin with no access point beside the changed cell (DRT-1231), on a net that was not touched.
  set changed {}
  set buckets [dict create]
  set bucket_size [expr { 5 * [$block getDbUnitsPerMicron] }]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict lappend buckets "[expr { $x / $bucket_size }] [expr { $y / $bucket_size }]" $inst
    set name [$inst getName]
    if { ![dict exists $masters $name] || [dict get $masters $name] != [[$inst getMaster] getName] } {
      lappend changed $inst
    }
  }
  set halo [expr { [$block getDbUnitsPerMicron] / 2 }]
  set neighbours 0
  foreach inst $changed {
    set box [$inst getBBox]
    set left [expr { [$box xMin] - $halo }]
    set right [expr { [$box xMax] + $halo }]
    set bottom [expr { [$box yMin] - $halo }]
    set top [expr { [$box yMax] + $halo }]
    for { set bx [expr { $left / $bucket_size - 1 }] } { $bx <= $right / $bucket_size } { incr bx } {
      for { set by [expr { $bottom / $bucket_size - 1 }] } { $by <= $top / $bucket_size } { incr by } {
        if { ![dict exists $buckets "$bx $by"] } {
          continue
        }
        foreach other [dict get $buckets "$bx $by"] {
          set other_box [$other getBBox]
          if { [$other_box xMax] < $left || [$other_box xMin] > $right
               || [$other_box yMax] < $bottom || [$other_box yMin] > $top } {
            continue
          }
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if { $net == "NULL" || [$net isSpecial] || [$net getSigType] != "SIGNAL"
                 || [$net getWire] == "NULL" } {
              continue
            }
            odb::dbWire_destroy [$net getWire]
            incr neighbours
          }
        }
      }
    }
  }
  utl::info FLW 962 "[llength $changed] cells changed, $neighbours nets beside them taken again"

  # The router can stop with DRT-1231 at a pin of an unchanged cell that kept its wires, some microns
  # from the edits, as every resizing plan with wire repeaters did at one scan flop of a decision buffer.
  # Pin access finds access points for that pin, and taking up the nets of the cells around it before
  # the route lets the router pass it.
  if { [info exists ::env(ECO_ACCESS_PINS)] && [file exists $::env(ECO_ACCESS_PINS)] } {
    set pins [open $::env(ECO_ACCESS_PINS)]
    foreach pin [split [string trim [read $pins]] "\n"] {
      set owner [$block findInst [string range $pin 0 [expr { [string last / $pin] - 1 }]]]
      if { $owner == "NULL" } {
        utl::error FLW 966 "cell of pin $pin not found"
      }
      take_up_nets_around $owner 3
    }
    close $pins
  }

  # Nets with a marker left by the router are taken again from scratch, with fresh pin access.
  set report [open $drc_report]
  foreach name [lsort -unique [regexp -all -inline {net:\S+} [read $report]]] {
    set net [$block findNet [string map {\\ {}} [string range $name 4 end]]]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  close $report
  utl::info FLW 960 "ECO reroutes $rerouted nets"

  # Decaps and fillers go back before the router, as in the flow's own routing stage, so that it sees
  # them. Decaps placed after routing can break spacing to the wires beside them.
  filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]

  # The level's own global route assigns layers by resistance, and so does the ECO's. Without it the
  # third top ECO rerouted a 131 um snoop net with one 3.5 kOhm segment on a thin layer, and sign-off
  # read 323 ps of slew at its end and setup -56.7 ps through it.
  set route_options {}
  if { [info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE) == 1 } {
    lappend route_options -resistance_aware
  }
  global_route -end_incremental {*}$route_options

  # The router settles within a few iterations here, and the two markers at the tag RAMs' lowest pins
  # stayed through all 64 of the first ECO's iterations. A pin at which it stops with DRT-1231 is added
  # to the list of pins to clear, for the next run of the same edits.
  utl::teeStringBegin
  set failed [catch { detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
                        -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1 } error]
  set route_log [utl::teeStringEnd]
  if { $failed } {
    if { [info exists ::env(ECO_ACCESS_PINS)]
         && [regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin] } {
      set pins [open $::env(ECO_ACCESS_PINS) a]
      puts $pins $pin
      close $pins
    }
    error $error
  }
  check_antennas

  global_connect
  check_placement
}
