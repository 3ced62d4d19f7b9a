source $::env(PROJECT_ROOT)/flow/common/macro_clock_detach.tcl
source $::env(TOP_FLOW_DIR)/clock_procs.tcl

# trunk
# clk_mesh enters at the southwest corner, and every sink of the top lies in the spine or faces it.
# A trunk of large buffers runs up the west edge and along the spine to the centre of the partition
# clock pins, and the tree builder then starts the top's tree from its end.
set block [ord::get_db_block]
set clock_net [$block findNet clk_mesh]
set port_box [[lindex [[$block findBTerm clk_mesh] getBPins] 0] getBBox]
set port_x [$port_box xMin]
set port_y [$port_box yMin]

set pin_x {}
set pin_y {}
foreach pin $::macro_clock_pins {
  lassign $pin inst_name pin_name
  set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
  lappend pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  lappend pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
}
set ::bank_pin_x $pin_x
set ::clock_centre_x [expr { round([tcl::mathop::+ {*}$pin_x] / double([llength $pin_x])) }]
set ::clock_centre_y [expr { round([tcl::mathop::+ {*}$pin_y] / double([llength $pin_y])) }]

set loads {}
foreach iterm [$clock_net getITerms] {
  lappend loads $iterm
}
# The trunk and branches use the fastest buffers, since the wire from the corner sets most of the insertion.
set ::clock_trunk_buffer BUFx16f_ASAP7_75t_SL
set root_net [add_buffer clock_trunk_root $::clock_trunk_buffer $clock_net $port_x $port_y]
set ::clock_centre_net [clock_line clock_trunk $::clock_trunk_buffer $root_net $port_x $port_y \
  $::clock_centre_x $::clock_centre_y 100]
foreach iterm $loads {
  $iterm connect $::clock_centre_net
}
utl::info FLW 934 "clk_mesh trunk ends at [format "%.1f %.1f" [ord::dbu_to_microns $::clock_centre_x] [ord::dbu_to_microns $::clock_centre_y]] um on [$::clock_centre_net getName]"
