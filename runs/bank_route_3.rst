Partition with the new input stage and request budget
=====================================================

``sf_bank`` was rebuilt from synthesis after two changes: the input stage's
clock gates take their enables from registers only (2d33995), and the
request inputs keep 170 ps inside the partition, with 800 ps outside
(5452915, cause in the record of the top's clock tree). The flow ran on 8
threads. A first start with the 600 ps budget was stopped in detailed
routing once the top's trial showed the budget short. Its tree stage had
ended at +4.8 ps.

Synthesis gave 26,092 cells. The placed partition fills 52.35% of its core
(``make check-utilization``), and global routing had no overflow on any
layer.

Stage figures
-------------

Setup at the slow corner and hold, in ps, from ``make bank-stages``
(placement with ideal clocks, the tree and global route with the built tree
and their stage's parasitics, the final row from the flow's extraction) and
from sign-off for the last row.

=======================  ==========  ==========  ==========
stage                    setup WNS   setup TNS   hold WNS
=======================  ==========  ==========  ==========
placement                -15.2       -77.5       -2.2
clock tree               -46.6       -346.7      +6.7
global route             -19.4       -82.6       -1.1
final, flow extraction   -73.6                   +0.8
sign-off, base           -73.6       -7,049      +0.4 (FF)
=======================  ==========  ==========  ==========

Setup falls by 54 ps from global route to sign-off and by 58 ps from
placement. These are the first stage figures that the stage margins can be
set from, since the earlier passes' global-route rows were void (see the
wire-delay correlation below).

The tree and global-route misses are on the request inputs, which now have
170 ps from the pin: ``u_input/tail[1]`` takes ``req_valid`` through the
enqueue decision. The base database missed at sign-off on the B3 path from
the gated compare register to the gated result register:

.. code-block:: text

   0.2734 ^ u_lookup/compare_ways[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.4345 ^ u_lookup/compare_ways[14]$_DFF_P_/QN (fanout 4, 19.4 fF, 248 ps slew)
   0.9332 ^ u_lookup/_5096_/Y (NAND2x2_ASAP7_75t_SL, fanout 39)
   1.2504 v u_lookup/result_write_data[57]$_DFF_P_/D
   1.2150 ^ u_lookup/result_write_data[57]$_DFF_P_/CLK
  -0.0736   slack (VIOLATED)

The capture register's gated clock arrives 58 ps before the launch's, and
the launch flop drives 19.4 fF at 248 ps of slew. 29 pins were over the
320 ps slew limit at the slow corner, the worst at 334 ps.

ECO stage
---------

The first ECO on this database (bank-eco-2) repaired to -15.8 ps on its own
estimate, added 709 buffers and 193 hold buffers, and then stopped in
detailed routing:

.. code-block:: text

   [ERROR DRT-1231] Pin u_lookup/result_flush_tag\[14\]$_DFF_P_/SE does not have access point

A second detailed route in the same session, with every signal wire removed,
ended its 10 iterations at 800 markers (381 shorts, 292 end-of-line
keep-outs). The ECO now takes again the nets of every cell within 0.5 um of
a new or resized cell, 6,013 nets besides the 714 whose pins changed, and
gives the router 20 iterations. The rerun (bank-eco-3, c185aac) routed to
the two known markers at the tag RAMs' lowest read-data pins.

Sign-off
--------

``signoff run signoff/sf_bank.toml -j 8`` on the ECO database, run
bank-signoff-2, took 29 minutes:

.. code-block:: text

   FAIL  slack        28 of 36 items passed
           fail hold/func/FF: -0.007145 ns (at least 0), req_data[53] to u_input/g_slot[0].slot[53]$_DFF_P_/D; 53 of 12498 endpoints miss
           fail setup/func/SS: -0.14989 ns (at least 0), req_valid to u_input/tail[1]$_SDFF_PP0_/D; 176 of 12498 endpoints miss, by 4.348 ns in all
   OPEN  routing      5 of 6 items passed
   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 19 pins over; worst u_lookup/_5485_/A2 0.3389 ns (at most 0.32)
   FAIL  record       16 of 17 items passed
           fail setup_slack_ns: -0.14989, recorded as -0.020605 (within 0.02)
   SIGNOFF FAIL sf_bank (not signed off): 24 passed; failed: slack, record; open: routing, electrical

The ECO made setup worse. Its hold repair, with a 10 ps margin, put a 128 ps
delay cell (``hold7433``, HB4xp67) on ``req_valid`` ahead of its whole
fanout, where the base database had met hold at +2.4 ps at the fast corner.
Sign-off before the ECO had ``req_valid`` at -16.1 ps into the input queue's
tail counter. After it the same path misses by 150 ps:

.. code-block:: text

   1084.0 v req_valid (in)
   1211.7 v hold7433/Y (HB4xp67_ASAP7_75t_R)
   1342.8 ^ u_input/tail[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)

An earlier reading of this run put the loss on the nets that the ECO routed
again. The path report shows the delay cell instead. The hold misses are on
the request data into the queue slots, which met hold at +0.4 ps before the
ECO and read -7.1 ps after it.

Every other check passed: gate-level simulation (24 of 24, which failed in
the first pass before the bench's reset fix), equivalence, LVS, DRC, the
grid, IR drop (0.565% on VDD, 0.528% on VSS), power (42.07 mW on the
workload at TT), clocks (port skew 24.5 ps at SS, clock slew 49.0 ps at TT),
crossings, bench, coverage and mutants. ``runs/signoff.csv`` still held the
first pass's figures, so the record check failed on the moved setup slack.
The slack, electrical, power and IR checks were then run again with
``--record``, which wrote this pass's figures to ``runs/signoff.csv``.
The project's own checks on this database give an SLVT share of 28.54% and
hold buffers at 6.22% of cell area.

ECO reruns
----------

The ECO was run twice more on the same base database and extraction, each on
6 threads beside the top's routing.

The first rerun (bank-eco-4, 9c3cfc6) kept the request input nets out of
hold repair with ``set_dont_touch``. The repair then put a 144 ps HB4xp67 on
the net behind ``req_valid``'s first buffer instead, and flat timing on the
result read -175.0 ps at the tail counter. Its sign-off was stopped.

The second rerun (bank-eco-5, b6c1387) sets a hold false path from the
request inputs for the ECO's own hold repair, in both modes. Sign-off still
times their hold. ``req_valid`` keeps its original buffer, and the ECO
inserted 193 hold buffers with none on the request paths. Its full sign-off,
run bank-signoff-3, took 29 minutes on 6 threads:

.. code-block:: text

   OPEN  slack        29 of 36 items passed
           fail setup/func/SS: -0.054532 ns (at least 0), u_input/request[9]$_DFF_P_/QN to u_pending/g_entry[2].u_entry/valid$_SDFFE_PP0P_/D; 179 of 12498 endpoints miss, by 3.678 ns in all
           fail hold/func/FF: -0.007287 ns (at least 0), req_data[53] to u_input/g_slot[0].slot[53]$_DFF_P_/D; 58 of 12498 endpoints miss, by 0.1537 ns in all
   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 19 pins over; worst u_lookup/_5485_/A2 0.3348 ns (at most 0.32)
   OPEN  routing      5 of 6 items passed
   FAIL  record       16 of 17 items passed
   SIGNOFF FAIL sf_bank (not signed off): 24 passed; failed: record; open: routing, slack, electrical

===================  ===============  ===============
figure               bank-signoff-2   bank-signoff-3
===================  ===============  ===============
setup WNS, SS        -149.9 ps        -54.5 ps
setup TNS, SS        -4,348 ps        -3,678 ps
hold WNS, FF         -7.1 ps          -7.3 ps
pins over slew       19               19
router markers       2                2
===================  ===============  ===============

The worst setup path is now inside the partition, from the request register
to the 43 pending entries' compare logic. The register's SDFHx1 drives
12.2 fF at 163 ps of slew, and a ``BUFx24`` that the flow's repair placed
drives 39 loads over 52.8 fF, which reach the far entries at 249 ps of slew.
The request data's hold misses, 7.3 ps at most, stay as they were after the
first ECO. They met hold at +0.4 ps before any ECO. Which of the
ECO's changes moved them was not traced. The record check failed on the moved figures,
which were then written to ``runs/signoff.csv`` by a run of the slack,
electrical, power and IR checks with ``--record``.

Wire-delay correlation
----------------------

``make check-rc-bank`` compared each net's wire delay, from a global route
of the stage's database with the flow's layer RC, with the base database's
extraction. It read a median error of 27.0% over 29,609 nets against the
specification's 10%, the global route's total at 0.737 of the extracted,
and 27.7% over the 2,898 nets with at least 1 ps of wire. The layer RC has
not been fitted yet. The stage figures of the earlier passes' global-route
rows (bank-grt-1 and bank-grt-2) read a database without its global route and
so counted no wire at all. They are void.


The median signed error is -0.3%, so the layer RC has no overall bias. The
error follows the net's length. Taking each net's slowest load, the global
route reads these fractions of the extracted delay:

=========================  ======  ============  ===============
extracted wire delay       nets    median ratio  middle half
=========================  ======  ============  ===============
under 0.1 ps               16,624  1.184         0.878 to 1.458
0.1 to 1 ps                10,087  0.879         0.715 to 1.090
1 to 10 ps                 1,805   0.737         0.644 to 0.842
10 ps and more             1,093   0.713         0.630 to 0.791
=========================  ======  ============  ===============

The nets that set timing read about 0.72 of their extracted delay, and the
shortest read high. One scale on every layer can move only the long nets'
figure, so a fit needs the layers' shares of each net, which this check does
not yet write. This breakdown was computed once from the check's two delay
files and is not part of ``make check-rc-bank``.
