# scan_en is constant in the functional constraints, so repair_design has left it unbuffered, one
# net across every scan flop and clock gate. Such a net also stalls the antenna checker for many minutes.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
set scan_enable_loads [llength [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]]
utl::info FLW 930 "scan_en drives $scan_enable_loads pins after buffering"
