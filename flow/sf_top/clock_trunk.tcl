source $::env(PROJECT_ROOT)/flow/common/macro_clock_detach.tcl
source $::env(TOP_FLOW_DIR)/clock_procs.tcl

# trunk
# clk_mesh enters at the southwest corner, and every sink of the top lies in the spine. A trunk of
# large buffers runs up the west edge and along the spine to the centre of the partition clock pins.
# Buffers 100 um apart gave the farthest pin 13 ps earlier than 60 or 140 um, and BUFx12f 13 ps
# earlier than BUFx16f, since at this corner a buffer's own delay outweighs the wire's.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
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

set loads [$clock_net getITerms]
set ::clock_trunk_buffer BUFx12f_ASAP7_75t_SL
set root_net [add_buffer clock_trunk_root $::clock_trunk_buffer $clock_net $port_x $port_y]
set ::clock_centre_net [clock_line clock_trunk $::clock_trunk_buffer $root_net $port_x $port_y \
  $::clock_centre_x $::clock_centre_y 100]
foreach iterm $loads {
  $iterm disconnect
}
utl::info FLW 934 "clk_mesh trunk ends at [format "%.1f %.1f" [ord::dbu_to_microns $::clock_centre_x] [ord::dbu_to_microns $::clock_centre_y]] um on [$::clock_centre_net getName]"

source $::env(TOP_FLOW_DIR)/bank_clock.tcl

# spine
# The spine lies between the two rows of partitions. Registers other than the port outputs that
# placement left in the channels or edges next to the mesh ports are moved into it, so that every tap's
# sinks lie within half a tap pitch and the spine's height of it.
set spine_bottom [[$block getDieArea] yMin]
set spine_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    if { [$box yMax] <= $::clock_centre_y } {
      set spine_bottom [expr { max($spine_bottom, [$box yMax]) }]
    } else {
      set spine_top [expr { min($spine_top, [$box yMin]) }]
    }
  }
}
set row_bottom $spine_top
set row_top $spine_bottom
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top } {
    set row_bottom [expr { min($row_bottom, [$box yMin]) }]
    set row_top [expr { max($row_top, [$box yMax]) }]
  }
}
set moved 0
set sink_insts {}
foreach iterm $loads {
  lappend sink_insts [$iterm getInst]
  set master [[$iterm getInst] getMaster]
  if { [regexp {^ICG} [$master getName]] } {
    foreach output [[$iterm getInst] getITerms] {
      if { [$output isOutputSignal] } {
        foreach gated [[$output getNet] getITerms] {
          if { ![$gated isOutputSignal] } {
            lappend sink_insts [$gated getInst]
          }
        }
      }
    }
  }
}
# The mesh ports' output registers stay beside their pins for the 400 ps output budget. Moved into the
# spine, a snoop output register was left at the end of 120 um of wire from an INVx1, 228 ps later.
set port_outputs [port_output_registers]
foreach inst $sink_insts {
  if { [$inst getName] in $port_outputs } {
    continue
  }
  lassign [$inst getLocation] x y
  set height [[$inst getMaster] getHeight]
  if { $y < $row_bottom || $y + $height > $row_top } {
    place_beside $inst $x [expr { min(max($y, $row_bottom), $row_top - $height) }]
    incr moved
  }
}
utl::info FLW 937 "moved $moved clk_mesh sinks into the spine"
detailed_placement

# taps
# A balanced tree of the trunk's buffers spans the sinks along the spine's middle line and ends in
# eight taps at a fixed pitch. Each sink joins the nearest tap, and the tree builder then grows a tree
# below each tap alone.
set sink_x {}
foreach iterm $loads {
  lappend sink_x [lindex [[$iterm getInst] getLocation] 0]
}
set sink_x [lsort -integer $sink_x]
set spine_x [expr { ([lindex $sink_x 0] + [lindex $sink_x end]) / 2 }]
set spine_span [expr { [lindex $sink_x end] - [lindex $sink_x 0] }]
set spine_y [expr { ($spine_bottom + $spine_top) / 2 }]
set ::clock_taps [spine_tree clock_spine $::clock_trunk_buffer $::clock_centre_net $spine_x $spine_y \
  $spine_span 3]
foreach iterm $loads {
  set x [lindex [[$iterm getInst] getLocation] 0]
  set nearest [lindex [lsort -real -index 1 [lmap tap $::clock_taps {
    list [lindex $tap 0] [expr { abs($x - [lindex $tap 1]) }]
  }]] 0 0]
  $iterm connect $nearest
}
utl::info FLW 938 "[llength $::clock_taps] taps [format %.1f [ord::dbu_to_microns [expr { $spine_span / [llength $::clock_taps] }]]] um apart"

# port input registers
# The mesh inputs may change from the registers' mean clock arrival on, so the registers that capture
# them are clocked about 20 ps ahead of the others. They hang on a branch of their own beside each tap,
# driven from the tap's input, which the balance after the tree sets apart.
set port_registers [port_input_registers]
set ::clock_port_taps {}
foreach tap $::clock_taps {
  set tap_net [lindex $tap 0]
  set tap_buffer [[$tap_net getFirstOutput] getInst]
  set port_net ""
  foreach iterm [$tap_net getITerms] {
    if { [$iterm isOutputSignal] || [[$iterm getInst] getName] ni $port_registers } {
      continue
    }
    if { $port_net == "" } {
      set port_net [add_buffer [$tap_buffer getName]_port $::clock_trunk_buffer \
        [[$tap_buffer findITerm A] getNet] {*}[$tap_buffer getLocation]]
      lappend ::clock_port_taps $port_net
    }
    $iterm connect $port_net
  }
}
utl::info FLW 939 "[llength [join [lmap net $::clock_port_taps { lrange [$net getITerms] 1 end }]]] port input registers on [llength $::clock_port_taps] branches"

# port output registers at the edges
# The port output registers beside their pins lie up to 130 um from the spine, past a partition that
# leaves the top only M7. Clustered with a tap's other sinks, their leaf nets reached that far on thin
# layers, and global route read 135 ps of wire on one leaf at the fast corner. Each tap's edge group
# gets a buffer at the tap that drives one wire to a buffer among the registers, and the tree builder
# grows the group's tree below that.
set edge_groups [dict create]
foreach iterm $loads {
  set inst [$iterm getInst]
  if { [$inst getName] ni $port_outputs } {
    continue
  }
  lassign [$inst getLocation] x y
  if { $y >= $row_bottom && $y + [[$inst getMaster] getHeight] <= $row_top } {
    continue
  }
  set tap_net [$iterm getNet]
  set side [expr { $y > $spine_y ? "north" : "south" }]
  dict lappend edge_groups "[$tap_net getName] $side" $iterm
}
set ::clock_edge_taps {}
set edge_nets {}
dict for {key iterms} $edge_groups {
  lassign $key tap_name side
  set tap_buffer [[[$block findNet $tap_name] getFirstOutput] getInst]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set x [expr { $x / [llength $iterms] }]
  set y [expr { $y / [llength $iterms] }]
  set name [$tap_buffer getName]_$side
  set wire_net [add_buffer $name $::clock_trunk_buffer [[$tap_buffer findITerm A] getNet] \
    {*}[$tap_buffer getLocation]]
  set edge_net [add_buffer ${name}_edge $::clock_trunk_buffer $wire_net $x $y]
  foreach iterm $iterms {
    $iterm connect $edge_net
  }
  lappend ::clock_edge_taps $wire_net
  lappend edge_nets $edge_net
}
utl::info FLW 944 "[llength [join [dict values $edge_groups]]] port output registers at the edges on [llength $edge_nets] branches"
detailed_placement

# The tree builder builds only the nets listed: the taps and port branches, the clock gates' outputs
# below them and the ring clock. Listed without the taps, it would buffer the trunk again.
set tree_nets [concat [lmap net $::clock_port_taps { $net getName }] [lmap net $edge_nets { $net getName }]]
foreach tap $::clock_taps {
  set net [lindex $tap 0]
  lappend tree_nets [$net getName]
  foreach iterm [$net getITerms] {
    if { [regexp {^ICG} [[[$iterm getInst] getMaster] getName]] && ![$iterm isOutputSignal] } {
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] } {
          lappend tree_nets [[$output getNet] getName]
        }
      }
    }
  }
}
foreach pin [all_registers -clock_pins] {
  if { "clk_mesh" ni [lmap clock [get_property $pin clocks] { get_name $clock }] } {
    lappend tree_nets [[[sta::sta_to_db_pin $pin] getNet] getName]
  }
}
set tree_nets [lsort -unique $tree_nets]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "]]]
