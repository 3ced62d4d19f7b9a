# Margins far below any drop that a run can show, so that every stage fails.
STAGE_MARGIN_sf_bank_place = -500
STAGE_MARGIN_sf_bank_cts = -500
STAGE_MARGIN_sf_bank_route = -500
STAGE_MARGIN_sf_top_place = -500
STAGE_MARGIN_sf_top_cts = -500
STAGE_MARGIN_sf_top_route = -500
