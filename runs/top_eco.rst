ECO and sign-off of the routed top
==================================

The routed top of top-route-3 read setup -31.6 ps on 22 endpoints, hold
-2.1 ps on one and 28 pins over the slew limit in the sign-off command's
timing checks (top-timing-3), and 100.4 ps of skew through the hierarchy.
The partition closes the same kind of gap with a scripted ECO on sign-off's
own extraction, and the top now does the same (``make top-eco``, a77c8ae).

Causes
------

The setup misses were data paths whose delay only extraction shows. The
worst started at a decision buffer's ``empty`` flag, which drives about 300
loads through four BUFx5 stages, and ended at a snoop output register.
Placement and global route had read these paths with estimated wires, and
global route's repair had closed them at +1.7 ps.

The skew came from one edge branch. The tree builder gives every edge
branch two buffer levels below its edge buffer, and the branch of
``clock_spine_1_0_1`` at the south edge serves only two registers, so each
leaf buffer drove one register. Those two registers
(``g_snoop[3].u_snoop/snoop_data[10]`` and ``[11]``) came at 581.2 ps at
the slow corner, 18 ps after the latest other sink (a tag RAM at 563.3 ps),
and set the skew. The earliest sink was a reset register at 480.7 ps.

Fix
---

``make top-eco`` runs ``flow/common/eco.tcl``, the partition's ECO script,
on the routed top with the SPEF of the timing-only sign-off run, and reads
``flow/sf_top/clock_eco.tcl`` before the data repairs. That step takes each
register that a leaf buffer of an edge branch drives alone onto the leaf
buffer's input net and removes the buffer. The data repairs then run as in
the partition: slew and capacitance with 20% margin, setup to 10 ps
(bounded to 100 iterations), and hold to 3 ps in both modes with the
scan inputs repaired at their capture pins. The final report now gives each
port's net the port's name, since the netlist had left the scan_in ports'
nets (``scan_in_N_port``) unconnected to their ports.

.. code-block:: text

   worst slack max -31.6
   worst slack min -2.1
   [INFO FLW-0981] 2 single-register leaf buffers removed from the edge branches
   [INFO RSZ-0034] Found 101 slew violations.
   [INFO RSZ-0038] Inserted 79 buffers in 91 nets.
   [INFO RSZ-0094] Found 56 endpoints with setup violations.
       final |  0 |  53 |  0 |  1 |  14 | +0.0% |  10.024 | ... |  0 | g_snoop\[2\].u_snoop/snoop_data\[61\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 23 hold buffers.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO FLW-0962] 164 cells changed, 1778 nets beside them taken again
   [INFO FLW-0960] ECO reroutes 247 nets
   [INFO DRT-0199]   Number of violations = 12291.
   [INFO DRT-0199]   Number of violations = 1030.
   [INFO DRT-0199]   Number of violations = 755.
   [INFO DRT-0199]   Number of violations = 50.
   [INFO DRT-0199]   Number of violations = 0.

The ECO's own timing read the same worst slacks as sign-off before any
edit (-31.6 ps and -2.1 ps), so the SPEF and the session's corners match
sign-off's. It took 65 minutes on 6 threads, of which the incremental
detailed route took 45. The router held at 25 violations for three
iterations and reached none at its ninth. The finish stage and the GDS took another 15 minutes.

Equivalence of the partitions' scan inputs
------------------------------------------

The first full run on the ECO's database (started at 18ab0f5 and stopped
after its equivalence check) failed ``equiv`` on eight macro inputs.

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 344 s
           fail macros: 8 of 768 macro inputs differ from the synthesised netlist: u_bank7/scan_in[0], ...

Since 0cb4b8c each chain starts at the top's flops beside its scan_in port
and enters its partition at ``scan_in[0]``, which the synthesised netlist
drives from the port itself. The second pass's chains entered the
partitions first, so the pin matched. Inside the partition the pin reaches
only the scan input of ``completion_entry[1]``, its first chain flop,
through hold cells and the port buffer, and the partition's own equivalence
with ``scan_en`` low proves its registers blind to it. The top's
``[[inserted]]`` entry now holds ``u_bank*/scan_in[0]`` with ``scan_en``
(209ca79), with that reason written, and a run of ``equiv`` alone with the
hold passed all 6 items. The full run was restarted at 209ca79.

Sign-off of the first ECO (top-signoff-3)
-----------------------------------------

The full run at 209ca79 on the database of top-eco-1 gave setup -277.9 ps
at the slow corner, against -31.6 ps before the ECO, and 119 pins over the
slew limit.

.. code-block:: text

   FAIL  slack        28 of 33 items passed, 2354 s
           fail setup/func/SS: -0.27787 ns (at least 0), g_port[3].u_fifo/occupied[3]$_SDFFE_PN0P_/QN to g_request[7].u_register/req_data[38]$_DFF_P_/D; 67 of 17442 endpoints miss, by 10.66 ns in all
   FAIL  electrical   1 of 13 items passed, 2349 s
           fail slew/func/SS: 119 pins over; worst g_port[0].u_input/request_fields[9]$_DFF_P_/D 0.9811 ns (at most 0.32), output725/A 0.9743 ns (at most 0.32)

   1   18.8386    0.0410    0.0271    1.2911 ^ g_request[7].u_register/place10348/Y (BUFx6f_ASAP7_75t_SL)
   1   28.0210    0.6743    0.2894    1.5805 ^ g_request[7].u_register/wire19387/Y (HB1xp67_ASAP7_75t_R)

The ECO's slew repair had buffered 79 long wires, 75 of them with the
weakest hold cell, HB1xp67. OpenROAD-flow-scripts sets the don't-use list
in each stage's script, and ``load_design`` does not, so the ECO session
allowed every cell. The partition's ECO of bank-eco-6 ran the same way and
left one don't-use cell (a NOR2xp67 from its setup repair) in the signed-off
database. ``eco.tcl`` now sets the list after loading (b5b46ce), and the
hold repair lifts it for the hold cells alone, as before.

The run's other checks all passed, and two clock targets missed.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5085 s
   PASS  lvs          7 of 7 items passed, 1509 s
   PASS  ir           2 of 2 items passed, 2466 s
   FAIL  clocks       13 of 16 items passed, 4511 s
           fail slew/func/TT: 63.853 ps (at most 60), u_events/counted_next[15]$_SDFF_PN0_/CLK; 14 of 8324 pins over
           fail port_skew/func/FF/clk_mesh: 0.05091 ns (at most 0.05), g_snoop[3].u_snoop/snoop_data[10]$_DFF_P_/CLK at 0.4096, mean 0.3587; 2 of 632 port registers over
   SIGNOFF FAIL sf_top (not signed off): 26 passed; failed: slack, clocks, electrical

The clock slew miss is one leaf net of the tree builder, a BUFx12 driving 41
registers of the event counters, since the tree's clusters take up to 40
sinks over 80 um. The port skew miss is the edge branch whose leaf buffers
the ECO removed: its two registers still come 50.9 ps after the port
registers' mean at the fast corner, and 39.2 ps and 46.3 ps after it at the
slow and typical corners. Neither was repaired in this pass.

========================  ======================  ======================
check                     top-signoff-2           top-signoff-3
========================  ======================  ======================
setup WNS, func SS        -263.2 ps               -277.9 ps
hold WNS, func FF         -30.1 ps                -6.9 ps
slew, pins over at SS     243                     119
IR drop, VDD and VSS      2.15% and 2.68%         1.41% and 1.45%
DRC                       48,751 markers          pass
port skew at SS           104.0 ps                39.2 ps
clock slew at TT          250 ps, 102 pins over   63.9 ps, 14 pins over
========================  ======================  ======================

Decap cells
~~~~~~~~~~~

The ECO's ``remove_fillers`` takes out the decap cells with the fillers,
and the ECO places fillers alone afterwards. The top's final database of
this run has no decap cell where the routed database had 124,416, and the
partition's signed-off database has none where its routed one had 23,800.
Static IR drop and every sign-off check are unaffected, but a database
without decaps has no on-die decoupling in its rows. A second ECO that
removed only the cells of the fill list (4576ffc) stopped in detailed
placement, which found no site for 116 of its new and resized cells among
the locked decaps (DPL-0036), and the change was reverted. From the third
ECO on, the decaps are placed again with the fillers before the ECO's router
(below), and the partition's signed-off database, made before that, still
has none.

Second ECO (top-eco-2)
----------------------

The ECO was run again on the same routed database and extraction at
b5b46ce, with the don't-use list set. Its slew repair again buffered 79
wires, now with plain buffers, and its setup repair again ended at +10.0 ps
in its own session. The router reached no violation at its eighth
iteration. The ECO took 70 minutes on 6 threads. Through the hierarchy
(``make check-clock-top``) its clock reads 563.3 ps of insertion and 82.8 ps
of skew at the slow corner, 72.6 ps at the fast and 73.5 ps at the typical
corner.

.. code-block:: text

   [INFO RSZ-0038] Inserted 79 buffers in 97 nets.
   [INFO RSZ-0051] Resized 56 instances: 19 up, 0 up match, 0 down, 37 VT
   [INFO RSZ-0032] Inserted 38 hold buffers.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO FLW-0962] 179 cells changed, 1826 nets beside them taken again
   [INFO FLW-0960] ECO reroutes 265 nets
   [INFO DRT-0199]   Number of violations = 0.

The ECO's own session times every new or changed net without parasitics
(``EST-0027``, wire load models), since only the unchanged nets carry the
extraction. That is why the first ECO's hold-cell repeaters looked sound to
it, and it leaves a gap between the ECO's figures and sign-off's on every
net that the ECO touched.

The sign-off command's timing checks alone on the second ECO's database
(top-timing-4) read setup -47.4 ps at the slow corner on 19 endpoints, hold
-5.7 ps at the fast corner on the same scan input as before, and 12 pins
over the slew limit.

.. code-block:: text

   fail setup/func/SS: -0.047406 ns (at least 0), g_port[1].u_fifo/occupied[0]$_SDFFE_PN0P_/QN to g_request[7].u_register/req_data[50]$_DFF_P_/D; 19 of 17442 endpoints miss, by 0.2799 ns in all
   fail hold/func/FF: -0.005693 ns (at least 0), g_port[3].u_input/completion_tag[3]$_DFF_P_/QN to g_snoop[2].u_snoop/snoop_data[0]$_DFF_P_/SI; 1 of 17411 endpoints miss
   fail slew/func/SS: 12 pins over; worst output593/A 0.4497 ns (at most 0.32), output609/A 0.4225 ns (at most 0.32)

   1   18.1596    0.0382    0.0318    1.3072 ^ g_request[7].u_register/place10004/Y (BUFx6f_ASAP7_75t_SL)
   1   27.1052    0.1834    0.0910    1.3982 ^ g_request[7].u_register/wire19389/Y (BUFx2_ASAP7_75t_L)
                   0.2822    0.0798    1.4780 ^ g_request[7].u_register/req_data[50]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

The worst path ends through one of the ECO's slew repeaters, a BUFx2 that
drives 27 fF of wire, which the ECO's session saw without its wire. The ECO
as it stands repairs what extraction shows and then spoils the nets that it
touches, so it needs parasitics for those nets, for example an estimate
from the incremental global route for the changed nets alone, or a second
pass on the extraction of its own result.

===============================  ==============  ==============  ==============
figure                           top-timing-3    top-signoff-3   top-timing-4
===============================  ==============  ==============  ==============
database                         top-route-3     top-eco-1       top-eco-2
setup WNS, func SS               -31.6 ps        -277.9 ps       -47.4 ps
setup endpoints over             22              67              19
hold WNS, func FF                -2.1 ps         -6.9 ps         -5.7 ps
pins over the slew limit, SS     28              119             12
skew through the hierarchy, SS   100.4 ps        82.6 ps         82.8 ps
===============================  ==============  ==============  ==============

Flat timing of the second ECO's database (``make check-flat-top``, with the
partitions' final netlists and extraction) read setup -55.05 ps (TNS
-359.39 ps) and hold +11.77 ps in the functional mode at the slow corner.
Its other five sessions were still running when this record was written and
are not recorded.

Third ECO (top-eco-3)
---------------------

Three changes went into the ECO at d5958ba. The session now estimates every
net from placement with the fitted layer RC, reads the extraction over that
estimate and estimates again each net whose pins the ECO changes, after the
clock edits and again after the shift-mode constraints read the SPEF a
second time. The clock step takes the last buffer out of an edge branch
that drives registers alone, and gives each leaf whose worst clock-pin slew
at the slow corner is over 55 ps a second buffer for the half of its
registers farther from its driver. Decaps and fillers are placed again
before the ECO's router.

.. code-block:: text

   [INFO FLW-0982] 2 registers moved from clkbuf_0_clock_spine_1_0_1_south_edge_output onto clock_spine_1_0_1_south_edge_output
   [INFO FLW-0984] 20 of 41 registers of clknet_leaf_1_clock_spine_1_1_0_output_regs moved to clkbuf_leaf_1_clock_spine_1_1_0_output_regs_split_output (67.8 ps)
   [INFO FLW-0985] 6 clock leaves split
   [INFO FLW-0963] 16 changed nets estimated
   worst slack max -32.7
   [INFO RSZ-0038] Inserted 80 buffers in 90 nets.
       final |  0 |  44 |  1 |  0 |  6 | +0.0% |  10.104 | ... |  0 | g_request\[1\].u_register/req_data\[12\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 9 hold buffers.
   [INFO FLW-0962] 145 cells changed, 1914 nets beside them taken again
   [INFO DPL-0001] Placed 159890 filler instances.
   [INFO DRT-0199]   Number of violations = 12472.
   [INFO DRT-0199]   Number of violations = 0.

No ``EST-0027`` line remains in the log. The router started from about as
many violations as without the decaps (12,472 against 12,291) and reached
none at its ninth iteration, and the final database holds 124,338 decaps
(124,416 before the ECO). The ECO took 45 minutes on 10 threads, and the
finish stage and the GDS another 10.

The full sign-off run on it (top-signoff-4, at d5958ba) found three kinds
of miss.

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1045 s
           fail opens: 3 of 56822 signal nets open: clkbuf_leaf_1_clock_spine_1_1_0_output_regs_split_output (g_decision[2].u_buffer/older[0][0]$_DFFE_PP_/CLK on M1 at 403.893 158.362 um does not reach clkload200/A), ...
   FAIL  slack        30 of 33 items passed, 597 s
           fail setup/func/SS: -0.056722 ns (at least 0), u_bank0/dec_valid to g_snoop[1].u_snoop/snoop_data[31]$_DFF_P_/D; 7 of 17442 endpoints miss, by 0.1466 ns in all
           fail hold/func/FF: -0.00275 ns (at least 0), g_arbiter[5].u_arbiter/credits[2]$_SDFF_PN0_/QN to g_arbiter[7].u_arbiter/after_last[2]$_SDFFE_PN0P_/SI; 2 of 17411 endpoints miss
   FAIL  electrical   7 of 13 items passed, 592 s
           fail slew/func/SS: 12 pins over; worst input199/A 0.4229 ns (at most 0.32), input49/A 0.3687 ns (at most 0.32)

Three of the six split leaves were open. The clock step ran before the
incremental global route started, so the router had no guides for the nets
that it made. The setup miss runs through a BUFx24 in the spine that drives
a 131 um net to two loads beside the north edge, and the slew at the far end
was 323 ps. The ECO had rerouted that net, since a cell beside its loads
changed, and its extraction now holds one 3.5 kOhm segment on a thin layer,
6,140 Ohm in all against 2,589 Ohm in the routed top. The worst slew pin is
the same kind of net, a port net that the ECO's slew repair buffered at the
pin (``wire19451``, a BUFx16f) and that then ran 208 um to ``input199``.
The top's own global route assigns layers by resistance and the ECO's
incremental route did not.

The run's other checks passed, DRC on the database with the decaps among
them, and both clock targets were met: clock-pin slew 47.2 ps at the typical
corner (63.9 ps in top-signoff-3) and the port registers within 43.4 ps of
their mean at the fast corner (50.9 ps), the worst now a snoop output
register at the north edge. The clock figures were read with three split
leaves open, so they are confirmed on the fourth ECO below.

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 2326 s
   PASS  drc          3 of 3 items passed, 3926 s
   SIGNOFF FAIL sf_top (not signed off): 24 passed; failed: routing, lvs, parasitics, slack, electrical

The fourth ECO starts the incremental route before the clock step, routes
with ``-resistance_aware`` where the level's flow does, and repairs hold to
5 ps, since this session read +3.1 ps where sign-off read -2.8 ps.

Fourth ECO (top-eco-4)
----------------------

The fourth ECO ran at c017387 on the same routed database and extraction.
Its session read the same figures as the third up to the hold repair, which
now inserted 25 and 1 delay cells to reach +5.1 ps. The router reached no
violation at its ninth iteration, and the ECO took 54 minutes on 10 threads
while the third ECO's sign-off run shared the machine.

.. code-block:: text

   [INFO RSZ-0038] Inserted 80 buffers in 90 nets.
       final |  0 |  44 |  1 |  0 |  6 | +0.0% |  10.104 | ... |  0 | g_request\[1\].u_register/req_data\[12\]$_DFF_P_/D
       final |  0 |  25 |  0 | +0.0% |  5.085 |  0.000 | u_registers/g_bank[6].g_counter[3].count[19]$_SDFF_PP0_/SI
   [INFO FLW-0962] 162 cells changed, 2107 nets beside them taken again
   [INFO FLW-0960] ECO reroutes 274 nets
   [INFO DRT-0199]   Number of violations = 0.

Its full sign-off run (top-signoff-5, at c017387) closed the opens, hold and
all but one slew pin. Setup still missed on 10 endpoints.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 644 s
   FAIL  electrical   11 of 13 items passed, 661 s
           fail slew/func/SS: 1 pins over; worst g_snoop[3].u_snoop/wire16845/A 0.3363 ns (at most 0.32)
   FAIL  slack        32 of 33 items passed, 664 s
           fail setup/func/SS: -0.04568 ns (at least 0), g_decision[6].u_buffer/empty$_SDFF_PN1_/QN to g_snoop[2].u_snoop/snoop_data[14]$_DFF_P_/D; 10 of 17442 endpoints miss, by 0.156 ns in all
   PASS  routing      6 of 6 items passed, 1240 s
   PASS  lvs          7 of 7 items passed, 1202 s
   PASS  clocks       16 of 16 items passed, 2525 s
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL sf_top (not signed off): 27 passed; failed: slack, electrical

Both clock targets hold on this database with every leaf routed: clock-pin
slew 47.4 ps at the typical corner, and the port registers within 32.2,
39.0 and 43.3 ps of their mean at the slow, typical and fast corners. IR
drop is 1.41% (VDD) and 1.45% (VSS), and hold is +4.6 ps.

   96   56.7566    0.1240    0.1097    1.0995 v g_decision[6].u_buffer/place16468/Y (BUFx5_ASAP7_75t_L)
    1    1.2763    0.0290    0.1764    1.2759 v g_decision[6].u_buffer/_2800_/Y (OA211x2_ASAP7_75t_R)

The worst path is the routed top's own worst class, a decision buffer's
``empty`` flag fanning out to about 300 loads through four BUFx5 stages. The
ECO's session had read it above +10 ps. Its nets were among the 2,107 that
the ECO takes up again because a cell beside one of their pins changed, and
the session times those nets by the extraction from before the reroute.
What the router then makes of them only the next extraction shows.

The project's own checks on this database: through the hierarchy
(``make check-clock-top``) the clock reads 563.3 ps of insertion and 82.8 ps
of skew at the slow corner, 67.0 ps at the fast and 71.7 ps at the typical
corner. The SLVT share is 24.60% and hold buffers are 1.48% of cell area.
The scan shift simulation flushes all 9 chains, and the hand-off views read
back with ``HANDOFF CHECK PASS``. Flat timing with the partitions' final
netlists and extraction (``make check-flat-top``) reads setup -50.5 ps and
hold +11.7 ps in the functional mode at the slow corner, and hold +4.6 ps at
the fast corner.

Second pass
-----------

A second pass of the ECO on the extraction of the fourth ECO's database
(top-signoff-5), without the clock step, was tried at e443811. Its changes
would be a small fraction of the first pass's, so far fewer nets would be
taken up again. Its session read the same figures as sign-off (-45.7 ps and
+4.6 ps), and its slew repair inserted 10 buffers in 25 nets. Each of four
attempts ended in the setup repair with the same error.

.. code-block:: text

   worst slack max -45.7
   worst slack min 4.6
   [INFO RSZ-0038] Inserted 10 buffers in 25 nets.
       40* |  0 |  12 |  2 |  0 |  8 | +0.0% |  4.957 | ... |  38 | g_snoop\[2\].u_snoop/snoop_data\[37\]$_DFF_P_/D
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

===================================================  =========================================
attempt                                              end
===================================================  =========================================
as the first pass                                    GRT-0703 after iteration 41, at +5.0 ps
a fresh global route before the incremental one      GRT-0703 at the same move
setup repair bounded to 40 iterations                GRT-0703 within iteration 40
no pin swaps (``-skip_pin_swap``)                    GRT-0703 after iteration 80, at -15.5 ps
===================================================  =========================================

The error comes from the incremental global route that the repair keeps up
to date, when a move changes a pin that the kept route no longer reaches.
The first pass, on the routed top's own guides, never met it. The ECO stays
at one pass (``make top-eco`` as at c017387).

The resizing ECO (``make top-resize``) then repaired the fourth ECO's
database again in two sessions with no route kept up to date, and its
database is the top's final one (``runs/top_resize.rst``).
