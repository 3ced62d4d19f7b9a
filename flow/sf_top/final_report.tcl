# The platform gives M8 and M9 no resistance, which stops the final report's drop analysis.
source $::env(LAYER_PARASITICS_FILE)

# nets named like a cell
# The clock trunk's procs of the second pass named each buffer's output net after the buffer, which
# the written netlist cannot hold. Such nets take a suffix before the netlist and SPEF are written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] != "NULL" } {
    $net rename "[$net getName]_output"
    incr renamed
  }
}
utl::info FLW 975 "$renamed nets renamed apart from cells of the same name"
