# detail_place.tcl sources the platform's RC after loading, so put the fitted values back
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# The crossbar into the corner partitions is about ten gates deep after the arbitration, and the
# placement alone leaves it 100 ps short. Repair here lets the placed figure include sizing and buffering.
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
