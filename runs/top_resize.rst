Resizing and sizing ECOs of the top
===================================

The top's ECO database (top-eco-4) missed setup by 45.7 ps on 10 endpoints
and slew by 16 ps on one pin in its full sign-off (top-signoff-5). A second
run of the ECO on that database's own extraction ended in GRT-0703 four
times (``runs/top_eco.rst``). The resizing ECO (``make top-resize``) repairs
the same database again in two sessions, so that no route is kept up to date
while the repair runs. The sign-off command's timing of the ECO database
(top-timing-5, ``make top-eco-timing``) gives its extraction, and reads the
same -45.7 ps and 336.3 ps of slew as top-signoff-5. The sizing ECO
(``make top-size``) then repairs the resizing ECO's database on its own
extraction, and its database (top-size-2) is the top's final one, signed
off in top-signoff-9.

Method
------

``flow/common/resize_plan.tcl`` loads the ECO database with its extraction,
takes out the fillers as the second session will, and sees the design as
unrouted, so that the repair's moves get the placement estimate with the
fitted layer RC and no incremental route is involved. Each edit must be one
that the second session can make again, a new size or a new buffer, so
pin swaps, clones and buffer removal are left out. The plan first repairs
pins over the slew and capacitance limits, puts a copy of the driver on a
pin that extraction still reads over the slew limit, and puts a repeater
halfway along each wire of more than 40 ps on a path within 15 ps of
missing, where a row is there. It legalises these cells and then repairs
setup by new sizes only, in four rounds. Each round ends by legalising the
resized cells and reading the extraction again, with the placement
estimate only on the nets whose pins changed or moved more than a micron,
and the round that reads best on the extraction is the plan. The session
writes each edit as a line of the plan, with a new buffer's site, input
net and the pins that it takes over, and the netlist that the edits make.

``flow/common/resize.tcl`` loads the same database, starts the incremental
global route, makes the plan's edits on the database in the plan's order,
and checks that the netlist is then exactly the plan's (FLW-0977
otherwise). It times the result again and then legalizes, reroutes and
writes the database as the ECO does. Both sessions run on 6 threads.

First plan (top-resize-1)
-------------------------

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

Each of their second sessions stopped in the router's first iteration,
at a pin of an unchanged flop whose scan-enable net kept its wire.
Keeping the new repeaters one site clear of their neighbours (top-resize-3
again, and top-resize-4) did not change it.

Plans on legal sites and the extraction
---------------------------------------

The plans of this section were all routed or read on the same ECO
database and its extraction (top-timing-5).

Eight of the seventeen repeaters of top-resize-3 and top-resize-4 moved 26
to 52 um in legalisation, since halfway along a snoop wire that crosses a
partition there is no row. The plan had timed them at their halfway
points. A repeater now goes halfway between the driver and its loads or at
the nearest point on that line, between 30% and 70% of the way, that lies
in a row. Where there is none the wire keeps no repeater, and a repeater
that legalisation still moves more than 5 um is taken out again. The plan
legalises its new and resized cells at the end of each round, as the
second session will, so that the sites it times are the sites that are
routed.

That plan (top-resize-5) read -3.7 ps on the extraction, and its second
session read -15.0 ps on the same edits before legalising them. The
resized cells that legalisation had moved by under 0.8 um had their nets on
the placement estimate in the plan and on their extraction in the second
session, and the estimate read those nets 11 ps better. A net whose pins
are the same and moved by a micron or less now keeps its extraction in the
plan (``ECO_ESTIMATE_TOLERANCE``). The plan of top-resize-6 then reads the
same figure as its second session.

============  ====================================================  ==================================  ==============
plan          change                                                rounds on the extraction            second session
============  ====================================================  ==================================  ==============
top-resize-5  repeaters only where a row is, legalised in the plan  -16.9 before, then -3.7 each round  -15.0 ps
top-resize-6  as top-resize-5, moves within 1 um keep extraction    -15.0, -16.5, -5.1, -5.1 ps         -4.8 ps
top-resize-7  as top-resize-6, and a cell-by-cell size sweep on     -9.2, -15.7, -15.7 ps               not run
              the extraction after each round
============  ====================================================  ==================================  ==============

The sweep of top-resize-7 tried each larger size of every cell on the
paths that still missed, on the extraction, and kept one that raised the
slack at the cell's output and at its inputs' drivers. It resized 10 of 30
cells in its first round and 1 of 18 in its second, and its rounds read
worse than top-resize-6, so it is not in the flow. It took "larger" as
"no smaller in area", which in this kit leaves out the one edit that the
last path needs. The parity XNOR at the far end of a 43 fF snoop wire
(``g_snoop[3].u_snoop/_0990_``) gains 23 ps on its path at twice its drive
on the extraction, and XNOR2x2 is 0.594 um wide against XNOR2x1's 0.648 um.
The repair leaves that cell at its smallest size in every plan.

Routing past DRT-1231
---------------------

Every plan with wire repeaters stopped in routing at the same pin:

.. code-block:: text

   [ERROR DRT-1231] Pin g_decision\[1\].u_buffer/g_slot\[1\].fields_held\[66\]$_DFF_P_/SE does not have access point

``pin_access`` on the database just before routing gives that pin its
preferred access point on M1, the same as on the final database. With the
nets of every cell within 3 um of the flop taken up before the route, the
router passed it. Taking them up after the failed route and routing again
in the same session did not work: that route stayed at 3,295 violations
through ten iterations. The second session now reads a list of such pins
and takes up the nets around each before the route, and a route that stops
with DRT-1231 adds its pin to the list. ``make top-resize`` starts from the
list in ``flow/sf_top/resize_access_pins.txt`` and runs the session again,
up to three times, while it adds a pin. The second pin came in the third
router iteration of top-resize-6:

.. code-block:: text

   [ERROR DRT-1231] Pin g_port\[1\].u_fifo/slot_fields\[7\]$_DFFE_PP_/SE does not have access point

Result (top-resize-6)
---------------------

The plan of top-resize-6 resized 133 cells and added 8 repeaters on long
wires, 9 of the 17 wires having no row near halfway. Its second session
routed them with the two pins cleared and reached no violation after 8
iterations, and the full sign-off run of its database (top-signoff-7)
reads -13.6 ps on one endpoint, the parity path above.

.. code-block:: text

   [INFO FLW-0981] round 4 ends at -5.1 ps on the extraction          (plan)
   worst slack max -4.8                                                (second session)
   [INFO FLW-0962] 142 cells changed, 2626 nets beside them taken again
   [INFO FLW-0965] 292 nets within 3 um of g_decision\[1\].u_buffer/g_slot\[1\].fields_held\[66\]$_DFF_P_ taken again
   [INFO FLW-0965] 302 nets within 3 um of g_port\[1\].u_fifo/slot_fields\[7\]$_DFFE_PP_ taken again
   [INFO DRT-0199]   Number of violations = 0.
   -0.013623  g_snoop[3].u_snoop/snoop_data[32]$_DFF_P_/D from u_bank0/dec_valid   (top-signoff-7, func SS)

The second worst endpoint reads +5.5 ps. Against the plan, sign-off reads
the one path 8.5 ps later, on the repeater ahead of it
(``wire_repeater_4``, 72.5 ps against 62.5 ps on the estimate).

The committed plan script was run again on 6 threads and wrote the same
plan and netlist, byte for byte.

Sign-off and checks of top-resize-6
-----------------------------------

The full sign-off run of top-resize-6 (top-signoff-7 at 2e1f5aa, ``-j 8``,
90 minutes) fails on the one setup endpoint above and on one slew pin. The
slew pin is the scan link that top-resize-1's repeater had fixed. Its wire
crosses a partition, the plan found no row near halfway along it, and it
kept no repeater.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 600 s
           fail slew/func/SS: 1 pins over; worst g_snoop[3].u_snoop/wire16845/A 0.3368 ns (at most 0.32)
   OPEN  slack        32 of 33 items passed, 602 s
           fail setup/func/SS: -0.013623 ns (at least 0), u_bank0/dec_valid to g_snoop[3].u_snoop/snoop_data[32]$_DFF_P_/D; 1 of 17442 endpoints miss, by 0.01362 ns in all
   SIGNOFF FAIL sf_top (not signed off): 27 passed; failed: electrical; open: slack

=========================  ==================  ==================  ==================
figure                     top-signoff-5       top-signoff-6       top-signoff-7
=========================  ==================  ==================  ==================
setup slack, func SS       -45.7 ps            -42.0 ps            -13.6 ps
setup endpoints, TNS       10, -156.0 ps       33, -327.3 ps       1, -13.6 ps
hold slack, FF             +4.6 ps             +4.5 ps             +3.9 ps
slew misses, SS            1                   0                   1
IR drop, VDD and VSS       1.41%, 1.45%        1.41%, 1.45%        1.41%, 1.45%
flat setup, func SS        -50.5 ps            -50.7 ps            -21.5 ps
flat TNS, func SS          -215.6 ps           -729.0 ps           -21.5 ps
SLVT share                 24.60%              24.91%              24.80%
=========================  ==================  ==================  ==================

DRC, equivalence, LVS, routing, clocks, IR drop, gate-level runs and
mutants pass on the new database, and so do the hand-off read-back
(``HANDOFF CHECK PASS``) and the scan shift simulation of all 9 chains.
Hold buffers stay at 1.48% of cell area. Flat timing (``make
check-flat-top``) fails only in func at the slow corner, on the same path,
and its other five sessions pass with hold of +3.9 ps or more.
Through the hierarchy (``make check-clock-top``) the clock reads 563.2 ps
of insertion and 83.6 ps of skew at the slow corner (HIERARCHY CLOCK PASS).

A sizing pass on top-resize-6
-----------------------------

A pass that is not in the flow tried larger drives on top-resize-6's own
extraction (top-signoff-7's), one cell at a time on the paths within 5 ps
of missing, reading the drive from the cell's name, and kept a size where
it raised the worst slack at the cell's output and at its inputs' drivers.
It resized three cells of the missing path, the XNOR to XNOR2x2 among
them, and read +5.5 ps before its route. The resizing ECO's second session
routed the three to no violation (top-size-1), and the sign-off command's
timing checks alone on that database (top-timing-7) meet setup and hold in
every mode and corner. The slew pin stays.

.. code-block:: text

   [INFO FLW-0986] 18 cells on the missing paths tried, 3 resized on the extraction
   worst slack max 5.5
   FAIL  slack        33 of 34 items passed, 372 s
           fail pending/*: nothing fails under the pending row sf_top:slack: remove the row
   OPEN  electrical   11 of 13 items passed, 368 s
           fail slew/func/SS: 1 pins over; worst g_snoop[3].u_snoop/wire16845/A 0.3372 ns (at most 0.32)

=================  =============  =============
figure             top-signoff-7  top-timing-7
=================  =============  =============
setup, func SS     -13.6 ps       +5.6 ps
setup, func TT     +147.9 ps      +147.5 ps
setup, func FF     +209.4 ps      +209.5 ps
hold, FF           +3.9 ps        +3.9 ps
slew misses, SS    1              1
=================  =============  =============

That database had no full sign-off run. The pass then went into the flow
as the sizing ECO, below.

Sizing ECO (top-size-2)
-----------------------

``make top-size`` runs the pass above as the top's last stage, on the
resizing ECO's database and the sign-off command's extraction of it, and
writes the variant ``size``, which sign-off, the checks, the picture and the
hand-off read. Its route session is the resizing ECO's.

The pass also places a repeater on each pin that the extraction reads over
the slew limit. The scan link of top-signoff-7's slew miss runs from the
bottom edge under ``u_bank6`` to the channel between the two rows of
partitions. The straight line between its pins crosses ``u_bank6`` for its
whole length, which is why the resizing plan found no row for its repeater.
Its route runs 224 um round the partition, through the channel between
``u_bank6`` and ``u_bank7``. The repeater, a copy of the net's driver, now
goes to the row point nearest halfway along the routed wire, which the plan
finds by walking the wire's segments from the driver. Driver sizes alone
would not do. On the extraction the pin reads 310.9 ps with a BUFx12f
driver and 299.5 ps with a BUFx24, against 320 ps.

.. code-block:: text

   [INFO FLW-0986] 18 cells on the missing paths tried, 3 resized on the extraction
   [INFO FLW-0989] slew_repeater_1 at (421416 72198) for g_snoop\[3\].u_snoop/wire16845/A, halfway along 224.064 um of route at (420108 72198)
   worst slack max 5.5
   [INFO FLW-0971] 3 cells resized and 1 buffers added

The three new sizes are those of top-size-1. Legalisation moved the
repeater by 0.2 um. The plan took 15 minutes and its route session 53,
with 6 threads. The router reached no violation after 7 iterations.

Sign-off of the sizing ECO
--------------------------

The first full run on top-size-2 (top-signoff-8) read every setup, hold
and slew item as passing, and failed only on the pending rows of slack and
slew, which no longer had a miss under them. The command reads the pending
rows when it starts, so the run was stopped after its timing checks, the
rows were removed (eccfaf3), and the run was made again with ``--record``
(top-signoff-9, ``-j 8``, 91 minutes).

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 893 s
   PASS  slack        33 of 33 items passed, 896 s
   PASS  clocks       16 of 16 items passed, 3233 s
   PASS  drc          3 of 3 items passed, 5470 s
   SIGNOFF PASS sf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ==================  ==================
figure                     top-signoff-7       top-signoff-9
=========================  ==================  ==================
setup slack, func SS       -13.6 ps            +5.3 ps
setup slack, func TT, FF   +147.9, +209.4 ps   +147.5, +210.8 ps
hold slack, FF             +3.9 ps             +4.0 ps
slew misses, SS            1                   0
worst slew, SS             336.8 ps            307.9 ps
port registers, FF         43.6 ps             43.7 ps
IR drop, VDD and VSS       1.41%, 1.45%        1.41%, 1.45%
flat setup, func SS        -21.5 ps            -0.04 ps
flat hold, worst           +3.9 ps             +4.0 ps
SLVT share                 24.80%              24.80%
hold buffers               1.48%               1.48%
=========================  ==================  ==================

The worst setup endpoint is now ``g_request[7].u_register/req_data[20]``,
and the parity path of top-signoff-7 reads +7.8 ps. DRC, LVS, routing, IR
drop, equivalence, gate-level runs, coverage and mutants (28 of 30, 17 of
20 in control) pass as before, and no pin is over the slew limit at any
corner.

The project's checks on the same database: scan shift passes on all 9
chains, ``HANDOFF CHECK PASS``, SLVT 24.80%, hold buffers 1.48%, and
through the hierarchy the clock reads 563.4 ps of insertion and 83.8 ps of
skew at the slow corner (68.5 ps fast, 73.1 ps typical). ``make
check-margins`` passes at both levels. Flat timing (``make
check-flat-top``) fails in func at the slow corner by 0.04 ps, on the
parity path that the top's own sign-off reads at +7.8 ps.

.. code-block:: text

   FLAT SETUP FAIL: func slow worst -0.0 ps, total -0.0 ps, see build/flat/top/func.slow.paths.rpt
   FLAT TIMING FAIL: 1 findings in 6 sessions

The gap is the partition's timing view. The view gives ``u_bank0/dec_valid``
at 731.4 ps, where the flat netlist's output buffer switches at 735.7 ps,
and from that pin to the output of the top's first buffer the top reads
64.1 ps where the flat session reads 67.6 ps, with 192 ps of slew at that
buffer's input. The sizing ECO tries only paths within 5 ps of missing on
the top's own timing, and this path stood at +7.8 ps there.

What went unchecked
-------------------

The second pin of DRT-1231 came in a later router iteration, so a rebuild
can meet another one, for which ``make top-resize`` and ``make top-size``
run the route again. Why the router loses those pins' access points was
not found. The route midpoint serves a net with one load, which is every
slew miss so far; a net with several loads would take the path to the load
named in the report. The sizing ECO does not time the paths that cross a
partition's pins flat, so it cannot see the view's gap that makes flat
timing fail. A plan with a 15 ps margin over 100 paths (top-size-3), meant to
cover that gap, was stopped after 1 h 50 min with fewer than 50 cells
tried. The pass updates the timing for every size that it tries, and as
written it does not scale to that many paths.
