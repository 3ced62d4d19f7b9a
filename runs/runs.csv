run,commit,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,design_area_um2,record
bank-place-1,uncommitted early RTL,sf_bank,place,-26.8,-1483.7,,,,6801,bank_placement.rst
bank-place-2,uncommitted RTL at depth 40,sf_bank,place,+61.5,0,-2.1,0,,6848,bank_placement.rst
bank-place-3,0250cc2,sf_bank,place,+70.4,0,-2.8,0,,7185,bank_placement.rst
top-place-1,6c8a74c,sf_top,place,-70.6,-3328,,0 (map),,116282,top_placement.rst
bank-place-4,3b7bbe3 (scan stitched),sf_bank,place,+50.1,0,-2.3,0,,,bank_route.rst
bank-cts-1,3b7bbe3,sf_bank,cts,+5.2,0,+10.0,,,,bank_route.rst
bank-grt-1,3b7bbe3 (void: read no global-route wire),sf_bank,global route,+0.0,0,+0.8,0,,,bank_route.rst
bank-final-1,3b7bbe3,sf_bank,signoff timing,-42.0,-987.1,-33.3,0,2,,bank_route.rst
bank-place-5,8e2e0fa,sf_bank,place,-34.6,-1257.0,-2.0,,,,bank_route_2.rst
bank-cts-2,8e2e0fa,sf_bank,cts,-1.6,-1.6,-1.0,,,,bank_route_2.rst
bank-grt-2,8e2e0fa (void: read no global-route wire),sf_bank,global route,+0.0,0,+3.0,0,,,bank_route_2.rst
bank-final-2,8e2e0fa,sf_bank,signoff timing,-44.0,,+2.2,0,2,,bank_route_2.rst
top-place-2,af24950,sf_top,place,-105.4,-18290,,0 (map),,,top_placement_2.rst
top-place-3,697881c,sf_top,place,-104.4,-14297,,0 (map),,,top_placement_2.rst
top-place-4,697881c and place_repair.tcl,sf_top,place,-1.9,-4.0,,0 (map),,,top_placement_2.rst
bank-eco-1,8e2e0fa (ECO at 5 ps),sf_bank,signoff timing,-29.4,-159.5,+4.5,0,2,,bank_route_2.rst
bank-signoff-1,91cda79 (ECO at 40 ps),sf_bank,signoff,-20.6,-83.0,+8.8,0,2,4693.7,signoff.rst
top-cts-1,91cda79,sf_top,cts,-284.1,-117800,-193.0,,,,top_route.rst
top-grt-1,91cda79,sf_top,global route,,,,0,,,top_route.rst
top-route-1,91cda79,sf_top,detailed route,,,,0,0,,top_route.rst
top-signoff-1,46e4a04,sf_top,signoff,-432.9,-389600,-219.5,0,0,,signoff.rst
bank-place-6,5452915,sf_bank,place,-15.2,-77.5,-2.2,0,,,bank_route_3.rst
bank-cts-3,5452915,sf_bank,cts,-46.6,-346.7,+6.7,,,,bank_route_3.rst
bank-grt-3,5452915,sf_bank,global route,-19.4,-82.6,-1.1,0,,,bank_route_3.rst
bank-final-3,5452915,sf_bank,signoff timing,-73.6,-7049,+0.4,0,2,,bank_route_3.rst
bank-eco-2,5452915 (ECO at 40 ps; stopped on DRT-1231 then 800 markers),sf_bank,eco,-15.8 (own estimate),,,,800,,bank_route_3.rst
top-place-5,5928803 (placed partition's abstract),sf_top,place,+1.0,,,,,,top_clock_tree.rst
top-cts-2,5928803 (trial; stopped in repair),sf_top,cts,-345.9,-91544,,,,,top_clock_tree.rst
top-place-6,782010a (pin latency counted twice; stopped),sf_top,place,-364.7,,,,,,top_clock_tree.rst
top-place-7,782010a,sf_top,place,+0.0,,,,,,top_clock_tree.rst
top-cts-3,782010a (stopped: 248 registers unclocked),sf_top,cts,,,,,,,top_clock_tree.rst
top-place-8,c82cb2f,sf_top,place,+0.4,0,,,,,top_clock_tree.rst
bank-eco-3,c185aac (ECO at 40 ps with neighbouring nets),sf_bank,eco,,,,,2,,bank_route_3.rst
bank-signoff-2,c185aac,sf_bank,signoff,-149.9,-4348,-7.1,0,2,4708.6,bank_route_3.rst
top-cts-4,c82cb2f (before repair; repair at -76.1 ps after 90 iterations when the pass ended),sf_top,cts,-104.1,-53746,-144.1,,,,top_clock_tree.rst
top-cts-5,73280ab (hold repair only; partition views of bank-eco-3),sf_top,cts,-233.6,,+10.0,,,,top_route_2.rst
top-grt-2,73280ab (slew and hold repair only; partition views of bank-eco-3),sf_top,global route,-273.9,,-3.7,0,,,top_route_2.rst
bank-eco-4,9c3cfc6 (request nets kept from hold repair; flat timing only),sf_bank,eco,-175.0 (flat),-5617.2,-6.7,,2,,bank_route_3.rst
bank-eco-5,b6c1387 (hold false path from the request inputs in the ECO's repair),sf_bank,eco,-15.8 (own estimate),,,,2,,bank_route_3.rst
bank-signoff-3,b6c1387,sf_bank,signoff,-54.5,-3678,-7.3,0,2,,bank_route_3.rst
top-route-2,73280ab (final report and GDS again at b71d8b5),sf_top,detailed route,,,,0,0,,top_route_2.rst
top-signoff-2,b71d8b5,sf_top,signoff,-263.2,-326400,-30.1,0,48751,8354.1,top_route_2.rst
top-place-9,98c91f7 (partition views of bank-eco-5),sf_top,place,-2.1,-6.0,,,,,top_route_3.rst
top-cts-6,98c91f7 (trial on the second pass's tree; stopped in setup repair),sf_top,cts,-68.9,,-104.8,,,,top_route_3.rst
top-place-10,0ae8d32 (new partition's placed abstract; fitted RC),sf_top,place,-119.9,-185.1,,,,,top_route_3.rst
top-place-11,c52d0a7,sf_top,place,-61.9,-105.1,,,,,top_route_3.rst
top-place-12,2e31258,sf_top,place,-4.6,-35.1,,,,,top_route_3.rst
bank-place-7,0ae8d32 (fitted RC),sf_bank,place,+7.8,0,-1.2,,,,bank_route_4.rst
bank-cts-4,e72b880,sf_bank,cts,+11.2,0,+8.6,,,,bank_route_4.rst
bank-grt-4,e72b880,sf_bank,global route,-0.3,-0.3,+1.6,0,,,bank_route_4.rst
bank-route-4,e72b880,sf_bank,detailed route,+13.8 (own extraction),0,+0.2,,0,,bank_route_4.rst
bank-eco-6,10adc3e (ECO of bank-route-4; final report renames nets named like a cell),sf_bank,eco,,,,,,,bank_route_4.rst
top-cts-7,5fdf7c0 (new tree; stopped in setup repair),sf_top,cts,-397.6,-96675.7,,,,,top_route_3.rst
top-cts-8,9d6871f (partition views from bank-cts-4's tree stage),sf_top,cts,-169.4,-157476.1,-44.5,,,,top_route_3.rst
top-place-13,d7ca3c9 (scan chains start beside scan_in),sf_top,place,-1.9,-4.8,,,,,top_route_3.rst
bank-signoff-4,10adc3e,sf_bank,signoff,+37.3,0,+9.4,0,0,4806.4,signoff.rst
bank-signoff-5,a6b896b (same database; stale pending rows removed),sf_bank,signoff,+37.3,0,+9.4,0,0,4806.4,signoff.rst
top-grt-3,9d6871f (setup repair at iteration 200 of its run; hold repair not reached),sf_top,global route,-88.6 (-21.7 after 200 repair iterations),-14125.7 (-1067.7),-65.2,0,,,top_route_3.rst
top-place-14,e0a6479 (partition views of bank-eco-6 at every stage),sf_top,place,-2.3,-10.4,,,,,top_route_4.rst
top-cts-9,e0a6479 (edge branches; stopped in hold repair at its 1020th delay cell),sf_top,cts,-66.7 (+11.2 after repair),-18151.9,-54.3,,,,top_route_4.rst
top-cts-10,958e2d5 (scan inputs' hold at the capture pins; hold repair capped),sf_top,cts,-66.7 (+11.3 after repair),-18151.9,-54.3 (+9.1 after repair),,,,top_route_4.rst
top-grt-4,24482d7 (resistance-aware; stopped in setup repair at its 62nd iteration),sf_top,global route,-104.9 (-37.7 after slew repair; -35.2 at iteration 62),-4578.9 (-3732.7),-43.8,0,,,top_route_4.rst
top-grt-5,a0b3cdf (setup repair bounded to 150 iterations),sf_top,global route,-104.9 (+1.7 after repair),-4578.9 after slew repair (0 after repair),-43.8 (+5.0 after repair),0,,,top_route_4.rst
top-route-3,a0b3cdf (12 threads),sf_top,detailed route,,,,0,0,,top_route_4.rst
top-timing-3,a0b3cdf (signoff --only timing checks on top-route-3),sf_top,signoff (timing only),-31.6,-135.5,-2.1,0,,,top_route_4.rst
top-eco-1,a77c8ae (ECO of top-route-3 on top-timing-3's extraction; repairs with every cell allowed),sf_top,eco,-31.6 (+10.0 in its own session),-135.5,-2.1 (+3.3 in its own session),,0,,top_eco.rst
top-signoff-3,209ca79 (top-eco-1's database),sf_top,signoff,-277.9,-10660,-6.9,0,0,8334.3,top_eco.rst
top-eco-2,b5b46ce (ECO of top-route-3 again with the don't-use list set),sf_top,eco,-31.6 (+10.0 in its own session),-135.5,-2.1 (+3.1 in its own session),,0,,top_eco.rst
top-timing-4,b5b46ce (signoff --only corners,parasitics,slack,electrical on top-eco-2),sf_top,signoff (timing only),-47.4,-279.9,-5.7,0,,,top_eco.rst
top-eco-3,d5958ba (ECO of top-route-3 with changed nets estimated; six clock leaves split; decaps placed before its router),sf_top,eco,-31.6 (+10.1 in its own session),-135.5,-2.1 (+3.1 in its own session),,0,,top_eco.rst
top-signoff-4,d5958ba (top-eco-3's database; three split clock leaves open),sf_top,signoff,-56.7,-146.6,-2.8,0,0,8352.4,top_eco.rst
top-eco-4,c017387 (ECO of top-route-3; clock edits after the incremental route starts; resistance-aware incremental route; hold to 5 ps),sf_top,eco,-31.6 (+10.1 in its own session),-135.5,-2.1 (+5.1 in its own session),,0,,top_eco.rst
top-signoff-5,c017387 (top-eco-4's database),sf_top,signoff,-45.7,-156.0,+4.6,0,0,8353.7,top_eco.rst
top-eco-5,e443811 (second ECO pass on top-signoff-5's extraction; four attempts),sf_top,eco (second pass),-45.7 (session; stopped by GRT-0703 in setup repair),-156.0,+4.6,,,,top_eco.rst
top-timing-5,b2b9de4 (make top-eco-timing: signoff --only timing on top-eco-4),sf_top,signoff (timing only),-45.7,-156.0,+4.6,,,,top_resize.rst
top-resize-1,b2b9de4 (resizing ECO of top-eco-4: 212 cells resized and 33 buffers added by a plan on top-timing-5's extraction),sf_top,eco (resize),-14.1 (+15.6 in its plan),-77.1,+4.6,,0,,top_resize.rst
top-timing-6,b2b9de4 (signoff --only timing on top-resize-1),sf_top,signoff (timing only),-42.0,-327.3,+4.5,,,,top_resize.rst
top-resize-2,uncommitted (plan only: repair rounds ended on the extraction),sf_top,eco plan,-4.0 (best of four rounds),,+4.6,,,,top_resize.rst
top-resize-3,uncommitted (plan with repeaters on long wires; its second session stopped twice by DRT-1231),sf_top,eco plan,+15.3 (plan on the extraction),0.0,+4.6,,,,top_resize.rst
top-resize-4,uncommitted (plan with repeaters on long wires and new sizes only; its second session stopped by DRT-1231),sf_top,eco plan,+15.1 (plan on the extraction),0.0,+4.6,,,,top_resize.rst
top-resize-5,uncommitted (plan with repeaters only where a row is and legalised in the plan; second session not routed),sf_top,eco plan,-15.0 (second session; -3.7 in its plan),-34.1,+4.6,,,,top_resize.rst
top-resize-6,2e1f5aa (plan whose nets moved within 1 um keep their extraction: 133 cells resized and 8 repeaters; route restarted once on DRT-1231),sf_top,eco (resize),-4.8 (-5.1 in its plan),-4.8,+4.6,,0,,top_resize.rst
top-resize-7,uncommitted (top-resize-6 with a size sweep on the extraction after each round; plan only),sf_top,eco plan,-9.2 (best of three rounds),,+4.6,,,,top_resize.rst
top-signoff-7,2e1f5aa (top-resize-6's database; one slew pin over),sf_top,signoff,-13.6,-13.6,+3.9,0,0,8356.7,top_resize.rst
top-size-1,7c262ce with a sizing plan outside the flow (3 cells of the missing path resized on top-signoff-7's extraction; not in make),sf_top,eco (size),+5.5 (plan and second session),0.0,+3.9,,0,,top_resize.rst
top-timing-7,7c262ce (signoff --only timing on top-size-1),sf_top,signoff (timing only),+5.6,0.0,+3.9,,,,top_resize.rst
top-size-2,6d92466 (make top-size: 3 cells resized and a slew repeater halfway along the scan link's route),sf_top,eco (size),+5.5 (plan and second session),0.0,+3.9,,0,,top_resize.rst
top-signoff-8,a2a1da1 (top-size-2's database; stopped after its timing checks since the pending rows of slack and slew had no miss under them),sf_top,signoff (stopped),+5.3,0.0,+4.0,,,,top_resize.rst
top-signoff-9,eccfaf3 (top-size-2's database),sf_top,signoff,+5.3,0.0,+4.0,0,0,8357.0,top_resize.rst
top-size-3,uncommitted (make top-size's plan with a margin of 15 ps over 100 paths; stopped after 1 h 50 min with fewer than 50 cells tried),sf_top,eco plan,,,,,,,top_resize.rst
bank-eco-7,uncommitted variant eco_current (current ECO on the partition's routed database; route restarted past DRT-1231; 1 M2 marker left),sf_bank,eco,+17.6 (bank-timing-1),0.0,+0.3,,1,,bank_eco_rerun.rst
bank-timing-1,uncommitted (signoff --only timing on bank-eco-7),sf_bank,signoff (timing only),+17.6,0.0,+0.3,,,,bank_eco_rerun.rst
bank-place-8,8395ad7 (rebuild from a clean build folder),sf_bank,place,+7.8,0,,,,,bank_rebuild.rst
bank-cts-5,8395ad7,sf_bank,cts,+11.2,0,,,,,bank_rebuild.rst
bank-grt-5,8395ad7,sf_bank,global route,-0.3,,,0,,,bank_rebuild.rst
bank-timing-2,8395ad7 (signoff --only timing on the routed partition),sf_bank,signoff (timing only),+13.8,0.0,-0.3,,,,bank_rebuild.rst
bank-eco-8,8395ad7 (route restarted once on DRT-1231 at a second scan pin),sf_bank,eco,,,,,0,,bank_rebuild.rst
bank-signoff-6,8395ad7 (bank-eco-8's database),sf_bank,signoff,+37.5,0,+9.6,0,0,4791.4,bank_rebuild.rst
top-route-4,6efead4 (ring node mended; against bank-eco-8's views),sf_top,detailed route,,,,0,0,,ring_reset_response.rst
top-timing-8,6efead4 (signoff --only timing on top-route-4),sf_top,signoff (timing only),-39.3,,-2.6,,,,ring_reset_response.rst
top-eco-6,6efead4 (ECO of top-route-4; stopped in setup repair by GRT-0703),sf_top,eco (stopped),,,,,,,ring_reset_response.rst
top-eco-7,uncommitted as e78e7f3 (ECO of top-route-4 with the setup repair's buffer removal off; route stopped with DRT-1231 at two scan inputs in two sessions; third session lost with the build folder),sf_top,eco (stopped),-9.5 (session),,+5.3 (session),,,,ring_reset_response.rst
bank-eco-9,e78e7f3 (rebuild from an empty build folder; route passed without a retry; hold cells 4114 at 6.26% as bank-eco-8),sf_bank,eco,,,,,,,ring_reset_response.rst
top-place-15,e78e7f3 (rebuild against bank-eco-9's views),sf_top,place,-4.7,,,,,,ring_reset_response.rst
top-cts-11,e78e7f3,sf_top,cts,-105.6 (-7.4 after repair),,-47.2 (+10.0 after repair),,,,ring_reset_response.rst
top-grt-6,e78e7f3 (setup repair bounded to 150 iterations; detailed route started and stopped with the session),sf_top,global route,-51.0 (-4.3 after repair),,-40.6 (+5.1 after repair),0,,,ring_reset_response.rst
top-route-5,e78e7f3 (detailed route of the rebuild; no violation after 21 iterations in 1 h 11 min on 12 threads),sf_top,detailed route,,,,0,0,,ring_reset_response.rst
top-timing-9,e78e7f3 (signoff --only timing on top-route-5; worst slacks, their endpoints and TNS equal to top-timing-8),sf_top,signoff (timing only),-39.3,-772.3,-2.6,,,,ring_reset_response.rst
top-eco-8,e78e7f3 (ECO of top-route-5; first route session stopped with DRT-1231 at a third scan input; retry with it cleared routed to no violation after 18 iterations),sf_top,eco,-9.5 (session),,+5.3 (session),,0,,ring_reset_response.rst
top-timing-10,e78e7f3 (signoff --only timing on top-eco-8; 1 slew pin over at 338.3 ps),sf_top,signoff (timing only),-17.3,-100.6,+3.9,,,,ring_reset_response.rst
top-resize-7,e78e7f3 (resizing plan on top-eco-8; stopped at its slew step with FLW-0979 on the wire from input port req2_data[35]),sf_top,resize (stopped),-17.3 (session),,,,,,ring_reset_response.rst
top-resize-8,3e4d2a0 (resizing plan with repeaters for input-port wires on 12 threads; plan 58 cells resized and 9 buffers; route stopped since the ECO must run again),sf_top,resize (stopped),-4.9 (plan),,,,,,,ring_reset_response.rst
top-eco-9,148a7d4 (ECO of top-route-5 with the clock step at 30 ps on the slow corner; 6 delay buffers out; stopped before its route),sf_top,eco (stopped),-55.1 (session; -68.1 after the clock edits),,+5.3 (session),,,,ring_reset_response.rst
top-eco-10,472757f (ECO of top-route-5 with the clock step on both corners at 45 ps; 4 delay buffers out; its timing run lost with the build folder),sf_top,eco,-36.9 (session; -49.9 after the clock edits),,,,0,,ring_reset_response.rst
bank-eco-10,5d80820 (rebuild from an empty build folder; route passed in its first session; hold cells 4114 at 6.26%),sf_bank,eco,,,,,0,,ring_reset_response.rst
bank-signoff-7,5d80820 (bank-eco-10's database; recorded to runs/signoff.csv),sf_bank,signoff,+37.5,0,+9.6,0,0,4791.4,ring_reset_response.rst
top-place-16,5d80820 (rebuild against bank-eco-10's views),sf_top,place,-4.7,,,,,,ring_reset_response.rst
top-cts-12,5d80820 (tree stage of the rebuild; hold cells 1472 at 1.30% by make check-hold-top on its database),sf_top,cts,-105.6 (-7.4 after repair),,-47.2 (+10.0 after repair),,,,ring_reset_response.rst
top-grt-7,5d80820 (global route of the rebuild; 30 min on 6 threads),sf_top,global route,-51.0 (-4.3 after repair),,-40.6 (+5.1 after repair),0,,,ring_reset_response.rst
top-route-6,5d80820 (detailed route of the rebuild; no violation after 21 iterations in 1 h 4 min on 12 threads; peak memory 43 GB),sf_top,detailed route,,,,0,0,,ring_reset_response.rst
top-timing-11,5d80820 (signoff --only timing on top-route-6; figures of top-timing-9; port register skew 64.2 ps SS and 66.8 ps FF),sf_top,signoff (timing only),-39.3,-772.3,-2.6,,,,ring_reset_response.rst
top-eco-11,5d80820 (ECO of top-route-6 with the clock step; the 4 delay buffers of top-eco-10 out; route seeded with the access-pin list reached no violation),sf_top,eco,-49.9 (session after the clock edits),,-0.9 (session after the clock edits),,0,,ring_reset_response.rst
top-timing-12,5d80820 (signoff --only timing on top-eco-11; clocks check passed; 1 slew pin over at 338.6 ps),sf_top,signoff (timing only),-30.6,-292.0,,,,,ring_reset_response.rst
top-signoff-10,7c874d7 (full make signoff from a clean checkout on the sizing ECO's database; of its figures only setup and the moved records are kept),sf_top,signoff,-25.6,-277.8,,,,,ring_reset_response.rst
top-synth-1,7c874d7 (signoff --only size --record on the top's synthesized netlist; 50397 cells; recorded to runs/signoff.csv),sf_top,synthesis,,,,,,,ring_reset_response.rst
top-grt-8,04ce31e (global route of the chain of 7c874d7 from its tree stage; 53 min on 6 threads),sf_top,global route,-51.0 (-4.3 after repair),,-40.6 (+5.1 after repair),0,,,ring_reset_response.rst
top-route-7,04ce31e (detailed route; no violation after 21 iterations in 59 min on 12 threads; peak memory 44 GB),sf_top,detailed route,,,,0,0,,ring_reset_response.rst
top-timing-13,04ce31e (signoff --only timing on top-route-7; figures of top-timing-11),sf_top,signoff (timing only),-39.3,-772.3,-2.6,,,,ring_reset_response.rst
top-eco-12,7d43f4c (ECO of top-route-7 with the clock step on the port budgets' measure; 3 delay buffers out of the south branch of clock_spine_0_1_1; route ended with one M3 short),sf_top,eco,-36.9 (session; -49.9 after the clock edits),,+5.3 (session),,1,,ring_reset_response.rst
top-timing-14,7d43f4c (signoff --only timing on top-eco-12; clocks check passed with port register skew 46.1 ps; 1 slew pin over at 338.4 ps),sf_top,signoff (timing only),-23.2,-232.7,+3.5,,,,ring_reset_response.rst
top-resize-9,7d43f4c (resizing plan on top-eco-12; -23.2 ps at its start and -30.0 ps after its 20 wire repeaters and legalisation; stopped in its second round),sf_top,resize (stopped),-24.0 (plan round 1),,-0.5 (plan),,,,ring_reset_response.rst
top-resize-10,f04e3bf (resizing plan on top-eco-12 with the repeater check; 9 of 20 wire repeaters taken out; -9.1 ps after its repeaters; plan 51 cells resized and 12 buffers; stopped after writing its plan by a Tcl error from its script being edited during the run; route not run),sf_top,resize (stopped),-9.4 (plan),,-0.5 (plan),,,,ring_reset_response.rst
bank-timing-3,a453f87 (signoff --only timing on the partition rebuilt from an empty build folder; figures of bank-timing-2),sf_bank,signoff (timing only),+13.8,0.0,-0.3,,,,ring_reset_response.rst
bank-eco-11,a453f87 (rebuild from an empty build folder; route reached no violation),sf_bank,eco,,,,,0,,ring_reset_response.rst
top-place-17,a453f87 (rebuild against bank-eco-11's views),sf_top,place,-4.7,,,,,,ring_reset_response.rst
top-cts-13,a453f87 (tree stage of the rebuild; figures of top-cts-12; one balance buffer left a gap of -38.7 ps; its global route was stopped for the balance rule),sf_top,cts,-105.6 (-7.4 after repair),,-47.2 (+10.0 after repair),,,,ring_reset_response.rst
top-cts-14,9fc054b (tree stage with the balance rule; no balance buffer and a gap of +12.8 ps; 1466 hold buffers; 67 min on 6 threads),sf_top,cts,-65.2 (+10.3 after repair),,-49.8 (+10.0 after repair),,,,ring_reset_response.rst
top-grt-9,9fc054b (global route of top-cts-14; 39 min on 6 threads),sf_top,global route,-48.4 (+0.3 after repair),,-40.7 (+5.0 after repair),0,,,ring_reset_response.rst
top-route-8,9fc054b (detailed route of top-grt-9; no violation after 23 iterations in 36 min on 12 threads; wire 738770 um; peak memory 41 GB),sf_top,detailed route,,,,0,0,,ring_reset_response.rst
top-timing-15,9fc054b (signoff --only timing on top-route-8; port register skew 55.5 ps SS 59.8 ps TT 62.7 ps FF on the south branch of clock_spine_1_0_1; 18 slew pins over at 394.4 ps),sf_top,signoff (timing only),-3.2,-7.3,-0.1,,,,ring_reset_response.rst
top-eco-13,41d43d6 (ECO of top-route-8; clock step took 1 delay buffer out of the south branch of clock_spine_0_1_1 and placed 5 on edge branches short of setup; stopped with the session before its repairs ended),sf_top,eco (stopped),,,,,,,ring_reset_response.rst
