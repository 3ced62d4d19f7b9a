# Samphire-SF

Samphire-SF is a page-classifying snoop filter for a 128-core server processor, built on the ASAP7 kit at 1.0 GHz. Each of the chip's eight copies of the block `sf_top` tracks the pages of one eighth of physical memory and answers every request from its four mesh stops with one decision: suppress the snoop, send it to the page's owner, or broadcast it. The block is built at two levels. The partition `sf_bank` holds one bank of 2,048 page entries in four 256x64 tag RAMs and a 64x64 LRU RAM, and is hardened once and placed eight times in `sf_top`, which holds the port FIFOs, page hash, crossbars and the register ring.

![sf_top routed](doc/images/sf_top_final.png)

The picture is the routed top (run top-route-1 in `runs/runs.csv`, made by `make top-image`), with the eight partitions in two rows, the top's own logic and the crossbars in the spine between them, and the mesh ports' wires crossing the partitions on M7 to the north and south edges. Supply layers are hidden. The placed top and the placed partition are in `doc/images/sf_top_place.png` and `doc/images/sf_bank_place.png`.

## Status

The design is not signed off. Both levels are written at full size and pass the bench with coverage and mutants. The first full pass took both levels to GDS with a full `signoff run` at each (`runs/signoff.rst`, runs bank-signoff-1 and top-signoff-1). Its misses called for RTL changes that are now made: every clock gate in the design takes its enable from registers only (the partition's input queue at 2d33995, the top's decision buffers and port FIFOs at 782010a and c82cb2f), because the gates are clocked about 100 ps ahead of the registers and their enables came from the other level's ports. The RTL is frozen at c82cb2f.

The second pass rebuilt the partition with a request budget of 800 ps outside and 170 ps inside, took it through its ECO and ran `signoff run` in full (bank-signoff-2, `runs/bank_route_3.rst`). It fails on setup (-149.9 ps) and hold (-7.1 ps) at the request pins, both inside that 170 ps, and passes 24 checks, gate-level simulation, LVS, DRC and IR drop among them. The top of the second pass has a clock trunk from the southwest port to the spine's centre, branches of its own for the partition clock pins, and a balance to the partitions' mean register latency (`runs/top_clock_tree.rst`). Its power grid keeps the vias of the spine's edge rows to M7. The first pass's 10.3% IR drop sat on such a row, whose rail had no via along a partition's width. No IR run has been made on the new grid yet. It has been placed and its tree built, but it was not routed in this pass, so the top's sign-off figures below are still the first pass's. Every miss stands in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| clk_mesh at SS, 0.63 V, 100 C | 1.0 GHz | partition: -15.2 ps placed, -46.6 ps after the tree, -19.4 ps at global route, -73.6 ps at sign-off before the ECO, -149.9 ps after it | bank-place-6, bank-cts-3, bank-grt-3, bank-final-3, bank-signoff-2 |
| | | top: placed at +0.4 ps against the routed partition's views, -104.1 ps after the tree before its repair; first pass -432.9 ps at sign-off | top-place-8, top-cts-4, top-signoff-1 |
| throughput, working set that fits | at least 3.6 requests a cycle | 3.68 | bench workload at c82cb2f |
| request to decision, uncontended | at most 8 cycles | 7 | bench latency at c82cb2f |
| miss-heavy throughput | reported, no target | 1.582 | bench victims at c82cb2f |
| coverage | 90% of lines and branches | lines 100% at both levels, branches 99.2% (top) and 100% (partition) | top bench at c82cb2f, bank-signoff-2 |
| partition utilization | 52% | 52.35% placed | bank-place-6 |
| partition cells (plan) | about 26,000 | 26,092 after synthesis | bank-place-6 |
| top cells without partitions (plan) | about 16,000 | 49,404 after synthesis | top-place-8 |
| die outline | 2:1 rectangle, channels at most 12 um | 568.1 x 284.0 um | top-place-8 |
| SLVT share of cells | at most 35% | 28.5% of the partition's final cells, 19.6% of the top's placed cells | bank-signoff-2, top-place-8 |
| hold buffers | under 8% of cell area | 6.22% of the partition's final cell area, none yet at the top (placed, before its hold repair) | bank-signoff-2, top-place-8 |
| clock insertion, skew | at most 595 ps, 100 ps through the hierarchy (200 ps planned in the partition) | partition alone, slow corner: mean register latency 262.9 ps, port-register skew 24.5 ps. Top after its tree: registers at 709.6 ps mean arrival, partition registers at 714.5 ps, over the cap (through-hierarchy check not run) | bank-signoff-2, top-cts-4 |
| scan shift simulation | every chain flushed | 4 chains of the partition, 9 chains of the top (7,007 to 7,008 mesh registers, 133 ring registers) | bank-signoff-1, top-signoff-1 |
| static IR drop | 3% a rail (1% partition, 2% top) | partition 0.565% (VDD), 0.528% (VSS); top 10.3% (VDD) in the first pass | bank-signoff-2, top-signoff-1 |
| RC correlation | global-route wire delay within 10% median error of extraction | partition 27.0% over 29,609 nets, not fitted yet; top not measured | bank-final-3 |
| stage margins | drop to sign-off within each stage's margin | not yet set | |

The figures come from the commits and runs named in the last column. `runs/runs.csv` lists every run and `runs/*.rst` records the runs that decided something. Sign-off's own figures are in `runs/signoff.csv`, the partition's from bank-signoff-2 for slack, electrical limits, power and IR drop.

## Open items

- The partition's request inputs miss timing. With 170 ps inside the partition, `req_valid` misses setup by 149.9 ps into the input queue's tail counter after the ECO, and the request data misses hold by 7.1 ps into the queue slots. The ECO made setup worse, because the 6,727 nets it routed again were not extracted in its session. The budget is to give `req_valid` more than `req_data`, and the ECO to read its own extraction.
- The top of the second pass is to be routed and signed off, with its flat timing and its insertion and skew through the hierarchy. Its registers sit at 710 ps mean clock arrival, over the 595 ps cap, since the tree builder's tree across the spine takes about 480 ps from the trunk's end. The first pass's top misses stand in `signoff/pending` until then.
- Two M4 spacing markers at the lowest read-data pin of the upper tag RAM in each stack, again in this pass.
- Global-route wire delay reads 27% off extraction in the partition. The layer RC is set from the kit's extraction rules and has not been fitted, and the stage margins are not set.
- The partition's clock insertion (about 300 ps at the slow corner) is over its planned 200 ps, which leaves the hierarchy little of the 595 ps cap.
- The top's own cell count (49,404) is about three times the plan's estimate, within the size check's ceiling.
- Mutants: 28 of 30 and 17 of 20 in control at the top, 29 of 30 and 18 of 20 in the partition. The survivors are in `runs/mutants.rst`.

## Using it

The project needs these tools, all on the machine's image: the `signoff` command (the project's sign-off, never edited or wrapped), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with pytest. `make model` also needs rumur (Debian package). Make `build/` a link to a cache folder if results should survive a fresh checkout.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: lock, bench with coverage and mutants at both levels, model tests, the four-state reset check, the partition through placement with its checks, and `signoff run --early` on both levels |
| `make signoff` | both levels to GDS with the partition's ECO, `signoff run` at each level, and the project's own checks (reset, SLVT share, hold buffers, utilization, channels, scan shift, flat timing, insertion and skew through the hierarchy, wire-delay correlation), each with its failing case |
| `make bench` | `signoff run --only lock,design,bench,coverage` at both levels |
| `make model` | the two Murphi protocol models (outside CI, about two minutes) |
| `make bank-place`, `make bank-finish`, `make bank-eco` | the partition through placement, to GDS, and the ECO on sign-off's extraction |
| `make bank-abstract-route`, `make bank-abstract` | the partition's LEF and timing views for the top, one session a corner, from the routed database before the ECO (the top's placement reads these) and after it (the top's tree and later stages) |
| `make top-place`, `make top-finish` | the top through placement and to GDS |
| `make handoff` | the hand-off views of both levels in `build/handoff` (GDS, LEF, Liberty for each corner, netlist, SPEF and the constraints) |
| `make own-checks` | the project's own target checks |
| `make check-rc-bank`, `make check-rc-top` | wire delay at global route against the final extraction, net by net, with the median error against the specification's 10% |

## Documents

The specification is in `doc/`: the plan with floorplan and clocking (Samphire-SF specification), the interface (Samphire-SF interface), the integration notes, the protocol models and the design review.
