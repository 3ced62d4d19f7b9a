# Samphire-SF

Samphire-SF is a page-classifying snoop filter for a 128-core server processor, built on the ASAP7 kit at 1.0 GHz. Each of the chip's eight copies of the block `sf_top` tracks the pages of one eighth of physical memory and answers every request from its four mesh stops with one decision: suppress the snoop, send it to the page's owner, or broadcast it. The block is built at two levels. The partition `sf_bank` holds one bank of 2,048 page entries in four 256x64 tag RAMs and a 64x64 LRU RAM, and is hardened once and placed eight times in `sf_top`, which holds the port FIFOs, page hash, crossbars and the register ring.

![sf_top routed](doc/images/sf_top_final.png)

The picture is the top's signed-off database after its sizing ECO (top-size-2, made by `make top-image` at eccfaf3), with the eight partitions in two rows, the top's own logic and the crossbars in the spine between them, and the mesh ports' wires crossing the partitions on M7 to the north and south edges. Supply layers are hidden. The placed top and the placed partition are in `doc/images/sf_top_place.png` and `doc/images/sf_bank_place.png`, and the signed-off partition (bank-signoff-6, made by `make bank-image-final`) in `doc/images/sf_bank_final.png`.

## Status

The partition is signed off at this commit: rebuilt from an empty build folder at 5d80820 (bank-eco-10), it gave SIGNOFF PASS in bank-signoff-7 with the figures of bank-signoff-6 (`runs/bank_rebuild.rst`, `runs/ring_reset_response.rst`). The top is not signed off at this commit. Its last sign-off, SIGNOFF PASS in top-signoff-9, was of a database (top-size-2) built from the ring node before its mesh-reset mend (bd9f8b8, `runs/ring_reset_response.rst`), and no layout of the current RTL has been signed off. A full `make signoff` from a clean checkout at 7c874d7 left the current RTL's top at -25.6 ps setup on 33 endpoints in the functional mode at the slow corner, after all three ECOs, and that miss stands in `signoff/pending` with its figure. Up to 7d43f4c the tree stage kept a latency balance buffer that left the top's registers about 38 ps before the partitions' mean register latency, and the ECO's database there misses by 23.2 ps on 27 endpoints (top-timing-14), most of them on paths from the partitions' outputs. Since 9fc054b the tree stage takes out a balance buffer that widens that gap, and the top rebuilt with it reads +10.3 ps of setup after its tree stage and +0.3 ps after its global route (top-cts-14, top-grt-9, estimates), and routes to no violation (top-route-8). On sign-off's extraction that routed top misses setup by 3.2 ps on 5 endpoints and hold by 0.1 ps on one, two port registers come 62.7 ps after the mean at FF, and 18 pins are over the slew limit (top-timing-15), all before its ECO. Its ECOs and its sign-off have not been completed. Flat timing of top-size-2 missed by 0.04 ps on one path, and wire-delay correlation is missed at both levels. The release is not made.

| level | verdict | run | database |
|---|---|---|---|
| `sf_bank` | SIGNOFF PASS | bank-signoff-7 (5d80820) | bank-eco-10 (5d80820) |
| `sf_top` | not signed off at this commit; SIGNOFF PASS (29 checks) on the earlier ring node | top-signoff-9 (eccfaf3) | top-size-2 (6d92466) |

The top of the third pass was built from synthesis against the signed-off partition's final views (`runs/top_route_4.rst`), routed with no violation (top-route-3) and repaired by an ECO on sign-off's own extraction (`runs/top_eco.rst`). The ECO's database (top-eco-4) missed setup by 45.7 ps and slew by 16 ps on one pin (top-signoff-5). A resizing ECO then plans new sizes and repeaters on that database's extraction with no route kept up to date, makes them on the routed database and routes them again (`runs/top_resize.rst`). Its plan places repeaters only where a row lies near halfway along a long wire, legalises its cells as the route session will, and keeps the extraction of nets that legalisation barely moves, so that it reads what the route session reads. Its database (top-resize-6) failed its full sign-off (top-signoff-7) on one setup endpoint, by 13.6 ps, and on one slew pin, 336.8 ps against 320 ps. The sizing ECO (`make top-size`) then tries larger drives cell by cell on that database's extraction and places a repeater halfway along the routed wire of a pin over the slew limit. Its database (top-size-2) passes every check of its full sign-off (top-signoff-9): setup +5.3 ps, hold +4.0 ps, no slew pin over, and DRC, LVS, routing, clocks, IR drop, equivalence, gate-level runs and mutants.

| target | specification | measured | run and commit |
|---|---|---|---|
| clk_mesh at SS, 0.63 V, 100 C | 1.0 GHz, setup and hold slack not negative | partition: setup +37.5 ps, hold +9.6 ps (estimates) | bank-signoff-7 |
| | | top: setup +5.3 ps, hold +4.0 ps (estimates); -13.6 ps after the resizing ECO, -45.7 ps after the ECO and -31.6 ps on the routed top before it; current RTL: -3.2 ps on 5 endpoints on the routed top with the balance rule of 9fc054b, its ECOs not yet run; -23.2 ps on 27 endpoints after the ECO at 7d43f4c; -25.6 ps on 33 endpoints after every ECO of 7c874d7; -39.3 ps on the routed top (estimates) | top-signoff-9 (eccfaf3), top-signoff-7, top-signoff-5, top-timing-3; top-timing-15 (9fc054b), top-timing-14 (7d43f4c), top-signoff-10 (full make signoff at 7c874d7), top-timing-13 |
| clk_ring 100 MHz, scan shift 100 MHz | met in every mode | included in the slack figures above (estimates), shift mode at both levels | bank-signoff-7, top-signoff-9 |
| uncertainty, port budgets | setup 30 ps, hold 8 ps; mesh 450 ps in and 400 ps out; ring 5 ns | held by the sign-off command's sdc check at both levels | bank-signoff-7, top-signoff-9 |
| clock insertion and skew | at most 595 ps and 100 ps through the hierarchy | partition alone 259.7 ps and 58.2 ps; through the hierarchy on the top 563.4 ps and 83.8 ps at SS (68.5 ps FF, 73.1 ps TT), against 581.2 ps and 100.4 ps before the ECO | bank-signoff-4, top-size-2 (make check-clock-top) |
| port registers near their mean arrival | within 50 ps (sign-off's clocks check) | 32.7 ps SS, 39.4 ps TT, 43.7 ps FF | top-signoff-9 |
| clock slew | at most 60 ps at TT (sign-off's clocks check) | 47.4 ps, no pin over | top-signoff-9 |
| request to decision, uncontended | at most 8 cycles | 8 | bench latency, bank-signoff-7 and top-signoff-9 |
| throughput, working set that fits | at least 3.6 requests a cycle | 3.72 | bench workload, bank-signoff-7 and top-signoff-9 |
| miss-heavy throughput | reported, no target | 1.569 | bench victims, top-signoff-9 |
| partition utilization | 52% | 52.33% placed | bank-place-7 (make check-utilization) |
| channels | at most 12 um | 11.664 um | top-route-3 (make check-channels) |
| outline | 2:1, at most 14,400 um2 (partition) and 164,000 um2 (top) | partition 129.6 by 110.43 um (14,311.7 um2); top 569.808 by 285.120 um (162,464 um2) | bank-signoff-7, top-signoff-9 |
| SLVT share of cells | at most 35% | partition 29.58%, top 24.80% | bank-signoff-4, top-size-2 (make check-slvt-top) |
| hold buffers | under 8% of cell area | partition 6.26% (4,114 cells, 177 of the hold-buffer list); top-size-2 1.48% counted by repair_timing's names only, its database lost before it was counted with the list; the current RTL's top 1.30% after its tree stage (1,472 cells, 15 of the list), its final database not yet counted | bank-eco-10 (make check-hold-bank), top-size-2, top-cts-12 (make check-hold-top on its database) |
| static IR drop | 3% a rail, shared 1% partition and 2% top | partition 0.542%; top 1.41% VDD and 1.45% VSS | bank-signoff-7, top-signoff-9 |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels | bank-signoff-7, top-signoff-9 |
| scan shift simulation | every chain flushed | 4 chains of the partition; 9 chains of the top (7,184 or 7,185 mesh registers, 133 ring registers) | bank-signoff-1, top-size-2 (make check-scan-top) |
| four-state reset | no control output unknown after reset | pass | make check-reset in CI |
| coverage and mutants | 90% of lines and branches; 85% of 30 mutants, 70% of 20 in control | lines 100% at both levels, branches 99.2% (top) and 100%; mutants 28 of 30 and 17 of 20 (top), 30 of 30 and 18 of 20 (partition) | top-signoff-9, bank-signoff-7 |
| RC correlation | global-route wire delay within 10% median error of extraction | partition 33.6% over 30,567 nets (13.4% over nets of 10 ps and more); top 29.9% over 55,676 nets (18.8%) | bank-route-4, top-route-3 (a0b3cdf, make check-rc-top) |
| stage margins | drop to sign-off within each stage's margin | margins 0, 10 and 0 ps; partition -29.7, -26.3 and -37.8 ps; top -7.6, +6.0 and -3.6 ps (estimates), within every margin after the top's three ECOs | bank-signoff-6, top-signoff-9 (make check-margins), `runs/stage_margins.rst` |
| cells (plan) | about 26,000 a partition and 16,000 at the top | 26,399 and 50,397 after synthesis (48,781 for top-size-2) | bank-signoff-7, top-synth-1 (7c874d7) |

Every figure of the top in this table is of top-size-2, built from the ring node before its mesh-reset mend, unless a run of the current RTL is named. The SRAMs have only a typical timing view, so their delays take a 10% derate at every corner, and every slack, slack drop and flat-timing figure here rests on that view and is an estimate (Samphire-SF specification, Clocks and modes). `runs/runs.csv` lists every run and `runs/*.rst` records the runs that decided something. Sign-off's own figures of the last full run at each level are in `runs/signoff.csv` (bank-signoff-7 and top-signoff-9), except the top's synthesized cell count, recorded again from the size check on the current RTL's synthesis (top-synth-1).

## Open items

- The stage margins rest on one run at each level, so their spread is unknown. `make check-margins` passes at both levels, but at the top only because its three ECOs after the detailed route gained 36.9 ps on the extraction of the routed top; against that extraction its stages read 29 to 43 ps better, over every margin, and the top's own margins are not yet derived (`runs/stage_margins.rst`).
- Wire delay at global route reads 33.6% (partition) and 29.9% (top) median error over every signal net, against 10%. Three fits missed: the estimate joins each pin to its gcell centre on M2, and the many short nets read about 1.3 times their extracted delay (`runs/rc_fit.rst`). Nets of 10 ps and more read 13.4% and 18.8%.
- Flat timing of the whole block (`make check-flat-top`) on the signed-off database (top-size-2) fails by an estimated 0.04 ps on one endpoint in the functional mode at the slow corner, `u_bank0/dec_valid` to `g_snoop[3].u_snoop/snoop_data[32]`, the path that the sizing ECO repaired. The top's own sign-off reads that path at an estimated +7.8 ps, since the partition's timing view gives `dec_valid` 4.3 ps early and the wire to the top's first buffer 3.5 ps short. The sizing ECO tries only paths within 5 ps on the top's own timing, so it left this one. The other five sessions pass, with an estimated hold of +4.0 ps or more (`runs/top_resize.rst`).
- The top is not signed off with the current RTL. The ring node's mesh-reset mend (bd9f8b8) came after top-size-2, and that database, its sign-off and its hold-cell count with the hold-buffer list are not of this RTL. Rebuilt at the current RTL, the top routes to no violation (top-route-7, setup -39.3 ps on 89 endpoints, estimates), with the port registers of the south edge branch of `clock_spine_0_1_1` 64.2 ps (SS) and 66.8 ps (FF) after the mean clock arrival, against 50 ps. The global route takes no M7 wire over a partition, so that branch's wire runs 244 um round its partition for 135 um, which the tree stage's placement estimate does not see. The ECO's clock step takes delay buffers out of such a branch while its latest register is more than 48 ps after the mean, read as the port budgets read it. At 7d43f4c it took three out of that branch alone, the clocks check passed with 46.1 ps, and the ECO's database misses setup by 23.2 ps on 27 endpoints, all but one from the decision outputs of partitions 0 and 4 (top-timing-14). Its resizing and sizing ECOs were not completed. The full `make signoff` at 7c874d7, whose clock step had also taken a delay buffer out of the north branch, ended at -25.6 ps on 33 endpoints (TNS -277.8 ps), worst from `u_bank4/dec_valid` to `g_decision[1].u_buffer/owed[2]`, a credit count that reads -8.7 ps on the ECO's database. The resizing ECO's wire repeaters made that path slower, since a repeater takes only the failing paths' loads and leaves the others on the wire. Its plan now takes out a repeater that leaves the worst slack through its wire's driver worse, and on the ECO's database it reads -9.1 ps after its repeaters, where it read -30.0 ps (top-resize-10, its route and timing checks not run). The tree stage's latency balance had kept a buffer that took the gap between the top's registers and the partitions' mean register latency from +12.8 to -38.5 ps, since moving the partitions' branches off the trunk's end made the top's registers 27 ps earlier, and the paths from the partitions' outputs lost about 50 ps with it. At 9fc054b such a buffer is taken out again, and the rebuilt top reads +10.3 ps of setup after its tree stage and +0.3 ps after global route (top-cts-14, top-grt-9, estimates). The ECO's clock step now also delays an edge branch whose registers miss setup, within 45 ps of the mean (41d43d6), and has not yet run on a routed database. The rebuilt top routes to no violation (top-route-8) and misses setup by 3.2 ps on 5 endpoints on sign-off's extraction before its ECO (top-timing-15). Its three ECOs, its full sign-off, flat timing, the clock through the hierarchy, scan shift, the hold-cell count and the hand-off views have not run. The miss, and the recorded setup slack and wire length that it moves, stand in `signoff/pending` (`runs/ring_reset_response.rst`).
- The top's own cell count (50,397) is about three times the plan's estimate, within the size check's ceiling of 94,000 (top-synth-1).
- The mutants that survive are written out in `runs/mutants.rst`.
- The release is not made. A `make signoff` from a clean checkout runs every stage of both levels, both sign-off runs and the project's checks one after another. The stage times of this project's runs add up to about 17 hours, longer than one working session. It was run once, at 7c874d7, and failed on the top's setup as above.

## Using it

The project needs these tools, all on the machine's image: the `signoff` command (the project's sign-off, never edited or wrapped), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with pytest. `make model` also needs rumur (Debian package). Make `build/` a link to a cache folder if results should survive a fresh checkout.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: lock, bench with coverage and mutants at both levels, model tests, the four-state reset check, the partition through placement with its checks, and `signoff run --early` on both levels |
| `make signoff` | both levels to GDS with their ECOs, `signoff run` at each level, and the project's own checks (reset, SLVT share, hold buffers, utilization, channels, scan shift, flat timing, insertion and skew through the hierarchy, stage margins, wire-delay correlation), each with its failing case |
| `make bench` | `signoff run --only lock,design,bench,coverage` at both levels |
| `make model` | the two Murphi protocol models (outside CI, about two minutes) |
| `make bank-place`, `make bank-finish`, `make bank-eco` | the partition through placement, to GDS, and the ECO on sign-off's extraction |
| `make bank-abstract` | the partition's LEF and timing views for the top, one session a corner, from the database after the ECO, which every stage of the top reads |
| `make top-place`, `make top-grt`, `make top-finish`, `make top-eco`, `make top-resize`, `make top-size` | the top through placement, through global route, to GDS (detailed route on 12 threads, the other stages on 6), the ECO on sign-off's extraction (10 threads), the resizing ECO on the extraction of the ECO's database, and the sizing ECO on the extraction of the resizing ECO's database (12 threads), whose database is the top's final one |
| `make handoff` | the hand-off views of both levels in `build/handoff` (GDS, LEF, Liberty for each corner, netlist, SPEF and the constraints), each read back by `make handoff-check` in the tool that takes it |
| `make own-checks` | the project's own target checks |
| `make check-margins` | each stage's setup WNS at both levels against the sign-off WNS of the same run, failing where a drop exceeds the stage's margin in `flow/common/stage_margins.mk` |
| `make check-rc-bank`, `make check-rc-top` | wire delay at global route against the final extraction, net by net, with the median error against the specification's 10% |

## Documents

The specification is in `doc/`: the plan with floorplan and clocking (Samphire-SF specification), the interface (Samphire-SF interface), the integration notes, the protocol models and the design review.
