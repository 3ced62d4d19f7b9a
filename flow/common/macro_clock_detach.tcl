# The tree builder would give the RAMs a macro tree of their own, clocked apart from the registers
# that talk to them. Their clock pins are taken off clk_mesh here and put on the register tree after.
set block [ord::get_db_block]
set ::ram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "CLOCK" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getName] != "clk_mesh" } {
      utl::error FLW 921 "[$inst getName]/[[$iterm getMTerm] getName] is not on clk_mesh"
    }
    $iterm disconnect
    lappend ::ram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  }
}
if { [llength $::ram_clock_pins] == 0 } {
  utl::error FLW 922 "no RAM clock pins found"
}
utl::info FLW 923 "detached [llength $::ram_clock_pins] RAM clock pins from clk_mesh"
