# Two faults in the routed partition: chain 1 loses the link into its 701st flop, which the netlist trace
# must report, and the 301st flop of chain 2 has its scan enable tied low, which only the shift shows.
read_db $::env(SCAN_FAULT_DATABASE)
set block [ord::get_db_block]

proc next_scan_input { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [[$iterm getMTerm] getName] == "SI" } {
      return $iterm
    }
    set inst [$iterm getInst]
    if { [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
      set found [next_scan_input [[$inst findITerm Y] getNet]]
      if { $found != "NULL" } {
        return $found
      }
    }
  }
  return NULL
}

proc chain_flop { block chain position } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for { set i 0 } { $i < $position } { incr i } {
    set scan_input [next_scan_input $net]
    if { $scan_input == "NULL" } {
      utl::error FLW 950 "chain $chain ends after $i flops"
    }
    set flop [$scan_input getInst]
    set net [[$flop findITerm QN] getNet]
  }
  return [[next_scan_input $net] getInst]
}

# broken link
set broken [chain_flop $block 1 700]
[$broken findITerm SI] disconnect
utl::info FLW 951 "[$broken getName]/SI disconnected"

# scan enable tied low
set tied [chain_flop $block 2 300]
set low [odb::dbNet_create $block scan_fault_low]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_fault_tie]
[$tie findITerm L] connect $low
[$tied findITerm SE] disconnect
[$tied findITerm SE] connect $low
utl::info FLW 952 "[$tied getName]/SE tied low"

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_FAULT_NETLIST)
