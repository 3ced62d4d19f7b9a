source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(FLOORPLAN_DIR)/geometry.tcl
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 30

# placed top with its partitions
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
save_image -area $::floorplan::die -width 900 $::env(WORK_HOME)/place.png

# routing congestion of the spine
lassign $::floorplan::spine spine_left spine_bottom spine_right spine_top
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -area [list $spine_left [expr {$spine_bottom - 20}] $spine_right [expr {$spine_top + 20}]] \
  -width 1400 $::env(WORK_HOME)/spine_congestion.png

set heatmap $::env(REPORTS_DIR)/3_report_congestion.csv
gui::dump_heatmap Routing $heatmap
set stream [open $heatmap]
gets $stream
set cells 0
set total 0.0
set worst 0.0
set over 0
while {[gets $stream line] >= 0} {
  lassign [split $line ,] left bottom right top value
  set middle [expr {($bottom + $top) / 2.0}]
  if {$middle < $spine_bottom || $middle > $spine_top} continue
  incr cells
  set total [expr {$total + $value}]
  set worst [expr {max($worst, $value)}]
  if {$value > 100} {
    incr over
  }
}
close $stream
utl::info FLW 930 [format "spine gcells %d, mean usage %.1f%%, worst %.1f%%, over capacity %d" \
  $cells [expr {$total / max($cells, 1)}] $worst $over]
