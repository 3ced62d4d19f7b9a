# Samphire-SF

Samphire-SF is a page-classifying snoop filter for a 128-core server processor, built on the ASAP7 kit at 1.0 GHz. Each of the chip's eight copies of the block `sf_top` tracks the pages of one eighth of physical memory and answers every request from its four mesh stops with one decision: suppress the snoop, send it to the page's owner, or broadcast it. The block is built at two levels. The partition `sf_bank` holds one bank of 2,048 page entries in four 256x64 tag RAMs and a 64x64 LRU RAM, and is hardened once and placed eight times in `sf_top`, which holds the port FIFOs, page hash, crossbars and the register ring.

![sf_top routed](doc/images/sf_top_final.png)

The picture is the routed top of the second pass (run top-route-2 in `runs/runs.csv`, made by `make top-image` at b71d8b5), with the eight partitions in two rows, the top's own logic and the crossbars in the spine between them, and the mesh ports' wires crossing the partitions on M7 to the north and south edges. Supply layers are hidden. The placed top and the placed partition are in `doc/images/sf_top_place.png` and `doc/images/sf_bank_place.png`.

## Status

The design is not signed off. Both levels are written at full size and pass the bench with coverage and mutants. The first full pass took both levels to GDS with a full `signoff run` at each (`runs/signoff.rst`, runs bank-signoff-1 and top-signoff-1). Its misses called for RTL changes that are now made: every clock gate in the design takes its enable from registers only (the partition's input queue at 2d33995, the top's decision buffers and port FIFOs at 782010a and c82cb2f), because the gates are clocked about 100 ps ahead of the registers and their enables came from the other level's ports. The RTL is frozen at c82cb2f.

The second pass rebuilt the partition with a request budget of 800 ps outside and 170 ps inside and took it through its ECO. The first ECO's hold repair put a 128 ps delay cell on `req_valid`, which cost 134 ps of setup (bank-signoff-2). The rerun ECO leaves the request inputs out of its own hold repair, and its full `signoff run` (bank-signoff-3, b6c1387, `runs/bank_route_3.rst`) misses setup by 54.5 ps from the request register into the pending entries, and hold by 7.3 ps on the request data. It passes 24 checks, gate-level simulation, LVS, DRC and IR drop among them.

The top of the second pass was placed at c82cb2f and routed to GDS at 73280ab and b71d8b5 (`runs/top_route_2.rst`). Its clock runs on an SLVT trunk from the southwest port to the spine's centre, with branches of its own for the partition clock pins and a balance to the partitions' mean register latency. Setup is repaired at placement only, since the misses after the tree sit at the partitions' request pins, where the top's cycle-1 logic is longer than its 800 ps budget. Its `signoff run` (top-signoff-2) misses setup by 263.2 ps at the partitions' request pins, misses hold by 30.1 ps on mesh inputs at the fast corner and by 438.8 ps in shift mode on the ring to mesh crossing, and misses the slew limit on 243 pins and the top's 2% IR share at 2.15% (VDD) and 2.68% (VSS). Macros, LVS, routing, gate-level simulation and equivalence pass. Its mutants pass. Its DRC fails on 48,183 V6 spacing markers in the grid's M6 to M7 via arrays and on 568 strap width markers, which stock blocks do not have. Flat timing across both levels reads -316.3 ps of setup, and the clock through the hierarchy reaches 683.7 ps at the top's port input registers, over the 595 ps cap, with 171.6 ps of skew. Every miss stands in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| clk_mesh at SS, 0.63 V, 100 C | 1.0 GHz | partition: -15.2 ps placed, -46.6 ps after the tree, -19.4 ps at global route, -73.6 ps at sign-off before the ECO, -54.5 ps after it | bank-place-6, bank-cts-3, bank-grt-3, bank-final-3, bank-signoff-3 |
| | | top: placed at +0.4 ps with ideal clocks, -233.6 ps after the tree, -273.9 ps at global route, -263.2 ps at sign-off | top-place-8, top-cts-5, top-grt-2, top-signoff-2 |
| throughput, working set that fits | at least 3.6 requests a cycle | 3.68 | bench workload at c82cb2f |
| request to decision, uncontended | at most 8 cycles | 7 | bench latency at c82cb2f |
| miss-heavy throughput | reported, no target | 1.582 | bench victims at c82cb2f |
| coverage | 90% of lines and branches | lines 100% at both levels, branches 99.2% (top) and 100% (partition) | top bench at c82cb2f, bank-signoff-3 |
| partition utilization | 52% | 52.35% placed | bank-place-6 |
| partition cells (plan) | about 26,000 | 26,092 after synthesis | bank-place-6 |
| top cells without partitions (plan) | about 16,000 | 49,404 after synthesis | top-place-8 |
| die outline | 2:1 rectangle, channels at most 12 um | 568.1 x 284.0 um, widest channel 11.664 um | top-route-2 |
| SLVT share of cells | at most 35% | 28.54% of the partition's final cells, 18.66% of the top's | bank-signoff-3, top-route-2 |
| hold buffers | under 8% of cell area | 6.22% of the partition's final cell area, 5.11% of the top's | bank-signoff-3, top-route-2 |
| clock insertion, skew | at most 595 ps, 100 ps through the hierarchy (200 ps planned in the partition) | partition alone at SS: insertion 294.2 ps, skew 65.0 ps. Through the hierarchy at SS: insertion 683.7 ps at the top's port input registers, partitions' registers and RAMs up to 590.5 ps, skew 171.6 ps (153.3 ps at FF) | bank-signoff-3, top-route-2 |
| scan shift simulation | every chain flushed | 4 chains of the partition, 9 chains of the top (7,007 to 7,008 mesh registers, 133 ring registers) | bank-signoff-1, top-route-2 |
| static IR drop | 3% a rail (1% partition, 2% top) | partition 0.565% (VDD), 0.528% (VSS); top 2.15% (VDD), 2.68% (VSS), from 10.3% in the first pass | bank-signoff-3, top-signoff-2 |
| RC correlation | global-route wire delay within 10% median error of extraction | partition 27.0% over 29,609 nets (median signed error -0.3%; nets over 1 ps read about 0.72 of extraction), not fitted yet; top 28.4% over 57,945 nets (median signed error -7.2%) | bank-final-3, top-route-2 |
| stage margins | drop to sign-off within each stage's margin | not yet set | |

The figures come from the commits and runs named in the last column. `runs/runs.csv` lists every run and `runs/*.rst` records the runs that decided something. Sign-off's own figures are in `runs/signoff.csv`, the partition's from bank-signoff-3 for slack, electrical limits, power and IR drop.

## Open items

- The top's DRC fails in its power grid: 48,183 V6 spacing markers in the M6 to M7 via arrays and 568 width markers on M4, M6 and M7 straps (top-signoff-2). The edge rows' new connection to M7 needs a wider cut pitch.
- The top misses setup at the partitions' request pins by 263.2 ps (flat timing -316.3 ps). The path from a port FIFO through an arbiter and the request crossbar takes about 870 ps of the 800 ps that the request budget gives the top's cycle 1. Setup repair after the tree was left out, since it ran about 40 s an iteration. The path needs a shorter crossbar or a retimed grant.
- The top's clock reaches 683.7 ps at its port input registers at the slow corner, over the 595 ps cap, with 171.6 ps of skew through the hierarchy. The trunk reaches the spine's centre in about 200 ps, and the tree builder's H-tree below it takes about 350 ps. The partitions' registers are within the cap.
- The top's shift constraints time the ring to mesh crossing with both clocks in phase and carry none of the functional constraints' crossing exceptions, which leaves 438.8 ps of shift-mode hold misses at the synchronizers' inputs. Hold also misses by 30.1 ps at the fast corner on mesh inputs into the port input registers.
- 243 pins of the top are over the slew limit at the slow corner, most in the request crossbar, and the top's IR drop (2.15% VDD, 2.68% VSS) sits over the partitions, above the top's 2% share.
- The partition misses setup by 54.5 ps from the request register into the 43 pending entries, whose broadcast net reaches the far entries at 249 ps of slew, and hold by 7.3 ps on the request data, which met hold before the ECO. Two M4 spacing markers remain at the lowest read-data pin of the upper tag RAM in each stack.
- Global-route wire delay reads 27.0% (partition) and 28.4% (top) off extraction. The median signed error is small, but nets over 1 ps read about 0.72 of their extracted delay. The layer RC has not been fitted, and the stage margins are not set.
- The partition's clock insertion (294.2 ps at the slow corner alone) is over its planned 200 ps.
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
