set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 901 "scan_en has no net in [$block getName]"
}

set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $plain -> drive vt] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $scan_master == "NULL" } {
    utl::error FLW 902 "no SDFHx$drive for $plain"
  }

  # collect the connections
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if { $net == "NULL" } {
      utl::error FLW 903 "$name/$pin is unconnected"
    }
    lappend connections $pin $net
  }
  set module [$inst getModule]

  # replace the flop under its own name
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  if { $module != "NULL" && $module != [$block getTopModule] } {
    $module addInst $scan
  }
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable

  # Until the chains are stitched each scan input takes its own flop's output,
  # so that output already carries the load of one chain link.
  [$scan findITerm SI] connect [dict get $connections QN]
  incr swapped
}

set remaining [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFF}]]
if { $remaining != 0 } {
  utl::error FLW 904 "$remaining plain flops remain after the scan swap"
}
utl::info FLW 905 "scan swap: $swapped flops replaced by SDFH"
