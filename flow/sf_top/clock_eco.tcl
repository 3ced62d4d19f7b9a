# single-register leaves of the edge branches
# The tree builder gives every edge branch two buffer levels below its edge buffer. On a branch of two
# registers each leaf buffer then drives one register, which adds insertion and nothing else: in
# top-timing-3 those two registers came 18 ps after the latest other sink at the slow corner and set the
# skew through the hierarchy. Such a register is taken onto its leaf buffer's input net.
set block [ord::get_db_block]
proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc buffers_driven { net } {
  set buffers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      lappend buffers [$iterm getInst]
    }
  }
  return $buffers
}

set removed 0
foreach edge [$block getInsts] {
  if { ![string match clock_spine_*_edge [$edge getName]] } {
    continue
  }
  foreach root [buffers_driven [output_net $edge]] {
    set root_net [output_net $root]
    foreach leaf [buffers_driven $root_net] {
      set leaf_net [output_net $leaf]
      set sinks [$leaf_net getITerms]
      if { [llength $sinks] != 2 } {
        continue
      }
      foreach iterm $sinks {
        if { [$iterm getInst] != $leaf } {
          set sink $iterm
        }
      }
      utl::info FLW 980 "[[$sink getInst] getName] moved from [$leaf getName] onto [$root_net getName]"
      $sink disconnect
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $leaf_net
      $sink connect $root_net
      incr removed
    }
  }
}
utl::info FLW 981 "$removed single-register leaf buffers removed from the edge branches"
