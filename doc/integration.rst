Samphire-SF integration notes
=============================

``sf_top`` is a hard block of the 128-core server processor, placed eight
times on the chip. Each copy filters the snoops for one eighth of physical
memory and connects to four mesh stops, the chip's clock spine, the register
ring, the scan controller and the power bumps. These notes give what the chip
must provide to each copy and what it may rely on. The ports, flits, credits,
registers and reset behaviour are specified in the Samphire-SF interface, and
the design behind them in the Samphire-SF specification.

System assumptions
------------------

The block is correct only if the chip keeps these rules. They are also stated
in the Samphire-SF interface, section System assumptions.

* The mesh returns every completion, whatever the state of the credits on
  either link. A flit that carries only a completion needs no credit.
* ``rst_mesh_n`` is asserted only together with the reset of the four mesh
  stops and of every cache whose pages the block tracks.
* A mesh stop returns its snoop credits only after it has received its first
  request credit from the block after reset.
* A read answered with send to owner installs only a clean shared copy at the
  requester, and the owner's dirty data reaches memory before the read's
  completion is returned.
* A request's completion is returned once the requester has installed the
  line and every snoop sent for the request has finished. A flush's
  completion is returned once every named core has invalidated the page's
  lines and written dirty data back to memory.
* The mesh stops' flops on the port paths are clocked at the block's mean
  clock arrival at its port registers, at every corner.

Clocks
------

``clk_mesh`` must come from the end of the chip's clock spine at the block's
southwest corner. The block adds its own insertion from its clock pin to its
registers, at most 595 ps at the slow corner, the specification's limit. The
mesh stops' clocks must be delayed to the mean arrival at the port
registers, because the mesh port budgets count from it. The sign-off
command measured these means on the top's final database (run
top-signoff-9).

========  ==========  ==========  ==========
clock     slow        typical     fast
========  ==========  ==========  ==========
clk_mesh  511.5 ps    411.2 ps    358.1 ps
clk_ring  113.1 ps    86.7 ps     72.9 ps
========  ==========  ==========  ==========

``clk_ring`` runs at 100 MHz and is asynchronous to ``clk_mesh``. The ring
ports have 5 ns each way against the mean ``clk_ring`` arrival at the ring
port registers, so the ring neighbours' clocks need no balancing beyond that
budget. Both clocks must run whenever either reset is asserted.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
     - counted from
   * - ``reqN_*``, ``snpN_*``
     - ``clk_mesh``
     - 450 ps in, 400 ps out
     - the mean clock arrival at the port registers
   * - ``ring_*``
     - ``clk_ring``
     - 5 ns each way
     - the mean clock arrival at the port registers
   * - every port, in ``shift``
     - both, at 10 ns
     - 5 ns each way
     - the mean clock arrival at the port registers

Resets
------

``rst_mesh_n`` and ``rst_ring_n`` may be asserted and released at any time
relative to the clocks, since the block synchronizes their release. Each must
be held for at least the minimum length given in the Samphire-SF interface,
section Reset (32 ns for ``rst_mesh_n``, 30 ns for ``rst_ring_n``). The block
issues its first request credit on each port no later than 280 ``clk_mesh``
cycles after ``rst_mesh_n`` rises, once every bank has cleared its RAMs. Until
then the block ignores requests and completions on the mesh ports and sends
no snoop flit. Since the stops are reset with the block, no completion is
outstanding at that time. In test, with ``scan_mode`` high, the reset pins
reach the registers directly, bypassing the synchronizers.

Outline and pins
----------------

The block's outline is 569.808 by 285.120 um (162,463 um2), a ratio of
1.998, around eight partitions of 129.6 by 110.43 um. Every signal pin is on
the north, south or west edge.

======================  =====  ================================================
edge and place          layer  pins
======================  =====  ================================================
north, over bank 1      M7     ``req0_*``, ``snp0_*``
north, over bank 2      M7     ``req1_*``, ``snp1_*``
south, under bank 5     M7     ``req2_*``, ``snp2_*``
south, under bank 6     M7     ``req3_*``, ``snp3_*``
west, southern half     M4,    ``clk_mesh`` nearest the corner, ``clk_ring``,
                        M6     ``rst_mesh_n``, ``rst_ring_n``, ``ring_*``,
                               ``ring_node_id``, ``scan_*``
east                           none
======================  =====  ================================================

The west pins alternate between M4 and M6 in name order from the south end,
with ``clk_mesh`` on M4. Banks 0 to 3 form the north row and banks 4 to 7 the south row, each from
west to east. Each mesh stop should sit just outside the edge at its own
ports, so that its wires to the block stay short.

Routing layers
--------------

=========  ====================================================================
layers     use inside the block's outline
=========  ====================================================================
M1 to M7   the block's signals and clock. Closed to chip routing.
M8, M9     the block's supply straps only. Tracks between the straps are left
           free for the chip.
=========  ====================================================================

The partitions route M1 to M6 and the top adds M7. The block's LEF obstructs
M1 to M7 over the whole outline and M8 and M9 only over its straps.

Power
-----

The block has one supply, on the nets ``VDD`` and ``VSS``. Its grid has
rails on M1 and M2 and straps on M5 to M9, and its supply pins are its M9
straps, which the chip's bump array on M9 feeds directly. The static IR drop inside the block is at most 3% of
the supply on each rail, 1% inside each partition and 2% in the top, and the
chip's drop up to the bumps comes on top of it. The analysis takes 4 mW for
each tag RAM and 2 mW for each LRU RAM, 144 mW of macro power for the whole
block. The feed points that the block's drop figure assumes are those of the
top's power grid settings, and the chip must provide bumps at those points.
At those points the top's drop is 1.41% on ``VDD`` and 1.45% on ``VSS``
(top-signoff-9), and each partition's 0.542% (bank-signoff-5).

Ring node number
----------------

``ring_node_id`` gives the block's node number on the register ring. It must
be tied to a constant, different for every node on the ring. It is read in
the ``clk_ring`` domain and may change only while ``rst_ring_n`` is asserted.
Register accesses name this number in the flit's node field. The register
map, the flit layout and the error rules are in the Samphire-SF interface,
sections Register ring and Registers.

Scan
----

The block has full scan with nine chains. Chains never mix clock domains, so
no lockup between domains is needed at the chain ends.

=======  ============  =====================================================
chains   clock         registers
=======  ============  =====================================================
0 to 7   ``clk_mesh``  the eight partitions' registers and the top's
                       ``clk_mesh`` registers
8        ``clk_ring``  the ring node and the ring side of the crossing
=======  ============  =====================================================

===========  ===========  =============  ==============================================
state        ``scan_en``  ``scan_mode``  clocks
===========  ===========  =============  ==============================================
functional   0            0              ``clk_mesh`` at 1.0 GHz, ``clk_ring`` at 100 MHz
shift        1            1              both at 100 MHz
capture      0            1              one capture pulse
===========  ===========  =============  ==============================================

Chain N of 0 to 7 runs from ``scan_in[N]`` into a top register beside the
pin, through half of a group of the top's registers near partition N, the
partition's four chains and the other half of the group, and ends on a top
register beside ``scan_out[N]``. Each scan port has a buffer of its own at
its pin, so only register-to-register links cross the die. The scan ports of
chains 0 to 7 carry the mesh ports' budgets in the functional mode, since the
scan flop's scan input is timed whatever ``scan_en`` holds.

``scan_en`` is also the test enable of every clock gate, so all gated clocks
run during shift. ``scan_mode`` bypasses the reset synchronizers.

As stitched on the placed top of top-place-14, chains 0 to 7 each hold
7,184 or 7,185 registers, which are 1,023 or 1,024 of the top's and the
partition's 6,161 in its four chains of 1,540 and 1,541. Chain 8 holds the
133 ring registers. A full load takes 7,185 shift cycles.

Hand-off views
--------------

The repository's make builds every view from a clean checkout. The views
of the top's signed-off database (top-size-2, top-signoff-9) and of the
partition's (bank-signoff-5) were built by ``make handoff`` and read back
with no failure (``HANDOFF CHECK PASS``).

==========  ===================================================================
view        contents
==========  ===================================================================
GDS         the whole block, partitions and macros merged
LEF         outline, pins and obstructions
Liberty     the block's timing model at the slow, typical and fast corners, one
            file a corner, written without a driving cell on any port
netlist     Verilog of the top and of ``sf_bank``
SPEF        parasitics of the top and of ``sf_bank``
SDC         the ``func`` and ``shift`` modes
==========  ===================================================================

Read-back of the views
~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` ends with ``make handoff-check``, which reads every view
back into the tool that takes it and fails where one does not read. Each
reading is an OpenROAD session of its own, given the kit's technology LEF,
cell LEF and cell Liberty as the partition's flow lists them. The GDS is read
with the KLayout Python module. Every check prints one line ending in PASS or
FAIL, and the run ends with ``HANDOFF CHECK PASS`` or ``HANDOFF CHECK FAIL``
and exits with 1 on a failure. A view that is missing, or a session that stops
before it reports, fails the checks it would have made. The check reads the
views in ``build/handoff`` unless ``HANDOFF`` names another folder.

==========================  ==========================================  ==============================================
view                        read with                                   checked
==========================  ==========================================  ==============================================
LEF                         the kit's technology and cell LEF           read without a warning, one macro of class
                                                                        BLOCK named for the level, of the size of
                                                                        the die in the level's final database
Liberty, each corner        the LEF above, one corner a session         every signal pin is a LEF pin of the same
                                                                        direction, and the reverse. Every clock pin
                                                                        has setup, hold and clock-to-output arcs.
netlist                     the kit's slow Liberty and the macros'      read and linked without a warning, every
                            views, the kit's RAMs for ``sf_bank`` and   instance with a signal pin has a Liberty cell
                            the hand-off views of ``sf_bank`` for
                            ``sf_top``
SDC, each mode              the netlist above                           read without a warning, no unconstrained
                                                                        endpoint and no register without a clock
SPEF                        the netlist and SDC above                   read without a warning, so every net and pin
                                                                        that it names is in the netlist
``sf_bank`` in ``sf_top``   the hand-off LEF of ``sf_bank`` and its     every ``u_bank`` instance of the top's
                            Liberty at every corner, as the top's flow  netlist links to them, and each of its
                            reads them, with the top's netlist          signal pins is connected
GDS                         KLayout                                     one top cell, named for the level, whose
                                                                        bounding box matches the LEF to 1 nm
==========================  ==========================================  ==============================================

The netlist sessions also print the setup and hold WNS of each mode at the
slow corner. These figures are for information only. The timing of record
reads both levels in one flat session at every corner (``make timing-checks``).
The SDC is read as that flat timing reads it, with the test enable of every
clock gate held low, because OpenSTA's model of the kit's clock gate passes
no clock edge while it is high. The warnings that this hold gives on those
pins in the ``shift`` mode are not counted.

``write_timing_model`` gives the supply nets ``VDD`` and ``VSS`` as plain
input pins of each Liberty view, with no ``pg_pin`` group. The check matches
them by name to the LEF's supply pins and does not count them as signal pins.
A tool that takes supply pins only from ``pg_pin`` groups will see two extra
inputs on each view.

Some properties are not read back. The GDS is checked only for its top cell
and outline. It is not merged with the kit's cell layouts, compared with the
LEF's pins or checked for DRC and LVS here, which sign-off does. The SPEF is
read and matched to the netlist, but its parasitics are not compared with
another extraction. The arcs of each Liberty view are counted, not compared
with the flat timing of the level.

``make handoff-check-fault`` gives the check a copy of the partition's LEF in
which one pin is renamed, written at test time from the real view. It passes
only when the check exits with 1 and both the partition's pin comparison and
the top's link of its partitions fail.
