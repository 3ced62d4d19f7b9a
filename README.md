# Samphire-SF

Samphire-SF is a page-classifying snoop filter for a 128-core server processor, built on the ASAP7 kit at 1.0 GHz. Each of the chip's eight copies of the block `sf_top` tracks the pages of one eighth of physical memory and answers every request from its four mesh stops with one decision: suppress the snoop, send it to the page's owner, or broadcast it. The block is built at two levels. The partition `sf_bank` holds one bank of 2,048 page entries in four 256x64 tag RAMs and a 64x64 LRU RAM, and is hardened once and placed eight times in `sf_top`, which holds the port FIFOs, page hash, crossbars and the register ring.

![sf_top placed](doc/images/sf_top_place.png)

The picture is the top after placement (run top-place-1 in `runs/runs.csv`), with the eight partitions in two rows and the top's own cells along the spine between them. The placed partition alone is in `doc/images/sf_bank_place.png`.

## Status

The design is not signed off. Both levels are written at full size and pass the bench with mutants. The partition is placed at 1.0 GHz with positive slack at the slow corner and has been taken through scan stitching, its clock tree and routing to GDS, where sign-off timing misses by 42 ps of setup and 33 ps of hold. The top is placed 70.6 ps short, 20.6 ps outside the 5% allowed at placement. A full `signoff run` at either level is still open.

| target | specification | measured | run |
|---|---|---|---|
| clk_mesh at SS, 0.63 V, 100 C | 1.0 GHz | partition placed at +70.4 ps setup slack (ideal clock) | bank-place-3 |
| | | top placed at -70.6 ps setup slack (ideal clocks) | top-place-1 |
| throughput, working set that fits | at least 3.6 requests a cycle | 3.68 | bench workload at e9a3ed3 |
| request to decision, uncontended | at most 8 cycles | 7 | bench latency at e9a3ed3 |
| miss-heavy throughput | reported, no target | 1.582 | bench victims at e9a3ed3 |
| partition utilization | 52% | 52.3% | bank-place-3 |
| partition cells (plan) | about 26,000 | 26,130 after synthesis | runs/bank_synthesis_depth.rst |
| top cells without partitions (plan) | about 16,000 | 46,780 after synthesis | top-place-1 |
| die outline | 2:1 rectangle, channels at most 12 um | 556.0 x 278.1 um, channels 11.66 um | top-place-1 |
| SLVT share of cells | at most 35% | 28.8% of the routed partition's cells | bank-final-1 |
| clock insertion, skew | at most 595 ps, 100 ps through the hierarchy (200 ps planned in the partition) | partition alone, slow corner: 219 to 358 ps, skew 139 ps | bank-cts-1 |
| hold buffers | under 8% of cell area | 6.0% of the routed partition | bank-final-1 |
| partition sign-off timing | no negative slack | setup -42.0 ps, hold -33.3 ps, 2 router DRC markers | bank-final-1 |
| static IR drop | 3% a rail | not yet measured | |
| RC correlation, stage margins | within 10%, margins held | not yet measured | |

The figures come from the commits and runs named in the last column. `runs/runs.csv` lists every run and `runs/*.rst` records the runs that decided something.

## Open items

- The top's placed timing: the snoop credit overflow flag and the request crossbar into the corner partitions (`runs/top_placement.rst`).
- The partition's clock insertion (over its 200 ps budget), its sign-off setup and hold, clock and data slew, and two M4 spacing markers at the tag RAM pins (`runs/bank_route.rst`).
- The proof of the scan-port exceptions in the functional constraints.
- The top's clock tree, scan stitching and routing, and a full `signoff run` at both levels.
- The top's own cell count is nearly three times the plan's estimate.
- RC fitting, stage margins, IR drop, hand-off views and flat timing.
- Mutants: 28 of 30 caught at the top and 29 of 30 at the partition (`runs/mutants.rst`). One survivor, a pending-table wait bit in a one-cycle window, has no directed test yet.

## Using it

The project needs these tools, all on the machine's image: the `signoff` command (the project's sign-off, never edited or wrapped), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with pytest. `make model` also needs rumur (Debian package). Make `build/` a link to a cache folder if results should survive a fresh checkout.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: lock, bench and mutants at both levels, model tests, the four-state reset check, the partition through placement with its checks, and `signoff run --early` on both levels |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make model` | the two Murphi protocol models (outside CI, about two minutes) |
| `make bank-place`, `make bank-abstract` | the partition through placement, and its abstract for the top |
| `make top-place` | the top through placement, on the partition's abstract |
| `make own-checks` | the project's own target checks |

## Documents

The specification is in `doc/`: the plan with floorplan and clocking (Samphire-SF specification), the interface (Samphire-SF interface), the integration notes, the protocol models and the design review.
