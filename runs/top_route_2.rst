Top of the second pass to GDS
=============================

``sf_top`` was taken from its placement at c82cb2f (top-place-8, in the
record of the top's clock tree) through the clock tree, global and detailed
routing to M7, and the final database with its GDS, on 8 threads. The tree
and the later stages read the abstract of the partition after its ECO
(bank-eco-3), and the final stages the one after the rerun ECO (bank-eco-4,
in the record of the partition with the new input stage).

Tree trials
-----------

Before the run, the tree stage was tried on the placed database in a scratch
area, building the tree and the partitions' branches without repair, and
reading arrivals at the slow corner with placement parasitics. The trials
changed one thing at a time from the settings of top-cts-4.

======================  =========  ==================  =====  =====  =========  ======  ======
trial                   trunk end  ungated registers   gated  tree   partition  setup   hold
                                   mean (min to max)   mean   cells  pins       WNS     WNS
======================  =========  ==================  =====  =====  =========  ======  ======
top-cts-4 settings      231.6      716.9 (681 to 796)  701.7  1,770  451.9      -220.7  -144.1
SLVT trunk and tree     200.7      616.2 (586 to 691)  614.1  1,758  348.6      -216.6  -113.6
gates 8 within 40 um    199.3      551.6 (521 to 627)  548.6  1,748  318.6      -216.7  -109.6
buffers 40 um apart     199.3      544.4 (511 to 620)  536.2  1,743  318.6      -212.0  -119.1
leaves 40 within 80 um  199.3      548.9 (531 to 615)  535.9  1,181  318.6      -233.4  -142.3
======================  =========  ==================  =====  =====  =========  ======  ======

Each row adds to the one above it, and the last is this run's. Arrivals are
in ps from the clock port. The partition pins' column is after
the balance, whose buffer goes to whichever side is earlier. The worst slack
is after the balance, before any repair, against the abstract after the
ECO. Tighter leaf clusters (12 sinks within 30 um) gave the same latency and
-244.3 ps, and BUFx24 in the tree's list changed nothing.

SLVT buffers took 100 ps off the top's registers and the trunk's end came
31 ps earlier. Clustering the 62 clock gates within 40 um, where the tree
builder had allowed 258 um, took 65 ps more. What is left is the H-tree below
the trunk's end, about 350 ps: five levels of two ``BUFx12`` each, about 30 ps
a buffer, with short wires. The run took the last row's settings for its
third fewer tree buffers, although the row above it missed setup by 21 ps less
and hold by 23 ps less before repair.

The worst setup paths before repair are those of top-cts-4, from a port FIFO
through an arbiter and the request crossbar to a partition's request pin.
They read -104.1 ps there against the routed partition's views before the
ECO, and -220.7 ps here against the views after it, since the ECO had put a
128 ps delay cell on the partition's ``req_valid`` input (the partition's
record).

.. code-block:: text

   600.4 ^ g_port[2].u_fifo/occupied[3]$_SDFFE_PN0P_/CLK (SDFHx2_ASAP7_75t_R)
  1003.9 v g_arbiter[7].u_arbiter/_115_/Y (OA211x2_ASAP7_75t_SL)
  1398.2 v u_request_crossbar/_10714_/Y (OR4x2_ASAP7_75t_SL)
  1466.5 v u_bank0/req_valid (sf_bank)
  1280.6 ^ u_bank0/clk_mesh (sf_bank)
   -26.5   library setup time
  -216.7   slack (VIOLATED)

Setup repair after the tree on such a database ran about 40 s an iteration
over 2,320 endpoints. The top now repairs only slew, capacitance and hold
after the tree and after global routing.

Clock tree stage
----------------

The tree stage (top-cts-5, 73280ab) took 49 minutes, most of it in hold
repair. The tree builder added 33 delay buffers to balance the clock gates'
branches against the ungated registers, and the balance put one buffer on
the top's side:

.. code-block:: text

   [INFO FLW-0931] top registers 563.4 ps, partition pins 318.8 ps, partition registers 581.8 ps, gap -18.4 ps
   [INFO FLW-0931] top registers 581.0 ps, partition pins 318.6 ps, partition registers 581.5 ps, gap -0.5 ps
   worst slack max -233.6
   worst slack min -155.5
   [INFO RSZ-0046] Found 3147 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5478 hold buffers.
   worst slack min 10.0

Shift mode then had no hold misses. The worst hold misses before repair were
on the mesh inputs into the port input registers (-105.5 ps at
``g_port[0].u_input/completion_tag[5]``) and on the scan links between the
top's registers, which functional mode also times.

Global route
------------

Global routing (top-grt-2) needed ten extra iterations and then had no
overflow on any layer. The repair after it found 248 slew misses and 335
hold misses:

.. code-block:: text

   M6              917067        190846           20.81%             0 /  0 /  0
   M7              805501         13393            1.66%             0 /  0 /  0
   Total          7289577       1294138           17.75%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 869589 um
   worst slack max -273.9
   [INFO RSZ-0038] Inserted 377 buffers in 245 nets.
   [INFO RSZ-0032] Inserted 377 hold buffers.
   worst slack min -3.7

Setup read 40 ps worse at global route than after the tree, against the same
partition views. The stage took 33 minutes.

Detailed route and GDS
----------------------

Detailed routing (top-route-2) took 1 hour 39 minutes on 8 threads beside the
partition's ECO, with a peak of 24.7 GB. It left 36,282 violations after its
first pass, 8,442 after the second and 446 after the fourth, held one marker
from the 21st pass to the 45th, and ended with none:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 36282.
   [INFO DRT-0199]   Number of violations = 8442.
   [INFO DRT-0199]   Number of violations = 7383.
   [INFO DRT-0199]   Number of violations = 446.
   [INFO DRT-0199]   Number of violations = 0.

The scan shift simulation's first read of the routed netlist failed:

.. code-block:: text

   ERROR: Cannot add cell `\bank_clock_east_1' because a signal with the same name was already created

The trunk's procs had named each buffer's output net after the buffer, and a
Verilog module cannot hold a wire and a cell of one name. The procs now name
the net with an ``_output`` suffix (b71d8b5), and the final report's hook
renames any net that shares a cell's name before the netlist and SPEF are
written. The final report and the GDS merge were run again on the routed
database and renamed 12 nets. A sign-off run begun on the first netlist was
stopped.

Sign-off
--------

``signoff run signoff/sf_top.toml -j 6`` on the renamed database, run
top-signoff-2, read the partition's views after its rerun ECO (bank-eco-5).
Its first results:

.. code-block:: text

   OPEN  slack        25 of 33 items passed
           fail setup/func/SS: -0.26315 ns (at least 0), g_port[2].u_fifo/head_empty$_SDFFE_PN1P_/QN to u_bank2/req_data[34]; 3060 of 16530 endpoints miss, by 326.4 ns in all
           fail output_setup/func/SS: -0.098308 ns (at least 0), g_snoop[1].u_snoop/snoop_data[77]$_DFF_P_/QN to scan_out[7]; 2 of 390 endpoints miss
           fail hold/func/FF: -0.030056 ns (at least 0), req2_data[66] to g_port[2].u_input/completion_tag[5]$_DFF_P_/D; 65 of 16499 endpoints miss
           fail hold/shift/SS: -0.43884 ns (at least 0), u_ring_node/access_request$_SDFFE_PN0P_/QN to u_registers/u_request_sync/first_stage[1]$_DFF_P_/D; 35 of 16518 endpoints miss
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 243 pins over; worst u_request_crossbar/_05266_/B 0.4287 ns (at most 0.32)
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.1521 % (at most 2), 15.1 mV at u_bank4 (72.792, 63.606)
           fail drop/VSS: 2.6847 % (at most 2), 18.8 mV at u_bank1 (213.624, 220.05)
   FAIL  macros       7 of 8 items passed
           fail pending/lef/sf_bank: nothing fails under the pending row sf_top:macros:lef/sf_bank: remove the row
   FAIL  lvs          7 of 8 items passed
           fail pending/*: nothing fails under the pending row sf_top:lvs: remove the row
   PASS  routing      6 of 6 items passed

=====================  ==================  ==================
figure                 top-signoff-1       top-signoff-2
=====================  ==================  ==================
setup WNS, SS          -432.9 ps           -263.2 ps
setup endpoints        3,004               3,060
hold WNS, func         -219.5 ps           -30.1 ps (FF)
hold WNS, shift        -537.6 ps           -438.8 ps (SS)
pins over slew, SS     588, worst 911.6    243, worst 428.7
IR drop VDD, VSS       10.27%, 2.65%       2.15%, 2.68%
macros, LVS items      fail                pass (stale pending rows)
=====================  ==================  ==================

Every design item of the macro and LVS checks passed, since the top was placed
and signed off with the routed partition's views of one outline. Each check
failed only on its pending row from the first pass, which was then removed.
The first pass's 10.3% VDD drop sat on the spine's edge rows, which now keep
their vias to M7. The worst drop is now over the partitions, at 2.15% and
2.68% against the top's 2% share.

Setup misses at the partitions' request pins, as after the tree. The path
runs from a port FIFO's head state through an arbiter and the request
crossbar, about 870 ps of the top's cycle 1, against the 800 ps that the
budget gives it. The shift-mode hold misses are on the ring to mesh
synchronizers' inputs: the shift constraints time both clocks in phase and
carry none of the functional constraints' crossing exceptions, and the ring's
registers are clocked about 440 ps before the mesh's.

Flat timing and the clock through the hierarchy
-----------------------------------------------

The flat sessions read both levels' final netlists, the top's SPEF and the
partition's SPEF for each of its eight copies. Each session took 11 to 14
minutes and about 6.8 GB, where the earlier estimate had been 35 minutes and
24 GB. They ran one process a corner, three side by side, with the same
arguments as ``make check-flat-top`` and ``make check-clock-top``.

.. code-block:: text

   mode     corner    setup WNS    setup TNS   hold WNS     hold TNS  copies   time
   func     slow         -316.3    -723072.8      -25.6        -47.2       8   716s
   shift    slow         4291.5          0.0     -438.8      -8976.5       8   665s
   func     fast           35.9          0.0      -33.6       -376.8       8   841s
   shift    fast         4468.6          0.0     -320.1      -6824.8       8   860s
   func     typical       -42.0       -431.1      -24.9        -40.5       8   791s
   shift    typical      4400.0          0.0     -361.3      -7312.4       8   760s

Flat setup is 53 ps worse than sign-off's, because flat timing follows the
request from the top's port FIFO into the partition's request register,
where sign-off stops at the pin with the view's arc.

.. code-block:: text

   mode   corner   level      kind       sinks earliest   latest  insertion   skew
   func   slow     top        register    7733    512.1    683.7
   func   slow     u_bank0    register    6041    525.7    575.9
   func   slow     u_bank0    macro          5    571.5    590.5
   func   slow     all                   56101    512.1    683.7      683.7  171.6
   func   fast     all                   56101    345.5    498.8      498.8  153.3
   func   typical  all                   56101    404.0    564.0      564.0  160.0
   CLOCK INSERTION FAIL: func slow 683.7 ps at g_port[2].u_input/completion_tag[3]$_DFF_P_/CLK, over 595 ps
   CLOCK SKEW FAIL: func slow 171.6 ps, from 512.1 at u_registers/data[6]$_DFF_P_/CLK to 683.7 at g_port[2].u_input/completion_tag[3]$_DFF_P_/CLK, over 100 ps

The partitions' registers and RAMs lie within the cap, up to 590.5 ps. The
top's own registers spread from 512 to 684 ps, and the late ones are the port
input registers, on the leaves where the tree stage's hold repair worked
longest.

Project checks
--------------

==========================  ========================================
check                       result on top-route-2
==========================  ========================================
SLVT share                  18.66% of cells, limit 35%
hold buffers                5.11% of cell area, under 8%
channel width               11.664 um, limit 12 um
scan shift simulation       9 chains flushed in 964 s
wire-delay correlation      28.4% median error over 57,945 nets
==========================  ========================================

The wire-delay check reads a median signed error of -7.2% at the top, and
the global route's total at 0.682 of the extraction.

The clock check fails at the same port input registers that set the
insertion:

.. code-block:: text

   OPEN  clocks       11 of 16 items passed
           fail port_skew/func/SS/clk_mesh: 0.10399 ns (at most 0.05), g_port[2].u_input/completion_tag[3]$_DFF_P_/CLK at 0.6756, mean 0.5716; 44 of 616 port registers over
           fail slew/func/TT: 250 ps (at most 60), g_port[2].u_input/completion_tag[4]$_DFF_P_/CLK; 102 of 7868 pins over

These registers take the mesh inputs, whose hold needed up to 105 ps of delay
after the tree, and the tree stage put most of its 5,478 hold buffers around
them. Their clock leaves then reach them late and slowly. That the hold
buffers pushed the registers away from their leaf buffers is a reading of the
figures, not traced in the layout.

Not checked
-----------

The run's mutants group passed after 77 minutes. Its drc group ended at
113 minutes with four rules that stock blocks do not break, all in the power
grid:

.. code-block:: text

   FAIL  drc          3 of 7 items passed, 6760 s
           fail rule/M4.W.3: 24 of 'M4 vertical width may not be an even integer multiple of its minimum width'
           fail rule/M6.W.3: 24 of 'M6 vertical width may not be an even integer multiple of its minimum width'
           fail rule/M7.W.3: 520 of 'M7 horizontal width may not be an even integer multiple of its minimum width'
           fail rule/V6.S.1-2-3: 48183 of 'Min. spacing between V6 : 45nm' at (241.58, 142.02) in sf_top
   SIGNOFF FAIL sf_top (not signed off): 21 passed; failed: macros, drc, lvs, levels, record; open: ir, slack, clocks, electrical

The V6 markers lie in the M6 to M7 via arrays, the first around the spine's
centre, which suggests that the edge rows' new connection lacks the wider cut
pitch of the rest of the grid. That was not traced before the pass ended. The tree
trials read placement parasitics at the slow corner only. The
shift-mode flat sessions time every path of the mode, as sign-off's slack
check does, including the crossings that the shift constraints leave without
exceptions. The top's figures were not written to ``runs/signoff.csv``, so
its record check compares nothing of this pass. Setup was not repaired after
the tree or after global routing, by design of this pass, and how much such a
repair would have gained at the request pins was not measured.
