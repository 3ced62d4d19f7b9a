Samphire-SF specification
=========================

Samphire-SF is a page-classifying snoop filter for a 128-core server
processor. The chip holds eight copies of the block ``sf_top``, and each copy
tracks the pages of one eighth of physical memory, chosen by the mesh's page
hash. For every request from its four mesh stops the block returns one
decision: suppress the snoop, send it to the page's owner, or broadcast it.
When a page is reclassified or evicted, the block also sends a flush of the
page's 64 lines. The block is built on ASAP7 and runs at 1.0 GHz at the slow
corner.

What is seen at the ports and registers is specified in the Samphire-SF
interface, which this document does not repeat. Where the two seem to differ,
the interface specification holds. Figures marked as estimates come from the
arithmetic in this document or from a simple simulation of the pipeline. Measured
figures are added beside them with the run that made them.

Structure
---------

The block is built at two levels. ``sf_bank`` holds one bank of the filter
and is hardened once as a partition. ``sf_top`` places it eight times, as
``u_bank0`` to ``u_bank7``, with no parameter override, and holds the logic
that the banks share.

=======================  ========  =============================================
unit                     level     function
=======================  ========  =============================================
port input registers     sf_top    capture each request flit and split off its
                                   completion
port FIFOs               sf_top    8 requests a port, bypassed when empty
page hash                sf_top    bank and set of the page number
issue window, arbiters   sf_top    one request a bank a cycle, from the four
                                   oldest entries of each FIFO
request crossbar         sf_top    four ports to eight banks
request registers        sf_top    one a bank at the spine, ahead of the wire to
                                   the partition
completion lanes         sf_top    one lane from each port to each bank
decision buffers         sf_top    4 decisions a bank, with credits to the bank
decision crossbar        sf_top    eight banks to four snoop ports, snoop credit
                                   counters
register ring node       sf_top    ring node, registers, counters, error log and
                                   the crossing to ``clk_mesh``
reset logic              sf_top    reset synchronizers and each bank's ``rst_n``
input queue              sf_bank   4 requests, with credits to the top
pipeline B1 to B4        sf_bank   admission, RAM read, compare and decision,
                                   write-back
pending table            sf_bank   ``PENDING_DEPTH`` entries of requests and
                                   flushes in flight
tag RAMs                 sf_bank   four ``fakeram_256x64``, ``u_tag0`` to
                                   ``u_tag3``
LRU RAM                  sf_bank   one ``fakeregfile_64x64``, ``u_lru``
output queue             sf_bank   4 decisions or flushes, with credits from the
                                   top
RAM clear                sf_bank   writes every entry and LRU word after
                                   ``rst_n``
=======================  ========  =============================================

Every register is clocked by ``clk_mesh`` except those of the ring node and
its side of the crossing, which are clocked by ``clk_ring``. The field
positions and constants of both levels are those of the package ``sf_pkg``.

Pipeline and latency
--------------------

A request passes through eight registers between the request port and the
snoop port. Cycle 0 is the cycle in which the flit is on the request port.

=====  ===========  ================================================================
cycle  place        work, ending in the named register
=====  ===========  ================================================================
0      top, port    page hash and bank decode, flit captured in the input register,
                    completion split off
1      top, spine   FIFO bypass, issue window, per-bank arbitration and request
                    crossbar, ending in the bank's request register at the spine
2      top, bank    the wire to the bank, ending in the bank's input register
3      bank, B1     pending-table match, hold and admission, ending in the RAMs'
                    address registers
4      bank, B2     tag and LRU RAM read, ending in the RAM data register
5      bank, B3     8-way tag compare, parity check, state decode, decision and
                    victim choice, ending in the result register
6      bank, B4     tag write-back, LRU update, flush entry, ending in the decision
                    register that drives ``dec_data``
7      top, spine   decision crossbar and snoop credit, ending in the snoop output
                    register
=====  ===========  ================================================================

The decision of a request that finds the block idle is on the snoop port in
cycle 8, exactly at the 8-cycle bound that the home agent's snoop timer
assumes. The port FIFO is bypassed when it is empty, and the bank's input
queue passes a request straight to B1 when it is empty. The arriving request
also takes the first free slot of its FIFO's issue window, so a request behind
up to three waiting requests for a held bank issues in the same cycle as into
an empty FIFO. These bypasses, and those of the bank's output queue and the
spine's decision buffer, are needed to meet the bound, and no further register
can be added to the path. A decision that finds another decision of its bank in
the spine's decision buffer is buffered and leaves in cycle 9. It leaves
after the waiting decision where both are of one set, and otherwise their
order is free.

The first design had seven registers and left in cycle 7, with cycle 1 running
from the port FIFO through the crossbar and up to 280 um of spine wire into
the bank. Routed, that cycle needed about 870 ps of its 800 ps at the slow
corner, and the top's sign-off missed setup by 263 ps at the partitions'
request pins (the record of the top's second pass). The request register at
the spine gives the wire a cycle of its own, as the completion lanes already
had, and spends the one cycle of the bound that was left. The registers are
placed between the crossbar and their bank's request pins, so cycle 1 keeps
the window, arbitration and crossbar, about 730 ps of the 797.8 ps routed in
the second pass with the wire after the crossbar taken out, against the 944
ps that the cycle leaves after setup and uncertainty (an estimate, checked at
the top's placement). The register delays every request
to a bank by one cycle and reorders none, so the bank's input queue sees no
arrival that the pipeline model's free arrival under credit does not already
cover, and the model is unchanged (see the protocol models' Pipeline model).

The SRAM read takes 218 ps in the kit's typical view, 240 ps with the 10%
derate that a typical-only view carries (an estimate until the macro is
characterized). It is registered before the tag compare, so the compare,
parity and state decode have a cycle of their own.

Stalls
------

The bank pipeline is in order and has these stalls, and no others:

* B1 holds a request whose page matches a flush entry in the pending table,
  until that flush's completion arrives.
* B1 holds while the pending table is full.
* B1 holds a request whose set matches the set of a request in B2, B3 or B4,
  so that a lookup never reads a set that is still being written and never
  misses a flush that B4 is creating.
* B1 holds in every cycle in which B4 writes the tag RAMs (a first touch, a
  state change or a victim), because the tag RAMs are single-port.
* B4 takes a new flush entry ahead of any admission in B1, and holds while the
  table is full.
* The output queue holds B4 when it is full, and the spine's decision credits
  hold the output queue.

The plan also named one bypass, in which the LRU read in B2 takes the field
that B4 writes in the same cycle when the two sets share an LRU word. It is
not built. The LRU RAM is written with the field's mask, a read in the cycle
of a write returns the old word, and the set interlock keeps B4's own set out
of B1, so the read never needs B4's field. The pipeline model confirms that
removing the bypass breaks no property.

Completion lanes never stall. The hold at B4 on a full table cannot deadlock
at any accepted depth. Requests in B2 and B3 hold entries whose decisions
have not been sent, so at most three entries wait on the pipeline itself, and
with 24 entries or more at least one entry belongs to a decision already
sent or to a flush waiting for such completions. The mesh returns every
completion whatever the state of the credits. With three entries or fewer
the table can deadlock, which the pipeline model shows.

The input queue keeps a hold in B1 inside the bank. The top issues to a bank
only with a queue credit in hand, so no hold has to stop the top's issue in
the same cycle across the partition boundary.

Pending table
-------------

Each bank's pending table orders requests against flushes. Each entry holds a
request from its admission in B1, or a flush from its creation in B4, until
the mesh returns the flit's completion. The table matches an incoming request
on the 30 page bits that the bank holds (tag and set), and the match and the
hold that it drives settle in the same cycle. A pipelined match would let a
request pass a flush. A flush is sent only when the request entries that the
bank recorded for it have completed. These are the request entries of its set
that are in the table when the causing request is admitted, and for a
downgrade also the causing request's own entry. That is a superset of the
earlier entries for the flushed page, which costs little waiting and needs no
page compare between entries. Since later requests for the page are held,
every entry for the page is older than the flush, and the causing request's
own decision leaves first. Request and flush entries both take the lowest
free entry. The lowest free entry's record is written in every cycle in which
B1 holds a request or B4 creates a flush, whether or not the request is
admitted, because the record matters only once the entry is valid. This keeps
the match and hold off the entries' clock-gate enables, whose check comes at
the gate's early clock.

Each entry's page compare reads one of four copies of B1's page key, loaded
with the request register on the same gated clock, and each copy serves ten or
eleven consecutive entries, so that no register drives all 43 compares. With
one register the broadcast reached the far entries at 249 ps of slew and the
partition missed setup by 54.5 ps in its second pass.

``PENDING_DEPTH`` is 43. The accepted range is 24 to 48, and the completion
tag's 6-bit entry field covers it. An entry lives for the 60-cycle completion
round trip, counted from the decision leaving the block to its completion
arriving, plus about 6 cycles inside the block. A bank's share of 3.6
requests a cycle is 0.45 a cycle, which at a 66-cycle lifetime keeps 30
entries busy on average. Arrivals at one bank are uneven, so the table needs
more than the mean. A simple simulation with a 66-cycle lifetime, 8-deep port
FIFOs and a 6-cycle credit loop gives these rates (estimates):

=================  ==================
``PENDING_DEPTH``  requests a cycle
=================  ==================
32                 3.32
36                 3.63
38                 3.75
40                 3.83
=================  ==================

The depth is therefore at least 40. It was fixed after the first synthesis
of the full RTL, within 40 to 48, at the value that comes nearest 26,000
cells a partition. The partition's synthesized cell counts at the slow corner
were these (macros included, before scan and placement):

=================  ===========
``PENDING_DEPTH``  cells
=================  ===========
40                 23,976
43                 26,130
44                 26,436
45                 27,232
=================  ===========

Throughput
----------

Each bank starts at most one lookup a cycle. With uniformly hashed pages, a
FIFO that presents only its head reaches 3.27 requests a cycle, because one
busy bank blocks its whole port. The issue window looks at the four oldest
entries of each FIFO and never passes an older entry for the same bank. It
reaches 3.92 requests a cycle. Both rates are estimates from the simple
simulation.

The target is 3.6 requests a cycle for a working set that fits the filter,
after its first touches, when lookups hit and write nothing back. Every
write-back costs a bubble on the single-port tag RAMs, and every victim costs
a flush flit and a completion, so a miss-heavy stream runs slower. Its rate is
measured and reported without a target. The port FIFOs are 8 deep, which
covers the 6-cycle credit loop at full rate. The bank's input-queue credit
is held for three cycles, from the issue through the request register and
the bank's credit register back to the top's counter, so the queue's four
credits carry one issue a cycle to each bank. Each bank takes up to four
completions a cycle, one on each port's lane.

SRAM organisation
-----------------

A bank holds 2,048 page entries, 8 ways of 256 sets. An entry is 32 bits:
tag (22), state (2), owner (7) and even parity (1), at the positions of
``sf_pkg``.

.. list-table::
   :header-rows: 1

   * - macro
     - instances
     - words by bits
     - contents
   * - ``fakeram_256x64``
     - 4
     - 256 x 64
     - two ways of one set a word, all four read together at the set address
   * - ``fakeregfile_64x64``
     - 1
     - 64 x 64
     - the 7-bit tree pseudo-LRU of four sets a word, each in a 16-bit field
       written with the mask

The kit's model of the tag RAM ORs written data into the word, and the LRU
RAM's shipped model has ports that differ from its LEF. The project uses its
own models of both RAMs, which write the data given and have the LEF's ports.
After ``rst_n`` each bank writes every tag word and LRU word in 256 cycles
before it returns its first input-queue credit.

Clocks and modes
----------------

==============  ========  ======================================================
clock           period    notes
==============  ========  ======================================================
``clk_mesh``    1.0 ns    every register but the ring node's, at SS, 0.63 V,
                          100 C
``clk_ring``    10 ns     ring node, asynchronous to ``clk_mesh``
==============  ========  ======================================================

The block is timed in two modes. In ``func`` both clocks run at their own
periods with ``scan_en`` and ``scan_mode`` low. In ``shift`` both clocks run
at 10 ns (scan shift at 100 MHz) with ``scan_en`` and ``scan_mode`` high. Clock uncertainty is
30 ps for setup and 8 ps for hold in both modes. Timing takes 5% derates,
early and late, on cells and nets. The SRAMs have only a typical view, so
their delays take a 10% derate, and every figure that rests on them is an
estimate.

The only crossing between the clocks is the register ring's handshake, which
passes through two-flop synchronizers and is bounded as a crossing, not timed
as a path.

Clock plan
----------

``clk_mesh`` enters the west edge at the southwest corner, where the chip's
clock spine ends. A trunk of ``BUFx12f`` buffers, one every 100 um, runs from
there up the west edge and along the spine to the centre of the eight
partition clock pins, which is also the spine's centre. The partition clock
pins get branches of their own from the trunk's end, one for each column's
pair of partitions. The top's registers hang on eight taps along the spine's
middle line, 59.8 um apart, fed by a balanced buffer tree from the trunk's
end. The tree builder works only below the taps and the clock gates. The
port input registers are gathered beside their taps on branches of their
own, 20 ps ahead of the other registers, which keeps their hold on the mesh
inputs without delay cells. The port output registers stay beside their
pins at the north and south edges, up to 130 um from the spine. Each tap's
registers at an edge hang on a branch of their own, a buffer at the tap that
drives one wire across the partition on M7 to a buffer among the registers,
and the tree builder grows their tree below that. Inside each partition a tree of SLVT buffers,
built from its clock pin, reaches the partition's registers and macros.

After the tree, every branch that leaves a tap, and every port and edge
branch, is brought to the latest branch's mean arrival with small delay
buffers. Then the two sides are
balanced on the partitions' mean register latency, which the partition's
abstract states, rather than on its latest sink, which is a RAM clock. A
chain of buffers at the trunk's end delays whichever side arrives early. A
buffer that would leave a wider gap the other way than the one it closes
is left out.

The budget is 350 ps in the top to a partition clock pin, 200 ps inside the
partition and 45 ps to spare, against the 595 ps limit on insertion. The
segments measured on the placed top of the third pass, with the partition
views of the second pass, were these (estimates from placement parasitics,
in the record of the top's second clock tree):

===========================================  ======  =======  ======
segment                                      slow    typical  fast
===========================================  ======  =======  ======
trunk, port to the trunk's end               197.4   161.7    142.8
branches to the partition clock pins         105.8   88.4     79.4
partition clock pin                          303.2   250.1    222.2
balance chain at the trunk's end             52.9    38.9     31.5
spine tree to the taps, mean                 138.8   110.8    96.1
taps to the registers, mean                  177.3   134.3    110.4
top's registers, mean                        566.4   445.7    380.8
inside the partition, mean                   263.0   195.2    156.9
insertion through the hierarchy              584.8   458.8    391.5
skew through the hierarchy                   80.8    60.0     50.2
===========================================  ======  =======  ======

The top's ECO edits the routed tree once more before its data repairs. A
register that a leaf buffer of an edge branch drives alone is moved onto the
leaf's input, and a branch left with one buffer that drives registers alone
loses that buffer too, so the two snoop output registers at the south edge
of ``clock_spine_1_0_1`` hang on their edge buffer. A leaf whose worst
clock-pin slew at the slow corner is over 55 ps gets a second buffer of its
type for the half of its registers farther from its driver. The 60 ps limit
on clock-pin slew applies at the typical corner, where these leaves read
about 6% less than at the slow corner, and six leaves of 40 or 41 registers
were split in top-eco-4.

The edge branches are then read on sign-off's extraction against the mean
clock arrival of the block's ``clk_mesh`` registers, taken midway between
early and late arrival at each corner, as the port budgets take it. A branch
whose latest register comes more than 48 ps after that mean loses the delay
buffers at its input, one at a time. A branch whose registers miss setup
by the ECO's margin gets a delay buffer at its input, one at a time, while
its latest register stays within 45 ps of the mean and no later than the
latest edge branch, and while setup from its registers and hold into them
keep the ECO's margins. The clocks check allows a port register 50 ps from
the mean.

Skew through the hierarchy is at most 100 ps, so the top's registers are
delayed to the mean arrival at the partitions' registers. The partition's
own tree is the segment furthest over its budget. With SLVT buffers in
clusters of 30 within 50 um it measured a mean register arrival of 231.8 ps
on the placed partition of the third pass, against 286.7 ps with the LVT
buffers of the second.

Port budgets
------------

Every port budget counts from the mean clock arrival at the registers on the
port's paths, not from the clock pin. The mesh stops are clocked at that
arrival too (see Decisions), which is what makes a 400 ps output budget
possible behind 550 ps of insertion.

=================================  ==========  ==========  =====================
ports of ``sf_top``                input       output      mode
=================================  ==========  ==========  =====================
``req*``, ``snp*``                 450 ps      400 ps      ``func``
``scan_*`` of chains 0 to 7        450 ps      400 ps      ``func``
``ring_*``, ``scan_*`` of chain 8  5 ns        5 ns        ``func``
every port                         5 ns        5 ns        ``shift``
=================================  ==========  ==========  =====================

Inside the top, a mesh input has 520 ps (1,000 less 450 and the 30 ps of
uncertainty) for its pin buffer, up to about 210 um of wire from the edge to
the input register at the spine's centre, the page hash and bank decode, and
setup. A mesh output has 570 ps
for the output register's clock to output and its wire to the edge.

The partition's budgets follow from the top's cycle 1 and cycle 6. Every bank
output comes from a register, and every bank input except scan goes straight
into a register, so the bank's own share of each budget is one wire and one
flop. Wire is taken at about 1 ps an um when repeated at the slow corner, from
the platform's layer RC and the slow Liberty of its large buffers (estimate).
Minimum delays are 0 ps throughout.

.. list-table::
   :header-rows: 1

   * - ``sf_bank`` ports
     - dir
     - delay
     - outside the bank (estimates)
     - left to the bank
   * - ``req_valid``, ``req_data``, ``cmp_valid``, ``cmp_entry``,
       ``dec_credit``, ``cfg_inject``, ``rst_n``
     - in
     - 350 ps
     - clock to output 70, up to 280 um of wire 280
     - 620 ps
   * - ``dec_valid``, ``dec_data``
     - out
     - 600 ps
     - 300 um of wire 300, bank arbitration, snoop credit and crossbar 270,
       setup 30
     - 370 ps
   * - ``req_credit``, ``evt_pulse``
     - out
     - 500 ps
     - 300 um of wire 300, credit counter update or event register enable
       170, setup 30
     - 470 ps
   * - ``scan_in``, ``scan_out``
     - in, out
     - 500 ps
     - a link of the top's chain between partitions or from a top register
     - 470 ps

The last column is what is left of the 1,000 ps cycle after the budget and
the 30 ps of setup uncertainty. Every port has 5 ns each way in ``shift``.
The scan ports carry no data in ``func``, but the scan flop's SI arc has no
condition, so ``scan_en`` held low still times them into the chain's first
flop. They are given functional budgets there rather than an exception.

The inputs at 350 ps are driven from top registers near the spine's centre,
and 280 um of wire reaches from there to the pins of bank 0, 3, 4 or 7, the
farthest banks. The request inputs joined this class when the request
register was added at the spine (see Pipeline and latency). Before that they
had 800 ps, which left the partition 170 ps and still did not close the top's
cycle 1. The one figure of 350 ps stands in the partition's constraints and
in its sign-off port budgets. The event
pulses are captured in a register of the top beside each bank on the spine,
and the counters at the spine's west end take them a cycle later, because a
bank at the east end lies about 450 um from them.

Resets
------

``rst_mesh_n`` and ``rst_ring_n`` are asserted asynchronously and released
through two-flop synchronizers in the top. Every other register has a
synchronous reset or none, because ASAP7's scan flops have no asynchronous
reset. Each bank takes the synchronized mesh reset as ``rst_n``, driven from a
top register. ``scan_mode`` bypasses the reset synchronizers, so the reset
pins reach the registers directly in test. The minimum reset lengths, what
each reset returns to idle and the behaviour of one domain in reset while the
other runs are given in the Samphire-SF interface, section Reset.

Test
----

The block has full scan. Chains never mix clock domains. ``sf_top`` has nine
chains. Chains 0 to 7 hold the ``clk_mesh`` registers and chain 8 holds the
``clk_ring`` registers. Each partition declares four chains as ports in its
RTL, stitched in the partition by location, and the top joins them in series,
so chain k of the top runs through the four chains of ``u_bankk``. The top's
own ``clk_mesh`` registers are cut by location into eight equal groups, each
appended after one partition's chains, and its ``clk_ring`` registers form
chain 8 alone. Chain 8 is therefore far shorter than the others (133 against
about 7,000 registers), because it is the only chain in its domain. The four
reset synchronizer flops stay off the chains, since no scan flop has an
asynchronous clear, and no chain ends on a synchronizer's first stage. Registers with an enable are
gated through ICG cells behind a wrapper, with the test enable tied to
``scan_en``, so every gated clock runs during shift.

Floorplan of the partition
--------------------------

The partition is about 126 by 107 um (estimate until the first synthesis). Its
size is set from planned standard-cell area and the macros at 52%
utilization, counting cells and macros over the core.

===============================  ==============
item                             area
===============================  ==============
standard cells with scan         3,900 um2 (estimate)
four tag RAMs, 16.72 by 42 um    2,809 um2
LRU RAM, 8.36 by 28 um           234 um2
cells and macros                 6,943 um2
core at 52%                      13,352 um2
outline 126 by 107 um            13,482 um2
===============================  ==============

The four tag RAMs stand in two stacks of two, one against the west edge and
one against the east edge. The kit's RAMs have every signal pin on M4 along
one long edge, and each stack turns that edge toward the logic in the middle,
mirrored (MY) on the west and unrotated (R0) on the east. The LRU RAM stands
beside one stack, with its pins also toward the logic and a channel between
it and the stack, because the tag RAM's pins run along the stack's whole
inner edge. The pending table and B1 sit next to the pin edge, which faces the spine, so that
the request, completion and decision wires inside the partition stay short.
Plain channels between macros are at most 12 um.

Floorplan of the top
--------------------

The top's outline is a 2:1 rectangle. Banks 0 to 3 form the north row, west
to east, unrotated (R0) with their pins facing south. Banks 4 to 7 form the
south row, mirrored (MX) with their pins facing north. Channels between
partitions are 12 um and the die's edges 8 um. The spine of top logic runs
east and west between the rows, with the port FIFOs, hash and crossbars at its
centre and the ring node, register file and crossing at its west end.

============  ===========  ====================  ===========
instance      row          lower-left corner     orientation
============  ===========  ====================  ===========
``u_bank0``   north        8, 163                R0
``u_bank1``   north        146, 163              R0
``u_bank2``   north        284, 163              R0
``u_bank3``   north        422, 163              R0
``u_bank4``   south        8, 8                  MX
``u_bank5``   south        146, 8                MX
``u_bank6``   south        284, 8                MX
``u_bank7``   south        422, 8                MX
============  ===========  ====================  ===========

The width is four partitions, three channels and two edges, 4 x 126 + 3 x 12
+ 2 x 8 = 556 um. The height is two partitions, the spine and two edges,
2 x 107 + 48 + 2 x 8 = 278 um. Both are estimates until the partition's size
is measured.

The spine is sized from its tracks. At the cut beside the centre, one side
carries the request, completion and decision lanes of four banks, 160 wires a
bank by the ports of ``sf_bank``, the event and injection lines of the four
banks on the other side on their way to the west end, and the reset and scan
wires of those banks, 720 wires in all. M4 and M6 run east and west and give
20.8 and 15.6 tracks an um, 36.5 together. At half use, leaving room for the
power straps and the clock trunk, 720 wires need 40 um. The spine is 48 um,
which gives room for about 870 wires at half use.

Mesh ports 0 and 1 are on the north edge over banks 1 and 2, and ports 2 and
3 on the south edge under banks 5 and 6. Their wires cross the partitions
vertically on M7 to the spine's centre. The clocks, resets, ring and scan pins
are on the west edge near the southwest corner.

Routing layers and power grid
-----------------------------

=========  ==============  ====================================================
level      signal layers   supply
=========  ==============  ====================================================
sf_bank    M1 to M6        M1 and M2 rails, M5 and M6 straps, pins on M6
sf_top     M1 to M7        adds M7, M8 and M9 straps, fed from a bump array on
                           M9
=========  ==============  ====================================================

M8 and M9 carry power only. Static IR drop is at most 3% on each rail. The
drops of the two levels add, so the limit is shared as 1% inside the partition
and 2% in the top. The analysis takes 4 mW for each tag RAM and 2 mW for each
LRU RAM, 18 mW of macro power a partition.

Cell lists
----------

The don't-use list, the clock cells, the hold buffers and the SLVT cells are
written from the kit's slow-corner Liberty of the LVT, RVT and SLVT libraries
by a script of the flow (``flow/tech/cell_lists.py``). Each list only removes
cells from what the kit offers, or names the cells that one step may use.
SLVT cells are at most 35% of the cells at each level, and LVT cells are free.
Hold buffers stay under 8% of the cell area. The project's check counts as
hold cells every instance of a hold-buffer list cell in any flavour, which
covers the delay cells that the flow's repair puts at capture pins, and every
other cell that ``repair_timing`` names as a hold buffer, against the
standard-cell area without fill, decap and taps.

=============  =====  ==========================================================
list           cells  contents and reason
=============  =====  ==========================================================
don't-use      219    in each flavour the 63 cells of the weakest drives (the xp
                      and x1p sizes), which the platform bars for pin access, and
                      the 10 flops with no scan twin (DFFHQx4, DFFLQx4, DFFLQNx1
                      to x3, DFFASRHQNx1, SDFLx1 to x4), so that every flop can
                      be swapped for a scan flop. The platform's bar on SDFH scan
                      flops and ICG clock gates is lifted. The top takes
                      DFFASRHQNx1 back for its reset synchronizers.
clock cells    7      LVT BUFx4, BUFx6f, BUFx8, BUFx10, BUFx12, BUFx12f and
                      BUFx16f
hold buffers   4      LVT HB1xp67 to HB4xp67, freed only for hold repair after
                      the clock tree, at the top's global route and in the
                      partition's ECO, so that repair at placement never uses
                      them as ordinary buffers
SLVT cells     202    every SLVT cell of the kit, the set that the cap counts
=============  =====  ==========================================================

Both levels are synthesized and repaired with all three flavours. The SLVT
share at synthesis is only reported, because synthesis picks freely among
flavours of equal area. The cap is held on the placed and final databases by
the project's own check, which counts standard cells by flavour, leaves out
fill, decap, tap cells and macros, and fails above 35%. The second pass's
final databases measured 28.54% at the partition (8,921 of 31,262 cells) and
18.66% at the top (11,052 of 59,218). The clock-cell and SLVT lists are
written for reference, and no step of the flow reads them. The trees name
their buffers in their own settings, which use SLVT BUFx12 and BUFx16f, and
the cap's check counts cells by their name's flavour.

RC correlation and stage margins
--------------------------------

Before routing, the flow estimates wires with a per-layer RC for M2 to M7. A
script sets it first from the kit and then fits it to OpenRCX extraction of
this block's routed nets. Over the signal nets, the global-route wire delay
must agree with the extracted delay within 10% median error, at both levels.

Placement, clock tree and global route each have a setup margin. At both
levels, the drop from each stage's WNS to the sign-off WNS must stay within
that stage's margin. A drop is the stage's WNS less the sign-off WNS, so it is
negative where sign-off reads better than the stage. Each stage repairs setup
to its own margin, so that a drop within the margin leaves sign-off met.

The margins rest on the first runs with the fitted layer RC. The partition's
third pass (bank-place-7, bank-cts-4, bank-grt-4) gave the stage figures
below. Its sign-off read +13.8 ps before the ECO and +37.3 ps after it
(bank-signoff-5).

=============  ==========  ===================  ==================  ======
stage          stage WNS   drop to pre-ECO      drop to sign-off    margin
=============  ==========  ===================  ==================  ======
placement      +7.8 ps     -6.0 ps              -29.5 ps            0 ps
clock tree     +11.2 ps    -2.6 ps              -26.1 ps            10 ps
global route   -0.3 ps     -14.1 ps             -37.6 ps            0 ps
=============  ==========  ===================  ==================  ======

Every drop is negative, since the estimates before routing read the many
short nets slower than extraction does (run record Layer RC fitted to
extraction). One run gives no spread, so each margin keeps a guard of at
least 6 ps over the largest drop before the ECO, and the clock tree's keeps
10 ps because its repair ends before hold buffers and the detailed route add
load. The partition's placement repairs no setup. Its placed WNS
stood above the margin in its one run with the fitted RC, and a run that
places below it is seen only by the check.

The top uses the same margins, but its stages read better than extraction.
Against the sign-off timing of the routed top before its ECO (top-timing-3,
-31.6 ps), its drops from placement (top-place-14), tree (top-cts-10) and
global route (top-grt-5) are +29.3, +42.9 and +33.3 ps, over every margin.
The worst paths end at snoop output registers on the edge clock branches
and start at the decision buffers' widest fanouts, whose wires the estimates
read short. The top's ECOs on sign-off's own extraction make up that gap
after the detailed route. Its sign-off after the sizing ECO (top-signoff-9)
reads +5.3 ps, so the drops are -7.6, +6.0 and -3.6 ps, within every
margin. No margin has been derived for the top from its own data yet.
Margins that cover the drops before the ECOs with the partition's guard
would be about 35, 50 and 40 ps, and the top's setup repair at each stage
would have to reach that far.

The margins stand in ``flow/common/stage_margins.mk``, which both flows read.
``make check-margins`` reads each stage's WNS and the sign-off WNS of the
same run at both levels and fails where a drop exceeds its stage's margin.
It writes the table of drops that is handed over with the margins.

Sizes
-----

==============================  ==================  ======================
item                            planned (estimate)  the specification's
                                                    ceiling
==============================  ==================  ======================
cells, one partition            26,000              52,000
cells, top without partitions   16,000              32,000
cells, whole block              224,000
SRAM macros                     40 (32 tag, 8 LRU)
==============================  ==================  ======================

The ceilings are twice the estimates, because synthesis settings alone move
the count by half. The planned sizes are held by the project's own count and
set by ``PENDING_DEPTH``.

Decisions
---------

These points were settled in the Samphire-SF interface, each for the reason
given.

* While a set holds a way with a parity error, a request that hits no good
  way is broadcast, allocates nothing and causes no flush, and the bad way is
  kept until ``rst_mesh_n``. A lookup that simply missed could give the page
  to a new owner with a plain suppress while the old owner keeps its lines.
* A request's completion means that the requester has installed the line and
  every snoop for the request has finished. A flush's completion means that
  every named core has invalidated the page's lines and written dirty data
  back. An earlier completion would let a later flush overtake a fill.
* A mesh stop returns its snoop credits only after its first request credit
  from the block. Credit pulses sent while the block's counters are in reset
  would be lost and the port would hang.
* The mesh stops' flops on the port paths are clocked at the block's mean
  clock arrival at its port registers, at every corner. The port budgets count
  from that arrival, and against the clock pin a 400 ps output budget cannot
  be met behind 550 ps of insertion.
* A read answered with send to owner installs only a clean shared copy, and
  the owner's dirty data reaches memory before the read's completion. Reads
  of a ReadShared page can be suppressed only because no reader then holds an
  exclusive or dirty copy.
* A completion for a free entry, for an entry number not below
  ``PENDING_DEPTH`` or for an unsent flush is logged and dropped. Of two
  completions for one entry in one cycle, the lowest port frees it. A stale
  completion after a reset therefore never frees a reused entry.

RTL freeze
----------

The RTL is frozen at commit c82cb2f. The last changes before the freeze came
from the first full pass at both levels: every clock gate takes its enable
from registers only, since the gates are clocked about 100 ps ahead of the
registers they feed, and enables that came from the other level's ports
missed setup by up to 346 ps. A later change to the RTL needs a reason from a
report, a review or a failing test, and its commit names it.

Risks
-----

.. list-table::
   :header-rows: 1

   * - risk
     - response
   * - crossbar wires crowding the spine's tracks
     - spine sized from its tracks at 48 um, congestion read at the first
       placement of the top
   * - the clock's run from the southwest corner to bank 3 against the 595 ps
       limit
     - trunk on M6 and M7 with large buffers, insertion measured at placement
   * - SRAM read into the tag compare
     - RAM output registered, compare in the next cycle
   * - single-cycle match and hold in B1
     - match on the 30 page bits a bank holds, hold fanout buffered, input
       queue keeps the hold inside the bank, checked in the first placed
       timing
