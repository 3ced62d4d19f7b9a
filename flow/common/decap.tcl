# Decaps go in before detailed routing, so that the router sees their metal; placed
# by the fill step after routing, they can break spacing to the wires beside them.
# Gaps narrower than the smallest decap take plain fillers now, since filler_placement stops on a gap it cannot fill.
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
check_placement
