# Samphire-SF

Samphire-SF is a page-classifying snoop filter for a 128-core server processor, built on the ASAP7 kit at 1.0 GHz. Each of the chip's eight copies of the block `sf_top` tracks the pages of one eighth of physical memory and answers every request from its four mesh stops with one decision: suppress the snoop, send it to the page's owner, or broadcast it. The block is built at two levels. The partition `sf_bank` holds one bank of 2,048 page entries in four 256x64 tag RAMs and a 64x64 LRU RAM, and is hardened once and placed eight times in `sf_top`, which holds the port FIFOs, page hash, crossbars and the register ring.

![sf_top routed](doc/images/sf_top_final.png)

The picture is the routed top of the second pass (run top-route-2 in `runs/runs.csv`, made by `make top-image` at b71d8b5), with the eight partitions in two rows, the top's own logic and the crossbars in the spine between them, and the mesh ports' wires crossing the partitions on M7 to the north and south edges. Supply layers are hidden. The placed top and the placed partition are in `doc/images/sf_top_place.png` and `doc/images/sf_bank_place.png`, and the routed partition of the third pass (bank-signoff-5, made by `make bank-image-final`) in `doc/images/sf_bank_final.png`.

## Status

The design is not signed off at the top. Both levels are written at full size and pass the bench with coverage and mutants. The first full pass took both levels to GDS with a full `signoff run` at each (`runs/signoff.rst`, runs bank-signoff-1 and top-signoff-1). Its misses called for RTL changes that are now made: every clock gate in the design takes its enable from registers only (the partition's input queue at 2d33995, the top's decision buffers and port FIFOs at 782010a and c82cb2f), because the gates are clocked about 100 ps ahead of the registers and their enables came from the other level's ports. The RTL was frozen at c82cb2f, and changed after freeze where the third pass's reports named the cause (98c91f7 at the top, 6ffa2c0 in the partition).

The second pass took both levels to GDS again with a full `signoff run` at each (bank-signoff-3 and top-signoff-2, `runs/bank_route_3.rst` and `runs/top_route_2.rst`). The third pass (`runs/bank_route_4.rst` and `runs/top_route_3.rst`) changed the microarchitecture where the second pass's reports called for it. The top's cycle 1 missed by 263.2 ps at the partitions' request pins (top-signoff-2), so each bank's request is now registered at the spine and crosses the wire in the next cycle (98c91f7); the uncontended latency is 8 cycles, at the bound, and the bench gives 3.72 requests a cycle. The partition copies its page key four times for the pending compares, repairs the request inputs' hold at the capture side, leaves a gap in each tag RAM stack, and builds its tree from SLVT buffers. Both flows read a layer RC fitted to extraction (`runs/rc_fit.rst`). The top's grid (`runs/top_grid.rst`) and clock tree (`runs/top_clock_tree_2.rst`) were redesigned from the floorplan.

The partition of the third pass is signed off: its `signoff run` gives SIGNOFF PASS (bank-signoff-5, on the database of 10adc3e with the stale pending rows removed at a6b896b), with setup +37.3 ps and hold +9.4 ps at every corner, no slew miss, DRC, LVS, IR drop 0.542%, mutants, gate-level runs and equivalence. Its own checks pass too (flat timing, clock 259.7 ps insertion and 58.2 ps skew alone, SLVT 29.58%, hold buffers 6.26%, utilization 52.33%), except the wire-delay correlation.

The top of the third pass was placed at 2e31258 (top-place-12) and taken through the new tree and global route (top-cts-8, top-grt-3) against views of the partition's placement and tree stages. It has since been built again from synthesis against the signed-off partition's final views at every stage (`runs/top_route_4.rst`): placed at -2.3 ps with ideal clocks (top-place-14), with its tree at +11.3 ps of setup and +9.1 ps of hold after repair (top-cts-10), globally routed with no overflow at +1.7 ps of setup and +5.0 ps of hold after repair (top-grt-5), and routed in detail with no violation (top-route-3, flow of a0b3cdf). The top has not been signed off in this pass, so the top's sign-off figures below are still the second pass's.

| target | specification | measured | run |
|---|---|---|---|
| clk_mesh at SS, 0.63 V, 100 C | 1.0 GHz | partition: +7.8 ps placed, +11.2 ps after the tree, -0.3 ps at global route, +37.3 ps setup and +9.4 ps hold at sign-off after the ECO | bank-place-7, bank-cts-4, bank-grt-4, bank-signoff-4 |
| | | top on the signed-off partition: -2.3 ps placed with ideal clocks, -66.7 ps after the tree and +11.3 ps (hold +9.1 ps) once repaired, -104.9 ps at global route before repair and +1.7 ps (hold +5.0 ps) after it, -31.6 ps setup (22 endpoints) and -2.1 ps hold in the routed top's sign-off timing; second pass -263.2 ps at sign-off | top-place-14, top-cts-10, top-grt-5, top-timing-3, top-signoff-2 |
| throughput, working set that fits | at least 3.6 requests a cycle | 3.72 | bench workload at 98c91f7 and bank-signoff-4 |
| request to decision, uncontended | at most 8 cycles | 8 | bench latency at 98c91f7 and bank-signoff-4 |
| miss-heavy throughput | reported, no target | 1.569 | bench victims at 98c91f7 |
| coverage | 90% of lines and branches | lines 100% at both levels, branches 99.2% (top) and 100% (partition) | top bench at 98c91f7, bank-signoff-4 |
| partition utilization | 52% | 52.33% placed | bank-place-7 |
| partition cells (plan) | about 26,000 | 26,399 after synthesis | bank-signoff-4 |
| top cells without partitions (plan) | about 16,000 | 48,789 after synthesis | top-place-12 |
| die outline | 2:1 rectangle, channels at most 12 um, at most 14,400 um2 (partition) and 164,000 um2 (top) | partition 129.6 x 110.43 um (14,311.7 um2); top 569.808 x 285.120 um (162,463 um2), widest channel 11.664 um | bank-signoff-4, top-place-12, top-route-3 |
| SLVT share of cells | at most 35% | 29.58% of the partition's final cells, 24.61% of the top's | bank-signoff-4, top-route-3 |
| hold buffers | under 8% of cell area | 6.26% of the partition's final cell area, 1.46% of the top's | bank-signoff-4, top-route-3 |
| clock insertion, skew | at most 595 ps, 100 ps through the hierarchy (200 ps planned in the partition) | partition alone at SS: insertion 259.7 ps, skew 58.2 ps. Through the hierarchy on the routed top: insertion 581.2 ps and skew 100.4 ps at SS (0.4 ps over), 88.6 ps at FF and 92.1 ps at TT; the second pass read 683.7 ps and 171.6 ps | bank-signoff-4, top-route-3 (make check-clock-top), top-route-2 |
| scan shift simulation | every chain flushed | 4 chains of the partition, 9 chains of the top (7,007 to 7,008 mesh registers, 133 ring registers) | bank-signoff-1, top-route-2 |
| static IR drop | 3% a rail (1% partition, 2% top) | partition 0.542%; top 2.15% (VDD) and 2.68% (VSS) on the second pass's grid, which the new grid estimates at 0.96% and 1.36% | bank-signoff-4, top-signoff-2, runs/top_grid.rst |
| RC correlation | global-route wire delay within 10% median error of extraction, over every signal net | partition 33.6% over 30,567 nets (13.4% over nets of 10 ps and more) with the fitted RC; top 30.9% over 59,047 nets (20.5%) | bank-route-4, top-route-2 |
| stage margins | drop to sign-off within each stage's margin | margins of 0, 10 and 0 ps at placement, tree and global route; the partition's drops are -29.5, -26.1 and -37.6 ps; the top's are +29.3, +42.9 and +33.3 ps against its timing-only sign-off run, over the margins | bank-signoff-5, top-timing-3, `runs/stage_margins.rst` |

The figures come from the commits and runs named in the last column. `runs/runs.csv` lists every run and `runs/*.rst` records the runs that decided something. Sign-off's own figures are in `runs/signoff.csv`, the partition's from bank-signoff-3 for slack, electrical limits, power and IR drop.

## Open items

- The top on the signed-off partition (`runs/top_route_4.rst`) is routed with no router violation (top-route-3) but not yet signed off. The sign-off command's timing checks alone (top-timing-3) read setup -31.6 ps on 22 endpoints, hold -2.1 ps on one and 28 pins over the slew limit, against -263.2 ps, -30.1 ps and 243 in the second pass; the worst paths end at snoop output registers on the edge clock branches. Through the hierarchy its clock reads 581.2 ps of insertion and 100.4 ps of skew at the slow corner, 0.4 ps over the limit. The other pending rows (IR, grid DRC, clocks, levels) still carry the second pass's figures. Its full `signoff run` with `--record`, flat timing, the clock through the hierarchy, the scan shift simulation and the wire correlation on the routed top are the next runs.
- Global route reads the top's clock branches apart: after the tree stage's +11.3 ps, global route read -104.9 ps before repair, mostly between snoop output registers on the edge branches and the decision buffers that feed them. Repair closed it at global route (+1.7 ps). A trial rebalancing of the branches with the global route's parasitics made both worst slacks worse and is not in the flow.
- The top's setup repair after the tree takes 50 minutes, and its hold repair at the chains' first registers about 12 minutes, on 6 threads.
- The stage margins rest on the partition's third pass alone, where sign-off reads better than every stage. At the top it reads worse: its drops to the timing-only sign-off run are +29.3, +42.9 and +33.3 ps, over the margins of 0, 10 and 0 ps, so the margins must be set again from the top's data.
- Wire delay at global route reads 33.6% (partition) and 30.9% (top) median error over every signal net, against 10%. Three fits missed: the estimate joins each pin to its gcell centre on M2, and the many short nets read about 1.3 times their extracted delay (`runs/rc_fit.rst`). Nets of 10 ps and more read within 13.4% and 20.5%. The top's figure is from the second pass, before its global route became resistance-aware.
- The partition's ECO read its base extraction with 84 request-capture nets empty (a net named like a cell) and placed 101 more hold delay cells than needed; the final database is renamed and signs off.
- The top's own cell count (48,789) is about three times the plan's estimate, within the size check's ceiling of 94,000.
- Mutants: 28 of 30 and 17 of 20 in control at the top, 30 of 30 and 18 of 20 in the partition. The survivors are written out in `runs/mutants.rst`.
- The hand-off views have not been built from the top of this pass, and the release is not made. The read-back check passed on views written by hand from the partition's final database and the second pass's top.

## Using it

The project needs these tools, all on the machine's image: the `signoff` command (the project's sign-off, never edited or wrapped), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with pytest. `make model` also needs rumur (Debian package). Make `build/` a link to a cache folder if results should survive a fresh checkout.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: lock, bench with coverage and mutants at both levels, model tests, the four-state reset check, the partition through placement with its checks, and `signoff run --early` on both levels |
| `make signoff` | both levels to GDS with the partition's ECO, `signoff run` at each level, and the project's own checks (reset, SLVT share, hold buffers, utilization, channels, scan shift, flat timing, insertion and skew through the hierarchy, stage margins, wire-delay correlation), each with its failing case |
| `make bench` | `signoff run --only lock,design,bench,coverage` at both levels |
| `make model` | the two Murphi protocol models (outside CI, about two minutes) |
| `make bank-place`, `make bank-finish`, `make bank-eco` | the partition through placement, to GDS, and the ECO on sign-off's extraction |
| `make bank-abstract` | the partition's LEF and timing views for the top, one session a corner, from the database after the ECO, which every stage of the top reads (`make bank-abstract-route` writes them from the database before the ECO) |
| `make top-place`, `make top-grt`, `make top-finish` | the top through placement, through global route, and to GDS (detailed route on 12 threads, the other stages on 6) |
| `make handoff` | the hand-off views of both levels in `build/handoff` (GDS, LEF, Liberty for each corner, netlist, SPEF and the constraints), each read back by `make handoff-check` in the tool that takes it |
| `make own-checks` | the project's own target checks |
| `make check-margins` | each stage's setup WNS at both levels against the sign-off WNS of the same run, failing where a drop exceeds the stage's margin in `flow/common/stage_margins.mk` |
| `make check-rc-bank`, `make check-rc-top` | wire delay at global route against the final extraction, net by net, with the median error against the specification's 10% |

## Documents

The specification is in `doc/`: the plan with floorplan and clocking (Samphire-SF specification), the interface (Samphire-SF interface), the integration notes, the protocol models and the design review.
