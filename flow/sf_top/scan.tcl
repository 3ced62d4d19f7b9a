# The partition's swap stops when any plain flop is left. At the top only the four reset synchronizer flops
# (DFFASRHQNx1, the kit's only flop with an asynchronous clear) may stay, because no scan flop has one.
if {[catch {source $::env(PROJECT_ROOT)/flow/sf_bank/scan_swap.tcl} message]} {
  set plain {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && ![string match DFFASRHQNx1_* $master]} {
      lappend plain [$inst getName]
    }
  }
  if {![string match *FLW-0904* $message] || [llength $plain]} {
    error $message
  }
}

set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match DFFASRHQNx1_* [[$inst getMaster] getName]]} {
    lappend kept [$inst getName]
  }
}
utl::info FLW 940 "scan swap leaves [llength $kept] reset synchronizer flops: $kept"

# The timer keeps exception pins by pointer, and the swap destroys the flops that the crossing exceptions name.
# Drop those exceptions and read the constraints again, so that the stages after this one see them whole.
unset_path_exceptions -from [get_clocks clk_mesh]
unset_path_exceptions -from [get_clocks clk_ring]
read_sdc $::env(TOP_SDC)
