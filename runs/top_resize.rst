Resizing ECO of the top
=======================

The top's ECO database (top-eco-4) missed setup by 45.7 ps on 10 endpoints
and slew by 16 ps on one pin in its full sign-off (top-signoff-5). A second
run of the ECO on that database's own extraction ended in GRT-0703 four
times (``runs/top_eco.rst``). The resizing ECO (``make top-resize``) repairs
the same database again in two sessions, so that no route is kept up to date
while the repair runs. The sign-off command's timing of the ECO database
(top-timing-5, ``make top-eco-timing``) gives its extraction, and reads the
same -45.7 ps and 336.3 ps of slew as top-signoff-5.

Method
------

``flow/common/resize_plan.tcl`` loads the ECO database with its extraction
and sees the design as unrouted, so that the repair's moves get the
placement estimate with the fitted layer RC and no incremental route is
involved. The repair runs without pin swaps, clones and buffer removal, so
that each edit is a new size or a new buffer. A pin that extraction still
reads over the slew limit then gets a copy of its driver halfway along its
wire. The session writes each edit as a line of a plan, with a new buffer's
input net and the pins that it takes over, and the netlist that the edits
make.

``flow/common/resize.tcl`` loads the same database, starts the incremental
global route, makes the plan's edits on the database in the plan's order,
and checks that the netlist is then exactly the plan's (FLW-0977
otherwise). It times the result again and then legalizes, reroutes and
writes the database as the ECO does. Both sessions run on 8 threads.

The slew miss was a scan link, 113 um long with 4.3 kOhm on the thin
layers. The placement estimate reads that wire well under the limit, so the
flow's own slew repair never touched it, and the repeater is placed from
the extraction's figure instead.

Result (top-resize-1)
---------------------

The plan read +15.6 ps after 215 iterations. It resized 212 cells and added
33 buffers, 10 by the slew and capacitance repair, 22 by the setup repair
and one on the slew pin. The second session made the same edits, read -14.1 ps with the
resized cells' nets back on their extraction, and routed 245 changed cells
and 3,731 nets beside them to no violation. The timing-only sign-off run of
its database (top-timing-6) read -42.0 ps on 33 endpoints, and the slew
pin passed.

.. code-block:: text

   [INFO RSZ-0051] Resized 239 instances: 48 up, 0 up match, 0 down, 191 VT
   worst slack max 15.6                          (plan)
   worst slack max -14.1                         (second session)
   [INFO FLW-0962] 245 cells changed, 3731 nets beside them taken again
   [INFO DRT-0199]   Number of violations = 0.
   fail setup/func/SS: -0.042003 ns (at least 0), u_bank0/dec_valid to g_snoop[1].u_snoop/snoop_data[11]$_DFF_P_/D; 33 of 17442 endpoints miss, by 0.3273 ns in all

Two faults of the plan explain the gap. The repair times every net of a
cell that it resizes by the placement estimate, which reads many of these
long routed nets well under their extraction, while the second session
keeps those nets on their extraction. And a buffer that the repair put on a
decision buffer's output net (``rebuffer19501``) hid that net's extracted
wire from it. The path to ``g_snoop[1].u_snoop/snoop_data[11]``, at +7.3 ps
before, came 50 ps later through that buffer. On the nets that neither ECO
changed, the two extractions agree within about 1 ps at each stage of that
path, so the reroute of the nets beside the changed cells was not the cause
there.

.. code-block:: text

                                      top-eco-4     top-resize-1
   g_decision[0].u_buffer/_2913_/A     811.8 ps      861.5 ps (through rebuffer19501)
   g_snoop[1].u_snoop/_0765_/Y        1301.9 ps     1352.7 ps
   slack                                +7.3 ps       -42.0 ps

Plans that read the extraction
------------------------------

Three plans tried to correct these faults. None reached a database.

=============  =====================================================  ============================  ==========================
plan           change                                                 rounds on the extraction      second session
=============  =====================================================  ============================  ==========================
top-resize-2   each round of the repair ends by reading the           -14.1, -29.3, -4.0, -6.7 ps   not run
               extraction again, and the best round is the plan
top-resize-3   as top-resize-2, and a repeater halfway along each     +10.3, +13.0, +15.3 ps        DRT-1231, twice
               wire over 40 ps on a path within 15 ps of missing
top-resize-4   as top-resize-3, with new sizes only                   +10.3, +11.6, +15.1 ps        DRT-1231
=============  =====================================================  ============================  ==========================

With buffering, the rounds kept undoing on the extraction what the repair
had gained on the estimate. The worst paths left after the first round end
in long wires that the repair reads by the estimate and leaves alone, such
as a 2-pin snoop net with 143 ps from driver to load. With 17 such wires
split halfway, the plans read +15.3 ps and +15.1 ps on the extraction, and
hold stayed at +4.6 ps.

Each of their second sessions stopped in the router's first iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin g_decision\[1\].u_buffer/g_slot\[1\].fields_held\[66\]$_DFF_P_/SE does not have access point

The flop is unchanged, with no changed cell within 3 um, and its scan-enable
net kept its wire. Pin access had found access points for every pin
(``#stdCellPinNoAp = 0``). The router raises the error when a worker takes
a net whose pin has no access point inside the worker's route box, so it
depends on which nets share a worker with the kept scan-enable net. Keeping
the new repeaters one site clear of their neighbours (top-resize-3 again,
and top-resize-4) did not change it. The flow stays at the first plan, and
its database is the top's final one.

Sign-off and checks of the final database
-----------------------------------------

The full sign-off run of top-resize-1 (top-signoff-6, ``-j 8``, 92
minutes) fails on slack. Its electrical check failed only on the pending
row of the slew miss, which nothing failed under any more. The row was
removed, and a run of the electrical check alone then passed.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 556 s

=========================  ==================  ==================
figure                     top-signoff-5       top-signoff-6
=========================  ==================  ==================
setup slack, func SS       -45.7 ps            -42.0 ps
setup endpoints, TNS       10, -156.0 ps       33, -327.3 ps
hold slack, FF             +4.6 ps             +4.5 ps
slew misses, SS            1                   0
IR drop, VDD and VSS       1.41%, 1.45%        1.41%, 1.45%
flat setup, func SS        -50.5 ps            -50.7 ps
flat TNS, func SS          -215.6 ps           -729.0 ps
SLVT share                 24.60%              24.91%
=========================  ==================  ==================

DRC, equivalence, LVS, routing, clocks, IR drop, gate-level runs, mutants and
the hand-off read-back (``HANDOFF CHECK PASS``) pass on the new database,
and the scan shift simulation flushes all 9 chains. Hold buffers stay at
1.48% of cell area. Through the hierarchy (``make check-clock-top``) the
clock reads 563.1 ps of insertion and 82.7 ps of skew at the slow corner,
since the resizing ECO reroutes no clock net.

What went unchecked
-------------------

The plans' repeaters were never routed, so how far their estimated nets
read from extraction is not known, and the stage that splits long wires is
not in the flow. Whether another worker grid or another set of rerouted
nets clears DRT-1231 was not tried.
