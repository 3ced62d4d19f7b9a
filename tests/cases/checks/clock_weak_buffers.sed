# The flow builds the clock tree of BUFx12_ASAP7_75t_L alone. Every one becomes the same flavour's smallest
# hold buffer, which has the same pins, so the parasitics still fit and only the delay of the tree changes.
s/^\( *\)BUFx12_ASAP7_75t_L /\1HB1xp67_ASAP7_75t_L /
