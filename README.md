# Samphire-SF

Samphire-SF is a page-classifying snoop filter for a 128-core server processor, built on the ASAP7 kit at 1.0 GHz. Each of the chip's eight copies of the block `sf_top` tracks the pages of one eighth of physical memory and answers every request from its four mesh stops with one decision: suppress the snoop, send it to the page's owner, or broadcast it. The block is built at two levels. The partition `sf_bank` holds one bank of 2,048 page entries in four 256x64 tag RAMs and a 64x64 LRU RAM, and is hardened once and placed eight times in `sf_top`, which holds the port FIFOs, page hash, crossbars and the register ring.

![sf_top routed](doc/images/sf_top_final.png)

The picture is the routed top (run top-route-1 in `runs/runs.csv`, made by `make top-image`), with the eight partitions in two rows, the top's own logic and the crossbars in the spine between them, and the mesh ports' wires crossing the partitions on M7 to the north and south edges. Supply layers are hidden. The placed top and the placed partition are in `doc/images/sf_top_place.png` and `doc/images/sf_bank_place.png`.

## Status

The design is not signed off. Both levels are written at full size, pass the bench with coverage and mutants, and have been taken to GDS with a full `signoff run` at each level (`runs/signoff.rst`, runs bank-signoff-1 and top-signoff-1). The partition fails sign-off on 20.6 ps of setup at its input queue's clock gates, on two router markers at tag RAM pins, and passes every other check, IR drop and LVS among them. The top was routed without timing repair after its clock tree, because the requests into the partitions miss by up to 284 ps once the tree is built: the partition takes them on clock-gate enables whose clock comes 130 ps ahead of its registers. The top's sign-off fails on that setup, on hold, slew, IR drop, and on an outline mismatch between the partition's placed and routed abstracts. The fix for the timing needs an RTL change in the partition's input stage, so the RTL is not frozen yet. Every miss stands in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| clk_mesh at SS, 0.63 V, 100 C | 1.0 GHz | partition placed at -34.6 ps (ideal clock), sign-off setup -20.6 ps after the ECO | bank-place-5, bank-signoff-1 |
| | | top placed at -1.9 ps (ideal clocks), -284 ps after the tree, -432.9 ps at sign-off | top-place-4, top-cts-1, top-signoff-1 |
| throughput, working set that fits | at least 3.6 requests a cycle | 3.68 | bench workload at 697881c |
| request to decision, uncontended | at most 8 cycles | 7 | bench latency at 697881c |
| miss-heavy throughput | reported, no target | 1.582 | bench victims at 697881c |
| coverage | 90% of lines and branches | lines 100% at both levels, branches 99.2% (top) and 100% (partition) | CI at 2125206 |
| partition utilization | 52% | 52.3% placed, 56.6% in the final database | bank-place-5 |
| partition cells (plan) | about 26,000 | 26,130 after synthesis | runs/bank_synthesis_depth.rst |
| top cells without partitions (plan) | about 16,000 | 47,132 after synthesis | top-place-4 |
| die outline | 2:1 rectangle, channels at most 12 um | 568.1 x 284.0 um | top-place-4 |
| SLVT share of cells | at most 35% | 27.5% of the partition's final cells, 23.7% of the top's | bank-signoff-1, top-signoff-1 |
| hold buffers | under 8% of cell area | 6.2% of the partition's final cell area, 0% at the top (no hold repair made) | bank-signoff-1, top-signoff-1 |
| clock insertion, skew | at most 595 ps, 100 ps through the hierarchy (200 ps planned in the partition) | partition alone, slow corner: insertion 301.5 ps, skew 82.5 ps. The top's registers sit at 665 ps mean arrival, over the cap, since the top's tree is balanced to the partitions' largest insertion | bank-signoff-1, top-signoff-1 |
| scan shift simulation | every chain flushed | 4 chains of the partition, 9 chains of the top (7,007 to 7,008 mesh registers, 133 ring registers) | bank-signoff-1, top-signoff-1 |
| static IR drop | 3% a rail (1% partition, 2% top) | partition 0.557%, top 10.3% (VDD) | bank-signoff-1, top-signoff-1 |
| RC correlation, stage margins | within 10%, margins held | not yet measured | |

The figures come from the commits and runs named in the last column. `runs/runs.csv` lists every run and `runs/*.rst` records the runs that decided something. Sign-off's own figures of the last full run are in `runs/signoff.csv`.

## Open items

- The partition's input queue captures requests on clock-gate enables. Its sign-off setup misses there by 20.6 ps, and the top's requests into the partitions miss by 432.9 ps at sign-off (`runs/top_route.rst`). The fix is in the partition's RTL: capture into registers with an enable, and balance the top's tree to the partitions' mean register latency in place of their largest. Timing repair at the top's tree and global route waits for it, and so do the top's hold (219.5 ps functional, 537.6 ps shift) and slew misses.
- The routed partition's abstract LEF is 128.736 by 110.16 um against the 129.168 by 109.89 um outline the top was placed with, which fails the top's macro and LVS checks.
- The top's static IR drop is 10.3% on VDD and 2.7% on VSS against its 2% share.
- Two M4 spacing markers at the lowest read-data pin of the upper tag RAM in each stack (`runs/bank_route_2.rst`).
- The partition's clock insertion (301.5 ps at the slow corner) is over its planned 200 ps.
- The top's flat timing and its insertion and skew through the hierarchy have not been run on the routed top. Each flat session takes about 35 minutes and 24 GB.
- RTL freeze, RC fitting and stage margins, hand-off views.
- The top's own cell count (47,132) is nearly three times the plan's estimate, within the size check's ceiling.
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
