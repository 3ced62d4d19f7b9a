# Setup margin of each stage in ps, the most by which the stage's WNS may exceed the sign-off WNS of the
# same run. The specification derives them (section Stage margins), each stage repairs setup to its own
# margin, and make check-margins holds a run to them.
STAGE_MARGIN_sf_bank_place = 0
STAGE_MARGIN_sf_bank_cts = 10
STAGE_MARGIN_sf_bank_route = 0
STAGE_MARGIN_sf_top_place = 0
STAGE_MARGIN_sf_top_cts = 10
STAGE_MARGIN_sf_top_route = 0
