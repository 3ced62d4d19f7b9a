FILL_FLAVOURS = L R SL
export DECAP_CELLS = $(foreach vt,$(FILL_FLAVOURS),$(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_$(vt)))
# The platform appends every flavour's decaps to its own list, so only override keeps them out of
# the fill step. Each flavour needs its own fillers, since a gap takes the implant of its neighbours.
override export FILL_CELLS = $(foreach vt,$(FILL_FLAVOURS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
