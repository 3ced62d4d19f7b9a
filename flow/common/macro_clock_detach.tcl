# The tree builder would put macro clock pins on a macro tree of their own, clocked apart from the
# registers that talk to them. Their clock pins are taken off clk_mesh here and hung on a tree of
# their choosing after the tree is built.
set block [ord::get_db_block]
set clock_net [$block findNet clk_mesh]

# every clock pin of a macro must be on clk_mesh
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] == "CLOCK" && [$iterm getNet] != $clock_net } {
      utl::error FLW 921 "[$inst getName]/[[$iterm getMTerm] getName] is not on clk_mesh"
    }
  }
}

set macro_iterms {}
foreach iterm [$clock_net getITerms] {
  if { [[[$iterm getInst] getMaster] isBlock] } {
    lappend macro_iterms $iterm
  }
}
set ::macro_clock_pins {}
foreach iterm $macro_iterms {
  $iterm disconnect
  lappend ::macro_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}
if { [llength $::macro_clock_pins] == 0 } {
  utl::error FLW 922 "no macro clock pins found"
}
utl::info FLW 923 "detached [llength $::macro_clock_pins] macro clock pins from clk_mesh"
