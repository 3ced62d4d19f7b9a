# detail_place.tcl sources the platform's RC after loading, so put the fitted values back
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
