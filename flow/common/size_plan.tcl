set eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $eco_dir/eco_route.tcl
source $eco_dir/repeater.tcl
load_design ../$::env(ECO_BASE)/6_final.odb ../$::env(ECO_BASE)/6_final.sdc
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers

# timing from sign-off's extraction of the database that the plan edits
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -placement
set block [ord::get_db_block]
set before [net_pins $block]
set masters [cell_masters $block]
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}
read_extraction $before
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Each cell on a path within the margin tries its larger sizes on the extraction, and keeps one that
# raises the worst slack at its output and at the drivers of its inputs. The resizing ECO's repair
# judges a size with the estimate of the cell's nets, and left the parity XNOR at the far end of a
# 43 fF snoop wire at its smallest size, on the one path that missed in top-signoff-7. Registers keep
# their size, so that the clock tree's loads stay as built.
proc watched_pins { inst } {
  set pins {}
  foreach pin [get_pins -of_objects $inst] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" } {
      continue
    }
    if { [get_property $pin direction] == "output" } {
      lappend pins $pin
    } else {
      lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction==output"]
    }
  }
  return $pins
}
proc worst_slack_of { pins } {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if { [string is double -strict $slack] && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}
# drive strength in the cell's name, x2 or xp5 or x1p5, since the kit's area does not follow it
proc drive { cell } {
  regexp {x([p0-9]+)f?_ASAP7_75t_} $cell -> strength
  if { [string index $strength 0] == "p" } {
    set strength "0$strength"
  }
  return [string map {p .} $strength]
}
proc size_on_extraction { } {
  set cells [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count $::env(ECO_SIZING_PATHS) \
                  -endpoint_path_count 1 -slack_max $::env(ECO_SETUP_MARGIN)] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [get_cells -quiet -of_objects $pin]
      if { $inst == "" || [get_property $pin direction] != "output" } {
        continue
      }
      if { [regexp {^(.*)x[p0-9]+f?_ASAP7_75t_(L|R|SL)$} [get_property $inst ref_name] -> family]
           && ![regexp {^(S?DF|DH|DL|ICG)} $family] } {
        dict set cells [get_full_name $inst] [list $inst $family]
      }
    }
  }
  set resized 0
  set tried 0
  dict for {name entry} $cells {
    lassign $entry inst family
    set pins [watched_pins $inst]
    set original [get_property $inst ref_name]
    set best_cell $original
    set best [worst_slack_of $pins]
    set candidates {}
    foreach cell [get_lib_cells */${family}x*_ASAP7_75t_*] {
      if { [drive [get_name $cell]] >= [drive $original] } {
        lappend candidates [get_name $cell]
      }
    }
    foreach candidate [lsort -unique $candidates] {
      set usable 1
      foreach pattern $::env(DONT_USE_CELLS) {
        if { [string match $pattern $candidate] } {
          set usable 0
        }
      }
      if { !$usable || $candidate == $original } {
        continue
      }
      replace_cell $inst $candidate
      set slack [worst_slack_of $pins]
      if { $slack > $best } {
        set best $slack
        set best_cell $candidate
      }
    }
    replace_cell $inst $best_cell
    if { $best_cell != $original } {
      incr resized
    }
    incr tried
    if { $tried % 50 == 0 } {
      utl::info FLW 987 "$tried of [dict size $cells] cells tried, $resized resized"
    }
  }
  utl::info FLW 986 "[dict size $cells] cells on the missing paths tried, $resized resized on the extraction"
}

size_on_extraction

# A pin that extraction reads over the slew limit gets a copy of its driver halfway along the routed
# wire, in the row nearest that point. The one slew miss of top-signoff-7 is a scan link whose straight
# line crosses a partition for its whole length, while its route runs 215 um round it through a channel.
set repeaters 0
set planned_repeaters [dict create]
foreach load [slew_loads] {
  set net [$load getNet]
  lassign [route_midpoint $net $load] x y length
  set location [nearest_row_point $x $y]
  incr repeaters
  set repeater [place_repeater "slew_repeater_$repeaters" [repeater_master $net] $net [list $load] $location]
  dict set planned_repeaters $repeater $location
  utl::info FLW 989 "slew_repeater_$repeaters at ($location) for [[$load getInst] getName]/[[$load getMTerm] getName],\
    halfway along [expr { $length / 1000.0 }] um of route at ($x $y)"
}

# A pin that legalisation moves by a micron or less keeps its net's extraction.
legalise_changes $masters
remove_moved_repeaters $planned_repeaters
read_extraction $before [expr { $::env(ECO_ESTIMATE_TOLERANCE) * [$block getDbUnitsPerMicron] }]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
source $::env(SHIFT_SDC)
report_worst_slack -min -digits 1
source $::env(FUNC_SDC)
write_plan $block $masters $nets_before
