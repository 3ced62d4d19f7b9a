Top on the signed-off partition
===============================

The third pass took the top through its clock tree and into global route
(runs/top_route_3.rst) against views of the partition's placement and tree
stages. The partition has since been signed off (bank-signoff-5), so this
pass builds the top from synthesis against the views of that final database,
at every stage, on 6 threads. Global route of the third pass had dropped 98 ps
of setup from the tree stage, and its causes were read first.

Global route of the third pass
------------------------------

top-cts-8's database was routed globally again in a session of its own, with
the fitted RC, and its worst paths were compared with the tree stage's.

.. code-block:: text

   clkbuf_leaf_4_clock_spine_0_1_1_output_regs/Y (BUFx12_ASAP7_75t_SL)   76.7 fF   27.3  407.7
   g_snoop[0].u_snoop/snoop_data[1]$_DFF_P_/CLK   slew 402.8   wire 134.6  542.4
   ...
   -65.2   slack (VIOLATED)      fast corner, hold

   snp0_credit (in) ... g_snoop[0].u_snoop/place16436/Y (BUFx2_ASAP7_75t_L)   47.3 fF  slew 308.2
   -88.6   slack (VIOLATED)      slow corner, setup

Two causes stood out. The snoop output registers that stay beside their pins
at the north and south edges were clustered with a spine tap's other sinks,
so one leaf net reached 130 um from the spine past a partition, where the top
has only M7, and read 134.6 ps of wire at the fast corner. That leaf set the
worst hold. Long data nets, such as the snoop credit inputs from the north
edge, were assigned to M2 and M3 and read over 300 ps of slew.

Each tap's registers at an edge now hang on a buffer of their own at the tap,
which drives one wire to a buffer among the registers (e0a6479), and the
balance brings those branches to the common arrival with the others. The
global route is now resistance-aware (fba97a9). On the same database and
before any repair, that alone took setup from -88.6 to -58.0 ps and hold
from -65.2 to -16.8 ps.

=========================  ==========  ==========
global route of top-cts-8  setup WNS   hold WNS
=========================  ==========  ==========
as routed in the flow      -88.6 ps    -65.2 ps
resistance-aware           -58.0 ps    -16.8 ps
=========================  ==========  ==========

Placement
---------

top-place-14 placed the RTL of 98c91f7 with the scan stitch of d7ca3c9 against
the partition's final views, with ideal clocks.

.. code-block:: text

   worst slack max -2.3
   tns max -10.4
   g_snoop[2].u_snoop/snoop_data[32]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  930.44  932.77   -2.33 (VIOLATED)

Clock tree
----------

top-cts-9 built the tree of runs/top_clock_tree_2.rst with the edge branches.

.. code-block:: text

   [INFO FLW-0939] 289 port input registers on 6 branches
   [INFO FLW-0944] 75 port output registers at the edges on 8 branches
   [INFO FLW-0942] 108 delay buffers on the branches
   [INFO FLW-0931] top registers 529.8 ps, partition pins 306.2 ps, partition registers 520.4 ps, gap 9.4 ps
   worst slack max -66.7
   worst slack min -54.3
       final | ... |   11.246 |   -39260.9 |        0.0 |      0 | g_request\[7\].u_register/req_data\[29\]$_DFF_P_/D

After the tree, setup read -66.7 ps at 2,000 endpoints with 18.2 ns of total,
against -169.4 ps and 157.5 ns in top-cts-8. Setup repair to the stage's
10 ps margin took 1,200 iterations in 50 minutes. It passed +3 ps within
25 minutes and spent the rest at +3.3 to +3.8 ps on snoop output registers.

Hold repair after the tree then stalled. From its 490th delay cell to its
1,020th, the total stood at 201 ps and the worst at -21.8 ps on
``u_registers/address[14]``'s scan input, and the run was stopped. A run of
the tree stage without repair (kept apart from the flow's databases) showed
the cause:

.. code-block:: text

   u_registers/address[14]$_DFF_P_/SI (SDFHx3_ASAP7_75t_L)  557.68  503.36  -54.32 (VIOLATED)
   u_registers/address[15]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  555.81  503.75  -52.06 (VIOLATED)
   ...
   u_registers/address[11]$_DFF_P_/SI (SDFHx4_ASAP7_75t_L)  546.60  504.60  -42.00 (VIOLATED)
   g_snoop[2].u_snoop/snoop_data[34]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  355.58  336.53  -19.06 (VIOLATED)

   0.0  462.5 v input external delay
   1.0  463.5 v scan_in[1] (in)
  35.4  498.9 v scan_in_1_buffer/Y (BUFx2_ASAP7_75t_L)
   4.5  503.4 v u_registers/address[14]$_DFF_P_/SI (SDFHx3_ASAP7_75t_L)
        537.9 ^ u_registers/address[14]$_DFF_P_/CLK   behind u_registers/u_capture_gate

Each mesh chain starts on a register address bit beside its ``scan_in`` pin
(0cb4b8c). The scan input may change from the mean clock arrival on, and
these registers sit behind the register block's clock gate, 75 ps later, so
each start misses hold by 40 to 54 ps at the slow corner. The general repair
buffered them to about -22 ps and then kept adding cells elsewhere without
gain. The scan inputs are now repaired at their capture pins, as the
partition's request inputs are (958e2d5), and the general repair is capped
at 3% of the instances (c858051). On the tree-only database the capture
repair placed 17 delay cells and left each start at +10.2 ps or more against
its 10 ps margin.

top-cts-10 ran the tree stage again with both changes. Its setup repair
followed top-cts-9's iteration for iteration to the same +11.2 ps. The
capture repair placed 17 delay cells on the chains' first registers, the
general repair 1,597 more on 1,330 endpoints in functional mode, and shift
mode found none. The stage took 1 h 57 min on 6 threads, 50 minutes of it in
setup repair.

.. code-block:: text

   [INFO FLW-0970] 17 delay cells at capture pins, 0 taken out for setup, 2 capture pins still within the margin
   [INFO RSZ-0046] Found 1330 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1597 hold buffers.
   [INFO RSZ-0033] No hold violations found.
   worst slack max 11.3
   worst slack min 9.1

Clock branches at global route
------------------------------

The tree-only database of top-cts-10 was routed globally in a session of its
own, with resistance-aware layers. Setup read -66.7 ps with the tree stage's
parasitics and -104.7 ps with the global route's, before any repair.

.. code-block:: text

   595.2 ^ clkbuf_leaf_2_clock_spine_1_1_0_output_regs/Y (BUFx12_ASAP7_75t_SL)
   607.6 ^ g_decision[2].u_buffer/occupied[0]$_SDFF_PN0_/CLK
   ...
  1463.7 ^ clock_spine_1_0_0_south_edge/Y (BUFx12f_ASAP7_75t_SL)
  1517.7 ^ g_snoop[2].u_snoop/snoop_data[37]$_DFF_P_/CLK
  -104.7   slack (VIOLATED)

The balance after the tree brought every branch within 8 ps of the latest
with the tree stage's estimate, but with the global route's the decision
buffer's branch was 90 ps later than the edge branch that captures its snoop
data. A trial balanced the branches once more on that database, with the
global route's parasitics, toward the branches' mean arrival weighted by
their registers. Late branches lost delay buffers and early ones gained them.

.. code-block:: text

   [INFO FLW-0941] 29 branches from 579.8 to 657.1 ps, target 594.2 ps
   [INFO FLW-0941] 29 branches from 586.8 to 605.8 ps, target 594.2 ps
   [INFO FLW-0946] 8 delay buffers added and 10 removed on the branches at global route
   worst slack max -136.8
   worst slack min -76.6

=====================  ==========  ==========
tree-only database     setup WNS   hold WNS
=====================  ==========  ==========
global route           -104.7 ps   -62.3 ps
branches rebalanced    -136.8 ps   -76.6 ps
=====================  ==========  ==========

The branch means closed to within 19 ps, but both worst slacks grew, since
the misses lie between single registers at the ends of a branch's spread
rather than between branch means. The edge branch of three registers that
lost its delay buffers then clocked its snoop output register 71 ps before
the decision buffer that feeds it. The trial is not part of the flow, and the
global route's misses are left to its setup and hold repair.

Global route
------------

top-grt-4 routed top-cts-10 globally, resistance-aware, in 10 min 46 s with
no overflow (16.84% of the resources used). Against the tree stage's +11.3 ps
and +9.1 ps, the global route read -104.9 ps of setup and -43.8 ps of hold
before repair. Slew repair then found 291 slew misses and inserted 395
buffers on 278 nets, which left setup at -37.7 ps on 665 endpoints with
4.58 ns of total.

.. code-block:: text

   Total          7323275       1233095           16.84%             0 /  0 /  0
   worst slack max -104.9
   worst slack min -43.8
   [INFO RSZ-0038] Inserted 395 buffers in 278 nets.
   [INFO RSZ-0094] Found 665 endpoints with setup violations.
        10* | ... |  -37.739 |   -43339.8 |    -4578.9 |    665 | g_snoop\[3\].u_snoop/snoop_data\[1\]$_DFF_P_/D
        62* | ... |  -35.205 |   -43053.0 |    -3732.7 |    665 | g_snoop\[3\].u_snoop/snoop_data\[1\]$_DFF_P_/D

Each setup move reroutes its nets, about 12 s an iteration here, and for 60
iterations the worst stood at -35.2 ps on an edge branch's snoop output
register. The run was stopped there, and the setup repair at global route is
now bounded to 150 iterations (a0b3cdf).

top-grt-5 ran the stage again with that bound and followed top-grt-4 to the
150th iteration. The repair's last pass of threshold-voltage swaps (523 of
its 581 resizes) then closed setup, and hold repair placed one delay cell at
a capture pin and 76 elsewhere in functional mode, with none in shift mode.

.. code-block:: text

       130* | ... |  -35.205 |   -42925.9 |    -1632.5 |    665 | g_snoop\[3\].u_snoop/snoop_data\[1\]$_DFF_P_/D
      final | ... |    2.322 |   -42486.8 |        0.0 |      0 | g_request\[4\].u_register/req_data\[16\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 581 instances: 58 up, 0 up match, 0 down, 523 VT
   [INFO RSZ-0046] Found 91 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 76 hold buffers.
   worst slack max 1.7
   worst slack min 5.0

=================  ==========  ==========  ==========
top-grt-5          setup WNS   setup TNS   hold WNS
=================  ==========  ==========  ==========
before repair      -104.9 ps   n/a         -43.8 ps
after slew repair  -37.7 ps    -4.58 ns
after repair       +1.7 ps     0           +5.0 ps
=================  ==========  ==========  ==========

Detailed route
--------------

top-route-3 routed top-grt-5's database in detail on 12 threads (a2f91d8) in
1 h 05 min, with no violation left after its optimization passes, against
about 100 minutes on 6 threads for top-route-2. Its first pass ended with
33,210 violations, against 36,282 in top-route-2. The router's peak memory
was 41.1 GB of the machine's 47 GB, so nothing else large can run beside it.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 33210.
   [INFO DRT-0199]   Number of violations = 8430.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 1:05:40[h:]min:sec. CPU time: user 38066.62 sys 1095.50 (993%). Peak memory: 41093676KB.

The final report's own drop analysis read 3.14% on VDD and 3.61% on VSS.
That analysis is the flow's, with its own feed points, not sign-off's with
the bump array, whose estimate on the grid alone was 0.96% and 1.36%
(run record Top power grid), so it is not the figure of record.

Sign-off timing of the routed top
---------------------------------

top-timing-3 ran the sign-off command on the routed top with only its
timing checks (``signoff run --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``),
so it is no sign-off. The partitions are timed by their Liberty views.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 320 s
   OPEN  electrical   7 of 13 items passed, 320 s
        fail slew/func/SS: 28 pins over; worst output609/A 0.4128 ns (at most 0.32), g_snoop[3].u_snoop/wire16845/A 0.4027 ns (at most 0.32)
   OPEN  slack        30 of 33 items passed, 321 s
        fail setup/func/SS: -0.031584 ns (at least 0), g_decision[6].u_buffer/empty$_SDFF_PN1_/QN to g_snoop[2].u_snoop/snoop_data[14]$_DFF_P_/D; 22 of 17442 endpoints miss, by 0.1355 ns in all
        fail hold/func/FF: -0.002134 ns (at least 0), g_port[3].u_input/completion_tag[1]$_DFF_P_/QN to g_snoop[2].u_snoop/snoop_data[44]$_DFF_P_/SI; 1 of 17411 endpoints miss

=========================  ======================  ======================
figure                     top-signoff-2           top-timing-3
=========================  ======================  ======================
setup WNS, func SS         -263.2 ps               -31.6 ps
endpoints missing setup    3,060                   22
hold WNS, func FF          -30.1 ps                -2.1 ps
pins over the slew limit   243 (SS)                28 (SS)
=========================  ======================  ======================

Both worst paths end at snoop output registers on the edge branches, as the
global route's did. Against this setup figure, the top's stage drops are
+29.3 ps from placement, +42.9 ps from the tree and +33.3 ps from global
route, each over its margin of 0, 10 and 0 ps. Unlike the partition's, the
top's sign-off reads worse than its global route, so the margins that the
partition's data set do not hold at the top.

Clock through the hierarchy
---------------------------

``make check-clock-top`` read the routed top with the partitions' final
netlists and extraction in one flat session a corner.

.. code-block:: text

   func   slow     all                   57517    480.7    581.2      581.2  100.4   474s
   func   fast     all                   57517    341.3    429.9      429.9   88.6   522s
   func   typical  all                   57517    389.6    481.7      481.7   92.1   505s
   CLOCK SKEW FAIL: func slow 100.4 ps, from 480.7 at u_reset_control/g_bank[4].reset_n$_DFF_P_/CLK to 581.2 at g_snoop[3].u_snoop/snoop_data[10]$_DFF_P_/CLK, over 100 ps

Insertion is within the 595 ps limit at every corner (581.2 ps at the slow
corner, against 683.7 ps in the second pass), and skew misses by 0.4 ps at
the slow corner (171.6 ps in the second pass). The partitions' registers
span 495.2 to 539.4 ps, and the top's own registers 480.7 to 581.2 ps, the
latest again a snoop output register on an edge branch.

Not run
-------

The ECO, the full sign-off run and the checks that followed on this
database are recorded in ``runs/top_eco.rst``. The edge branches keep the
port output registers' clock wires short, but global route still reads
their branches apart from the spine's, and the tree stage's setup repair
(50 minutes) and the scan inputs' capture repair (12 minutes) are the
slowest steps before routing.
