# nets named like a cell
# A net that shares its full name with an instance cannot be held apart in the written netlist and
# SPEF, and sign-off then reads no parasitics for it. Such nets take a suffix before both are written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] != "NULL" } {
    $net rename "[$net getName]_output"
    incr renamed
  }
}
utl::info FLW 975 "$renamed nets renamed apart from cells of the same name"

# nets named apart from their port
# The top's scan stitch moves each scan_in port onto a net of its own, scan_in_N_port. The written
# netlist declares such a net as a wire with no link to the port, and sign-off's SPEF then names a net
# that the netlist leaves unconnected, so each port's net takes the port's name.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getName] == [$bterm getName] } {
    continue
  }
  if { [llength [$net getBTerms]] > 1 } {
    utl::error FLW 976 "net [$net getName] joins [llength [$net getBTerms]] ports"
  }
  set other [$block findNet [$bterm getName]]
  if { $other != "NULL" } {
    utl::error FLW 977 "port [$bterm getName] is on net [$net getName], while a net of its name exists"
  }
  $net rename [$bterm getName]
  incr renamed
}
utl::info FLW 978 "$renamed port nets take their port's name"
