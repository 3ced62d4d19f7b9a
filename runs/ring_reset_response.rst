Mesh reset late in a ring access
================================

Cause
-----

The ring node wrote a response's error bit and data only in its state WAIT,
at the edge at which the synchronized acknowledge or the synchronized mesh
reset was first seen. The mesh side performs an access within a few
``clk_mesh`` cycles and raises its acknowledge, which the ring side's
synchronizer samples first. A mesh reset that fell after that sample was
seen one ring cycle or more later, in DRAIN or RESPOND, and nothing recorded
it. The response of a write that the reset had undone then left without the
error bit, and a read returned the register's value from before the reset.

The node now records the synchronized mesh reset, with zero data, in DRAIN
and RESPOND as well (commit bd9f8b8). The interface, section Register ring,
states how long an access lasts and the synchronizer's allowance: a mesh
reset that begins before the fourth rising edge of ``clk_ring`` ahead of the
edge that drives the response gives the error bit.

Bench
-----

The bench records the ring edges at which each access is taken and its
response is driven. The old sweep in ``test=reset_mesh`` required the error
bit only for a reset in the first ring cycle of a write, and its read-back
of ``ERROR_INJECT`` could not fail, because the reset clears that register.
The sweep now requires the error bit and zero data for every reset that
begins before the allowance. Two new sweeps drop ``rst_mesh_n`` at its
minimum length (32 ns) in 1.3 ns steps across a whole write of
``ERROR_INJECT`` and a whole read of ``ID`` (55 steps each). A read answered
without the error bit must return the ``ID`` value.

Both were run with ``signoff run signoff/sf_top.toml --only design,bench``,
once on a copy of the repository with the earlier ring node and once on
bd9f8b8.

.. code-block:: text

   earlier ring node: FAIL bench 15 of 16 items passed
   BENCH FAIL cycle 4419: write with rst_mesh_n from ring cycle 3: rst_mesh_n fell 29.00 ns after the take and 41.00 ns before the response's edge, answered with status 0 data 00000000
   BENCH FAIL cycle 12029: write with rst_mesh_n 9.75 ns after the take: rst_mesh_n fell 9.75 ns after the take and 40.25 ns before the response's edge, answered with status 0 data 00000000
   BENCH FAIL cycle 36199: read with rst_mesh_n 9.75 ns after the take: rst_mesh_n fell 9.75 ns after the take and 40.25 ns before the response's edge, answered with status 0 data 53460001
   BENCH FAIL 7 checks failed in test reset_mesh

   bd9f8b8: PASS bench 16 of 16 items passed

==============================  ======================  ======================
figure                          earlier ring node       bd9f8b8
==============================  ======================  ======================
``test=reset_mesh`` checks      7 failed                pass
bench items                     15 of 16                16 of 16
``test=reset_mesh`` run time    1.1 s alone             3.5 s alone, 5.7 s at
                                                        ``-j 4``
==============================  ======================  ======================

Weaknesses
----------

A write answered with the error bit cannot be shown not to have been
performed, because a mesh reset clears every register, and a write performed
before the reset leaves no trace. The read-back after each step catches only
a write performed after the reset. At the minimum reset length the ring side
drops its request within three ring cycles, before the mesh side leaves
reset, so in these sweeps that check cannot fail in practice.

The bench runs at one fixed phase between the clocks. A sweep at 0.1 ns
steps, run once and not kept, found the earlier ring node failing only for
resets 9.5 to 10, 18.5 to 20 and 28.5 to 30 ns after the take, and the new
node clean over about 720 steps of each kind. The first window is 0.5 ns
wide, so the 1.3 ns steps hit it only because the first step falls half a
step after the take. A change in the synchronizer's or the registers'
delays could move that window out of the sweep's reach, while the two wider
windows would still be hit. Resets within the allowance are checked only for
a consistent read-back.

Layout
------

``make top-size`` from 6efead4, against the rebuilt partition's views
(bank-eco-8), synthesized, placed and routed the top with the mended ring
node to no router violation (top-route-4). The sign-off command's timing
checks on that database (top-timing-8) fail as the earlier RTL's routed top
did before its ECOs.

.. code-block:: text

   fail setup/func/SS: -0.039275 ns (at least 0), u_bank4/dec_valid to g_snoop[2].u_snoop/snoop_data[31]$_DFF_P_/D; 89 of 17442 endpoints miss, by 0.7723 ns in all
   fail hold/func/FF: -0.002581 ns (at least 0), g_snoop[2].u_snoop/snoop_data[76]$_DFF_P_/QN to g_snoop[2].u_snoop/snoop_data[1]$_DFF_P_/SI; 3 of 17411 endpoints miss

The top's ECO (top-eco-6) then stopped in its setup repair.

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 44 GRT-0703

ECO
---

GRT-0703 is raised where the incremental global route merges the routes of
two nets into one, which it does when ``repair_timing`` removes a buffer. The
kept route must then reach the removed buffer's pin at a segment end, and it
did not. In top-eco-6 the repair's column of removed buffers had just reached
3, at iteration 156, before the error after iteration 158. None of the
earlier RTL's second-pass attempts in ``runs/top_eco.rst`` had kept the
repair from removing buffers.

The top's ECO now runs its setup repair with ``-skip_buffer_removal``
(``ECO_SKIP_BUFFER_REMOVAL``, set for the top only, commit e78e7f3). On
top-route-4's database the repair then ran to its end (top-eco-7, 10
threads). Its figures, from the session's log:

==================================  =========================================
step                                result
==================================  =========================================
design repair                       77 slew violations, 4 cells resized and
                                    63 buffers in 73 nets
setup repair                        -39.3 ps to -9.5 ps, 12 endpoints left,
                                    0 buffers removed, 346 cells resized
                                    (23 larger, 323 by threshold voltage),
                                    11 buffers, 43 pin swaps
hold repair, functional mode        -2.6 ps to +5.3 ps with 27 hold buffers
hold repair, shift mode             no violation
clock edits                         2 single-register leaf buffers removed,
                                    1 leaf split
nets rerouted                       310, with 447 cells changed and 6,577
                                    nets beside them taken up
==================================  =========================================

Its detailed route then stopped at the scan input of an unchanged register,
and a second session at another. Both pins now seed the top's access-pin
list (``flow/sf_top/eco_access_pins.txt``), and ``make top-eco`` retries its
route through the same make function as the partition's ECO.

.. code-block:: text

   [ERROR DRT-1231] Pin u_completion_router/bank_entry\[12\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin g_port\[1\].u_input/request_fields\[12\]$_DFF_P_/SE does not have access point

The third session's outcome is unknown, because the build folder was lost
with the machine while it ran.

Rebuild
-------

From an empty build folder, ``make top-size`` at e78e7f3 rebuilt the
partition (bank-eco-9). Its ECO routed without a retry. The ECO session read
setup +13.8 ps before its repair, as sign-off's timing checks did on
bank-eco-8's routed database (bank-timing-2), and ``make check-hold-bank``
counts 4,114 hold cells at 6.26% of the cell area, as on bank-eco-8. No
other figure was compared, and the partition's sign-off was not run again. The top was then placed
(top-place-15, setup -4.7 ps) and its tree stage built (top-cts-11, 2 h 33
min on 6 threads).

.. code-block:: text

   worst slack max -105.6
   worst slack min -47.2
   [INFO RSZ-0051] Resized 1066 instances: 325 up, 0 up match, 0 down, 741 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO FLW-0970] 15 delay cells at capture pins, 0 taken out for setup, 0 capture pins still within the margin
   [INFO RSZ-0046] Found 1239 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1457 hold buffers.
   worst slack max -7.4
   worst slack min 10.0

Its global route (top-grt-6, 1 h on 6 threads) ended with no overflow.
Setup read -51.0 ps and hold -40.6 ps before the stage's repair, and -4.3 ps
and +5.1 ps after it, with 178 cells resized and 28 hold buffers. The next
session found the build folder intact and went on from the global route. The
detailed route (top-route-5, 12 threads) reached no violation after 21
iterations in 1 h 11 min, and the sign-off command's timing checks on it
(top-timing-9) read the worst setup and hold slack, their endpoints and the
setup TNS of top-timing-8 again to the femtosecond. The slew figures of
top-timing-8 were not kept, so they were not compared.

ECO of the rebuild
------------------

``make top-eco`` on top-route-5 repeated top-eco-7's repair line for line
(-39.3 to -9.5 ps in the session, 346 cells resized, 11 buffers, 27 hold
buffers, 447 cells changed). With the two pins of top-eco-7 cleared before
the route, its first session passed their places and stopped in the second
iteration at a third pin, the scan input of a decision buffer's register.
The retry added that pin and routed to no violation after 18 iterations
(top-eco-8). The three pins now seed the list, so that a rebuild routes in
its first session.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3570.
   [ERROR DRT-1231] Pin g_decision\[5\].u_buffer/g_slot\[1\].fields_held\[34\]$_DFF_P_/SI does not have access point
   [INFO FLW-0965] 215 nets within 3 um of g_decision\[5\].u_buffer/g_slot\[1\].fields_held\[34\]$_DFF_P_ taken again
   [INFO DRT-0199]   Number of violations = 0.

The sign-off command's timing checks on the ECO's database (top-timing-10):

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst input190/A 0.3383 ns (at most 0.32)
   fail setup/func/SS: -0.017291 ns (at least 0), u_bank0/dec_valid to g_snoop[0].u_snoop/snoop_data[69]$_DFF_P_/D; 15 of 17442 endpoints miss, by 0.1006 ns in all

==========================  ===================  ===================
figure                      top-timing-9         top-timing-10
                            (routed top)         (after the ECO)
==========================  ===================  ===================
setup, func SS              -39.3 ps, 89 ends    -17.3 ps, 15 ends
setup TNS, func SS          -772.3 ps            -100.6 ps
hold, func FF               -2.6 ps, 3 ends      +3.9 ps
slew pins over, SS          21 (381.8 ps)        1 (338.3 ps)
==========================  ===================  ===================

The earlier RTL's ECO had left -45.7 ps and one slew pin (top-signoff-5).
The resizing and sizing ECOs, which follow in ``make top-size``, exist to
close what remains.

Port register skew
------------------

The clocks check of both timing runs fails on the port registers, which no
later ECO changes.

.. code-block:: text

   top-timing-9:  fail port_skew/func/SS/clk_mesh: 0.064241 ns (at most 0.05), g_snoop[2].u_snoop/snoop_data[1]$_DFF_P_/CLK at 0.5584, mean 0.4941; 5 of 632 port registers over
   top-timing-10: fail port_skew/func/SS/clk_mesh: 0.06492 ns (at most 0.05), g_snoop[2].u_snoop/snoop_data[1]$_DFF_P_/CLK at 0.5593, mean 0.4943; 3 of 632 port registers over
   top-timing-10: fail port_skew/func/FF/clk_mesh: 0.067389 ns (at most 0.05), g_snoop[2].u_snoop/snoop_data[1]$_DFF_P_/CLK at 0.4154, mean 0.348; 3 of 632 port registers over

The late registers hang on the south edge branch of ``clock_spine_0_1_1``.
Its buffer in the spine, ``clock_spine_0_1_1_south``, drives one wire to
the edge buffer 135 um south, at the die's south edge. The router took that
wire over 244 um, 135 um of it on M7 and 97 um on M6, and it loads the
spine buffer with 50.3 fF. The wire and the edge buffer take 114.6 ps at SS,
where the south branch of ``clock_spine_1_0_0``, 100 um of M7 to an edge
buffer in a channel, takes 38.6 ps. The tree stage brought every edge
branch to the latest branch's mean arrival with delay buffers at its input,
reading the wires by the placement estimate, and this branch got five
(``clock_branch_delay_25`` to ``_105``, 100.7 ps at SS), which drive
nothing else. The route's detour is not in that estimate, so the branch now arrives
late.

The ECO's clock step now rebalances the edge branches on sign-off's
extraction. While a branch's latest register comes more than 30 ps after
the mean clock arrival of the port registers (clk_mesh registers that
capture an input port or drive an output port through a few cells, as the
tree stage counts them), the delay buffer that drives the branch's wire
buffer is taken out. The step has been run only on its own, in an OpenROAD
session on top-eco-8's database with sign-off's slow extraction, and not
yet within the ECO. That session counts 490 port registers where the
clocks check counts 632, and its mean is later, so its figures do not equal
the check's.

.. code-block:: text

   port registers 490 mean 517.0 worst 76.9 g_snoop[2].u_snoop/snoop_data[1]$_DFF_P_/CLK
   [INFO FLW-0990] clock_branch_delay_105 taken out of clock_spine_0_1_1_south, 3 registers 76.9 ps after the port registers' mean
   [INFO FLW-0990] clock_branch_delay_51 taken out of clock_spine_0_1_1_south, 3 registers 31.7 ps after the port registers' mean
   [INFO FLW-0991] 7 delay buffers taken out of late edge branches
   port registers 490 mean 515.9 worst 28.2 u_registers/access_read_data[0]$_DFF_P_/CLK

It took four buffers from the south branch of ``clock_spine_0_1_1``, two
from its north branch and one from the south branch of ``clock_spine_1_1_0``.
The registers of those branches capture earlier, so setup into them loses
what the clock gains. In the same session their worst setup slack went from
+42.3, +20.6 and -2.1 ps to -15.7, -6.3 and -15.8 ps, which the ECO's
setup repair, after the clock step, has to recover.

The ECO's own session was then run up to the end of its clock edits on
top-route-5, as ``make top-eco`` would run it, and stopped there. Its step
took six buffers out (the branch of ``clock_spine_1_1_0`` stayed under
30 ps), and the session's worst setup slack went from -39.3 ps to -68.1 ps
and hold from -2.6 ps to -0.9 ps, before the data repairs.

.. code-block:: text

   [INFO FLW-0991] 6 delay buffers taken out of late edge branches
   worst slack max -68.1
   worst slack min -0.9

The ECO, and every stage after it, must run again.

Resizing ECO
------------

The resizing plan on top-eco-8 (top-resize-7) stopped at its slew step.

.. code-block:: text

   [ERROR FLW-0979] net req2_data[35] over the slew limit is not driven by a buffer

The one slew pin left by the ECO is the input buffer of a south mesh port,
``input190/A`` at 338.3 ps, on the wire from the port pin across a
partition. The plan's slew repeater copied the wire's driver, and a port
has none. A wire from an input port now gets the plan's repeater cell
(``BUFx6f_ASAP7_75t_SL``), in the resizing and the sizing plans. The plan
then ran on (top-resize-8, 12 threads), and found no row between 30% and
70% of the straight line, so it placed no repeater there. The sizing plan
places its slew repeaters in the row nearest the midpoint of the routed
wire, so that pin is left to it. The plan ended at -4.9 ps on the
extraction after four rounds, with 58 cells resized and 9 buffers added.
Its route was stopped once the port register skew showed that the ECO must
run again.

ECO with the clock step
-----------------------

The whole ECO was then run on top-route-5 with the clock step. The first
run (top-eco-9, at 148a7d4) read only the slow corner and took a buffer
out while a branch's latest register came more than 30 ps after the mean.
It took six, four from the south branch of ``clock_spine_0_1_1`` and two
from its north branch. The session's worst setup went from -39.3 to
-68.1 ps, and the setup repair left -55.1 ps on 23 endpoints, the worst at
``g_snoop[2].u_snoop/snoop_data[11]``. The run was stopped before its
route.

The step was read one buffer at a time in a session of its own on
top-route-5, at both corners (lateness after the mean, slow and fast).

================  ===================  ==================  =====================
buffers out       south branch         north branch        worst setup on the
                                                           south branch
================  ===================  ==================  =====================
0                 76.4 / 65.0 ps       48.9 / 45.4 ps      -10.4 ps
1                 61.8 / 56.9 ps       34.2 / 37.3 ps      -23.3 ps
2                 47.2 / 48.9 ps       18.1 / 28.7 ps      -36.1 ps
3                 31.3 / 40.3 ps                           -50.0 ps
4                 10.9 / 28.3 ps                           -68.3 ps
================  ===================  ==================  =====================

The fast corner falls more slowly than the slow one, since the detour's
wire delay does not scale with the cells. Against sign-off's clocks check
on the same database (SS 64.2 ps, TT 65.6 ps, FF 66.8 ps, 5 of 632 port
registers over), the session reads the slow corner about 12 ps high and the
fast corner about 2 ps low. The step now reads the later of the two corners
and stops at 45 ps, which leaves 5 ps under the check's limit at the fast
corner (472757f).

The worst path of the repair ends on that snoop register. Its data net
``net12082`` runs 114 um of M3 and 56 um of M2 down the channel beside
partition 5, about 100 ps of wire at 35 fF, from a BUFx12f to one
inverter. The straight line from driver to load crosses the partition, so
the resizing plan found no row for a repeater. A long wire with no row on
that line now gets its repeater in the row nearest halfway along its
route, at (280.152, 39.384) in the channel on top-route-5.

The second run (top-eco-10, at 472757f) took four buffers, three from the
south branch and one from the north. Its repair resized 771 cells and
added 13 buffers for setup and 63 buffers on 73 nets for slew and
capacitance, and its route reached no violation.

========================  ===================  ===================
figure                    top-eco-9            top-eco-10
                          (30 ps, slow)        (45 ps, both)
========================  ===================  ===================
delay buffers out         6                    4
setup after clock edits   -68.1 ps             -49.9 ps
setup after repair        -55.1 ps, 23 ends    -36.9 ps, 22 ends
route                     not run              no violation
========================  ===================  ===================

Both setup figures are the ECO session's own, on sign-off's extraction of
the routed top before the ECO. The sign-off command's timing checks on
top-eco-10 had started when the build folder was lost with the machine, so
its port register skew and setup at sign-off are not known.

Rebuild at 5d80820
------------------

The build folder was lost with the machine again, with top-eco-10 and
every result before it, so ``make top-signoff`` was started at 5d80820 from
an empty build folder. The partition's ECO (bank-eco-10) routed in its
first session, since both of its pins without access now seed the list.
``make check-hold-bank`` on it counts 4,114 hold cells at 6.26% of the cell
area, and the partition's full sign-off (bank-signoff-7) gave SIGNOFF PASS
with the setup and hold slack, cell area, IR drop, coverage and mutant
figures of bank-signoff-6. The top then placed at -4.7 ps, as top-place-15
did. Its tree stage (top-cts-12, 1 h 50 min on 6 threads) ended as
top-cts-11 did, at -7.4 ps setup and +10.0 ps hold after 1,457 hold buffers.
The hold-buffer check on that database, the first count of the current
RTL's top with the hold-buffer list, reads 1.30%. The ECOs add hold cells
after it, so the final database's share is still to be counted.

Global route (top-grt-7, 30 min on 6 threads) ended with no overflow and
the figures of top-grt-6, -4.3 ps setup and +5.1 ps hold after 178 cells
resized and 28 hold buffers. The detailed route (top-route-6, 12 threads)
reached no violation after 21 iterations in 1 h 4 min, as top-route-5 did,
at a peak of 43 GB, so nothing else can run beside it on this machine.
The sign-off command's timing checks on it and the ECO followed in the
same chain.

.. code-block:: text

   SIGNOFF PASS sf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.037532 hold_slack_ns=0.009585 ...
   hold buffers 1472, 107.51 um2: 15 of the hold-buffer list (HB1xp67, HB2xp67, HB3xp67, HB4xp67) and 1457 other cells named by repair_timing
   HOLD BUFFER SHARE PASS: 1.30% of standard-cell area, under 8%

ECO at 5d80820
--------------

The sign-off command's timing checks on top-route-6 (top-timing-11) read
top-timing-9's figures again: setup -39.3 ps on 89 endpoints with a TNS of
-772.3 ps, and port register skew of 64.2, 65.6 and 66.8 ps at SS, TT and
FF. The ECO with the clock step (top-eco-11) then took out the four delay
buffers that top-eco-10 had taken, ``clock_branch_delay_105``, ``_94`` and
``_74`` from the south branch of ``clock_spine_0_1_1`` (76.4, 61.8 and
48.9 ps late at the time) and ``clock_branch_delay_95`` from its north
branch (48.7 ps). The session's setup went from -39.3 to -49.9 ps with the
clock edits and hold to -0.9 ps, before the data repairs. Its route, seeded
with the three pins of the access-pin list, reached no violation.

The sign-off command's timing checks on top-eco-11's database
(top-timing-12) passed the clocks check, so the port registers now arrive
within 50 ps of their mean at every corner. Setup still misses, and one
slew pin is over, the input buffer of the same south mesh port as before.

==========================  ===================  ===================
figure                      top-timing-11        top-timing-12
                            (routed top)         (after the ECO)
==========================  ===================  ===================
setup, func SS              -39.3 ps, 89 ends    -30.6 ps, 25 ends
setup TNS, func SS          -772.3 ps            -292.0 ps
port register skew, SS      64.2 ps              within 50 ps
slew pins over              21                   1 (input190/A,
                                                 338.6 ps)
==========================  ===================  ===================

The worst path of top-timing-12 runs from ``u_bank0/dec_valid`` to
``g_snoop[0].u_snoop/snoop_data[65]``. The resizing ECO had just started on
that database when the build folder was lost with the machine.

Full sign-off at 7c874d7
------------------------

A whole ``make signoff`` from a clean checkout at 7c874d7 built every stage
of both levels, the resizing and sizing ECOs included, and ran the sign-off
command at each level. The top's sign-off failed on setup and on three
figures of ``runs/signoff.csv``. Of that run only these items are kept
here, and its other figures, its hold-cell count and its layout picture
are not.

.. code-block:: text

   sf_top:slack:setup/func/SS: -0.025618 ns (at least 0), u_bank4/dec_valid to g_decision[1].u_buffer/owed[2]$_SDFF_PN0_/D; 33 of 17442 endpoints miss, by 0.2778 ns in all
   sf_top:record:setup_slack_ns: -0.025618, recorded as 0.005299 (within 0.02)
   sf_top:record:synth_cells: 50397, recorded as 48781 (within 976)
   sf_top:record:wire_length_um: 7.3962e+05, recorded as 7.222e+05 (within 1.44e+04)

After the resizing and sizing ECOs the worst setup slack is 5.0 ps better
than top-timing-12's, and 33 endpoints miss where 25 did. Why the two ECOs
gained so little was not read, since that run's logs and databases are not
kept here. The recorded figures were those of top-signoff-9, on the
earlier ring node. The setup miss and the slack and wire-length records
stand in ``signoff/pending`` with these figures.

The cell count was recorded again from the current RTL's synthesis. The top
was synthesized from an empty build folder at 7c874d7, against the
partition's views rebuilt in the same chain, and the size check was run on
its netlist with ``--record`` (top-synth-1). It counts the figure of the
full run.

.. code-block:: text

   PASS  size         2 of 2 items passed, 40 s
           note: cells inside sf_bank are not counted
   figures: synth_cells=50397

The same run's record check also failed the two pending rows of slack and
wire length, since a run of the size check alone computes neither figure.

Clock step on the port budgets' measure
---------------------------------------

The build folder kept the chain of 7c874d7 up to the top's tree stage,
so the top was rebuilt from there at 04ce31e. Its global route
(top-grt-8) and detailed route (top-route-7, no violation after 21
iterations in 59 min on 12 threads) repeated top-grt-7 and top-route-6,
and the sign-off command's timing checks on it (top-timing-13) read
top-timing-11's figures again: setup -39.3 ps on 89 endpoints, hold
-2.6 ps, and port register skew of 64.2, 65.6 and 66.8 ps at SS, TT and FF.

Of the 89 failing endpoints of that database, 61 are reached from a
partition's decision outputs, 27 from the port FIFOs' occupancy and one
from a decision buffer's. In
the worst path, ``u_bank4/dec_valid`` to
``g_snoop[2].u_snoop/snoop_data[31]``, the partition's output comes
378.6 ps after its clock pin, and the decision buffer, the snoop port's
selection and the wire to the register at the die edge take 721.0 ps.
The path into ``g_decision[1].u_buffer/owed[2]``, the credit count of a
decision buffer in the spine, has 21 cells from the decision buffer of
bank 4 through the selection of snoop port 1 back to that count, and
misses by 8.6 ps in an OpenROAD session on the same extraction.

In that global route no M7 wire crosses a partition. The wire of the
south edge branch of ``clock_spine_0_1_1`` goes 53 um east along the
spine on M6, down the partition's east edge on M7 and 53 um back along
the die edge. Its registers are three snoop output registers of port 2.

The ECO's clock step had measured each edge branch against the mean of
its own list of 490 port registers, by their late arrivals. The sign-off
command reads each register midway between its early and late arrival
at each corner, against the mean of every ``clk_mesh`` register of the
top, as the SDC's port budgets do. Read that way in the ECO's session on
top-route-7's extraction, the south branch
came 66.9 ps after the mean (sign-off 66.8 ps at FF) and the north
branch 46.0 ps. The north branch was therefore within the check's 50 ps
when the earlier step took its delay buffer out (top-eco-11). The step now takes that
measure and stops at 48 ps (7d43f4c).

.. code-block:: text

   [INFO FLW-0993] clock_spine_0_1_1_south_edge 3 registers 66.9 ps after the mean
   [INFO FLW-0990] clock_branch_delay_105 taken out of clock_spine_0_1_1_south, 66.9 to 58.2 ps after the mean
   [INFO FLW-0990] clock_branch_delay_94 taken out of clock_spine_0_1_1_south, 58.2 to 49.7 ps after the mean
   [INFO FLW-0990] clock_branch_delay_74 taken out of clock_spine_0_1_1_south, 49.7 to 40.4 ps after the mean
   [INFO FLW-0993] clock_spine_0_1_1_north_edge 3 registers 46.0 ps after the mean
   [INFO FLW-0991] 3 delay buffers taken out of late edge branches

A repeater halfway along the branch's routed wire was tried, in a
session of its own on the same database, in place of the delay buffers, since it shortens the wire's delay
at both corners alike where a delay buffer gains twice as much at the
slow corner as at the fast one. OpenROAD stopped with a segmentation
fault in ``est::estimate_parasitic_net`` on the repeater's nets, so the
step does not place one.

The ECO at 7d43f4c (top-eco-12) took those three buffers out. Its
session's repair repeated top-eco-10's line: -49.9 ps after the clock
edits, -36.9 ps on 22 endpoints after 771 cells resized and 13 buffers,
26 hold buffers. Its route ended after 20 iterations with one short on
M3, between ``u_request_crossbar/_1508_`` and VSS at (241.27, 132.82),
which the ECO's route does not stop on.

The sign-off command's timing checks on the ECO's database
(top-timing-14) pass the clocks check, with the port registers 46.1 ps
from their mean at most. All but one of the failing endpoints start at
the ``dec_valid`` of partition 0 or 4.

.. code-block:: text

   fail setup/func/SS: -0.023243 ns (at least 0), u_bank0/dec_valid to g_snoop[0].u_snoop/snoop_data[69]$_DFF_P_/D; 27 of 17442 endpoints miss, by 0.2327 ns in all
   fail slew/func/SS: 1 pins over; worst input190/A 0.3384 ns (at most 0.32)
   PASS  clocks       16 of 16 items passed, 1918 s

==========================  ===================  ===================
figure                      top-timing-12        top-timing-14
                            (4 buffers out)      (3 buffers out)
==========================  ===================  ===================
setup, func SS              -30.6 ps, 25 ends    -23.2 ps, 27 ends
setup TNS, func SS          -292.0 ps            -232.7 ps
hold, worst corner          not kept             +3.5 ps (FF)
port register skew          within 50 ps         46.1 ps
slew pins over              1 (338.6 ps)         1 (338.4 ps)
==========================  ===================  ===================

The three south branch registers no longer miss. Twelve of the 27
failing endpoints are snoop output registers of port 0 at the north
edge, eight are snoop output registers of the other ports, six are
credit counts (``owed``) of decision buffers, and one is a request
register. The count of bank 1, the worst endpoint of the full run at
7c874d7 (-25.6 ps), reads -8.7 ps here, as on the routed top. The
resizing and sizing ECOs that followed in that run therefore left that
path 17 ps worse than they found it.

Resizing ECO at 7d43f4c
-----------------------

The resizing plan on top-eco-12 (top-resize-9, at 7d43f4c) read -23.2 ps
at its start, as sign-off did, and -30.0 ps once its slew repeater and
its 20 wire repeaters were placed and legalised, before any resizing.
Its first round of resizing ended at -24.0 ps, with the credit count of
bank 1 the worst endpoint from its fourth iteration on, at about
-23.4 ps. A wire repeater takes only the loads of the failing paths
behind it, and the net's other loads stay on the wire, so it can make
their paths slower. The run was stopped in its second round.

The plan now times the worst slack through each wire's driver before and
after its repeater, and takes a repeater out again where that slack is
worse (f04e3bf). In the same plan on the same database
(top-resize-10) nine of the 20 came out. One of them, on
``g_decision[4].u_buffer/net17333``, the decision net of partition 4
behind its first two buffers, had taken the worst slack through that
net's driver, the credit count's path, from -8.7 to -27.2 ps. The plan
read -9.1 ps after its repeaters, where it had read -30.0 ps. Its four
rounds of resizing each ended at -9.4 ps on the extraction, with 51 cells
resized and 12 buffers in the plan.

.. code-block:: text

   [INFO FLW-0983] the plan reads -9.4 ps on the extraction

.. code-block:: text

   [INFO FLW-0986] wire_repeater_6 along g_decision\[4\].u_buffer/net17333 taken out, worst slack through its driver -8.7 to -27.2 ps
   [INFO FLW-0982] wire_repeater_2 along g_snoop\[0\].u_snoop/net13037 for 2 loads, worst slack through its driver -23.2 to 30.7 ps
   worst slack max -9.1

Resizing plan stopped
---------------------

top-resize-10 wrote its plan and then stopped on its last line with
``invalid command name "extraction""``, because a comment in the plan's
script was reworded while the session was reading the file. Its route
session did not start.

Rebuild at a453f87
------------------

The build folder was lost with the machine again, with every database of
the chain above. ``make bank-abstract`` at a453f87 rebuilt the partition
from an empty build folder in 66 minutes on 8 threads. The sign-off
command's timing checks on its routed database read setup +13.8 ps and
hold -0.3 ps at FF, as bank-timing-2 did, and its ECO (bank-eco-11)
routed to no violation. The top was then synthesized and placed
(top-place-17, -4.7 ps as top-place-16), and its tree stage (top-cts-13)
repeated top-cts-12: -105.6 ps of setup before its repair and -7.4 ps
after it, +10.0 ps of hold after 1,457 hold buffers.

Latency balance at the trunk's end
----------------------------------

The tree stage balances the top's registers against the partitions' mean
register latency with buffers at the trunk's end. On top-cts-13 the gap
was +12.8 ps, over the loop's 12 ps threshold, so it added one buffer on
the partitions' side. That buffer also took the eight partition branches
off the trunk's end net, and the lighter net made the top's registers
27 ps earlier, so the gap went to -38.5 ps. The loop stopped because the
sign had turned, and kept the buffer.

.. code-block:: text

   [INFO FLW-0931] top registers 533.2 ps, partition pins 306.2 ps, partition registers 520.4 ps, gap 12.8 ps
   [INFO FLW-0931] top registers 506.3 ps, partition pins 330.6 ps, partition registers 544.8 ps, gap -38.5 ps
   [INFO FLW-0933] 1 balance buffers on the partitions' side

The top's registers thus captured about 50 ps earlier than without the
buffer, relative to the partitions' registers. Every path from a
partition's output to a register of the top lost that much, and these are
the paths that miss after the route. In a session of its own on
top-cts-13's database, with placement estimates, the buffer was taken out
and the paths read again:

==================================  ==================  ==================
figure                              top-cts-13          buffer taken out
==================================  ==================  ==================
setup WNS                           -7.4 ps             +11.0 ps
setup TNS                           -11.7 ps            0
worst from a partition's output     -7.4 ps             +41.9 ps
worst into a partition's input      +315.4 ps           +267.6 ps
hold WNS                            +7.3 ps             +5.6 ps
==================================  ==================  ==================

The loop now takes a buffer out again where it leaves a wider gap the
other way than the one it closed (9fc054b). The tree stage at that commit
(top-cts-14, 67 minutes on 6 threads) kept no balance buffer, so the top's
registers stand 12.8 ps after the partitions' mean register latency.

.. code-block:: text

   [INFO FLW-0935] last balance buffer taken out, since it left a gap of -38.5 ps where 12.8 ps stood
   [INFO FLW-0933] 0 balance buffers on the partitions' side

==============================  ==================  ==================
figure                          top-cts-13          top-cts-14
==============================  ==================  ==================
setup before the repair         -105.6 ps           -65.2 ps
setup after the repair          -7.4 ps             +10.3 ps
hold after the repair           +10.0 ps            +10.0 ps
hold buffers                    1,457               1,466
==============================  ==================  ==================

Both are placement estimates, and the stage's own margin is 10 ps.
Without the buffer the top's registers come 26.9 ps later and the
partitions' registers 24.4 ps earlier than in top-cts-13. The insertion
through the hierarchy, 563.4 ps on top-size-2 against 595 ps, has not
been measured on this top. The
global route that followed (top-grt-9, 39 minutes on 6 threads) ended
with no overflow, and its repair left setup at +0.3 ps and hold at
+5.0 ps, where top-grt-8 had left -4.3 ps and +5.1 ps.

.. code-block:: text

   worst slack max -48.4
   worst slack min -40.7
       final |      12 |     278 |        5 |      0 |    20 |    -0.0% |    0.330 |   -42643.2 |        0.0 |      0 | g_snoop\[0\].u_snoop/snoop_data\[40\]$_DFF_P_/D
   worst slack max 0.3
   worst slack min 5.0

Its detailed route (top-route-8, 12 threads) reached no violation after
23 iterations in 36 minutes, at a peak of 41 GB, with 738,770 um of wire.

The sign-off command's timing checks on that database (top-timing-15)
read setup at -3.2 ps on 5 endpoints, where the routed top before the
mend (top-timing-13) read -39.3 ps on 89. The worst path now runs from a
port FIFO's occupancy to a request register, within the top.

.. code-block:: text

   fail setup/func/SS: -0.003241 ns (at least 0), g_port[1].u_fifo/occupied[2]$_SDFFE_PN0P_/QN to g_request[4].u_register/req_data[30]$_DFF_P_/D; 5 of 17442 endpoints miss, by 0.007292 ns in all
   fail hold/func/FF: -0.000102 ns (at least 0), g_snoop[3].u_snoop/snoop_data[47]$_DFF_P_/QN to g_decision[3].u_buffer/older[0][3]$_SDFFCE_PP0P_/SI; 1 of 17411 endpoints miss, by 0.000102 ns in all
   fail port_skew/func/FF/clk_mesh: 0.062672 ns (at most 0.05), g_snoop[3].u_snoop/snoop_data[10]$_DFF_P_/CLK at 0.4317, mean 0.369; 5 of 632 port registers over
   fail slew/func/SS: 18 pins over; worst output600/A 0.3944 ns (at most 0.32), output611/A 0.3843 ns (at most 0.32)

==========================  ===================  ===================
figure                      top-timing-13        top-timing-15
                            (a453f87 chain)      (9fc054b)
==========================  ===================  ===================
setup, func SS              -39.3 ps, 89 ends    -3.2 ps, 5 ends
setup TNS, func SS          -772.3 ps            -7.3 ps
hold, func FF               -2.6 ps              -0.1 ps, 1 end
port register skew, FF      66.8 ps              62.7 ps
slew pins over, SS          21 (381.8 ps)        18 (394.4 ps)
==========================  ===================  ===================

The late port registers are now the two snoop output registers of port 3
on the south branch of ``clock_spine_1_0_1``, which the ECO's clock step
moves onto their edge buffer and reads against the 48 ps bound. The ECO
repairs slew, setup and hold after its clock step.

Edge branches short of setup
----------------------------

Twenty of the 27 endpoints that missed in top-timing-14 were snoop output
registers at the die edges, and the clocks check allows a port register
50 ps after the mean clock arrival. The ECO's clock step now also adds a
delay buffer at the input of an edge branch whose registers miss the
ECO's setup margin, one at a time, and takes it out again where the
branch would come later than 45 ps after the mean or later than the
latest edge branch, or where setup from its registers or hold into them
would fall below the ECO's margins (41d43d6). It was exercised on
top-cts-13's database with placement estimates and a forced margin of
200 ps, where the latest edge branch came 15.5 ps after the mean:

.. code-block:: text

   [INFO FLW-0994] edge branches may come up to 15.5 ps after the mean
   [INFO FLW-0996] clock_edge_delay_0 before clock_spine_1_0_1_south, -12.5 to -4.1 ps after the mean, setup into its registers -22.7 to -10.0 ps, from them 468.1 to 453.7 ps, hold into them 120.5 to 111.6 ps
   [INFO FLW-0995] no delay buffer before clock_spine_1_0_1_south, 12.7 to 21.1 ps after the mean, setup into its registers 15.3 to 28.0 ps, from them 424.8 to 410.3 ps, hold into them 93.8 to 84.9 ps
   [INFO FLW-0997] 3 delay buffers on edge branches short of setup

In the ECO on top-route-8 (top-eco-13), on sign-off's extraction, the
late-branch step took one delay buffer out of the south branch of
``clock_spine_0_1_1`` (51.9 to 43.3 ps after the mean), and this step
then placed five delay buffers, four on branches whose registers read
0.5 to 5.3 ps of setup and one on the south branch of
``clock_spine_1_0_1``, whose registers missed by 3.3 ps.

.. code-block:: text

   [INFO FLW-0994] edge branches may come up to 43.4 ps after the mean
   [INFO FLW-0996] clock_edge_delay_2 before clock_spine_1_0_1_south, 35.0 to 43.3 ps after the mean, setup into its registers -3.3 to 9.3 ps, from them 417.6 to 403.3 ps, hold into them 107.8 to 99.1 ps
   [INFO FLW-0995] no delay buffer before clock_spine_1_0_1_south, 43.3 to 51.8 ps after the mean, setup into its registers 9.3 to 22.0 ps, from them 403.3 to 388.8 ps, hold into them 99.1 to 90.1 ps
   [INFO FLW-0997] 5 delay buffers on edge branches short of setup

The rest of that ECO had not ended when the work stopped.

Global route of the placed top
------------------------------

A global route of top-place-17's database, in a session of its own,
placed no guide on M7 over a partition. All 86 nets between the spine and
the die's south edge cross the partition row in the channels or along the
west edge, so a clock wire from a tap to an edge buffer across a partition
runs round it, as that of ``clock_spine_0_1_1`` did. Why the router leaves
M7 over the partitions unused was not found.

Not run
-------

No full sign-off of the current RTL's top has been run with ``--record``,
so ``runs/signoff.csv`` keeps top-signoff-9's figures for the top, beside
the synthesized cell count renewed by top-synth-1. The ECO on
top-route-8, with the new edge-branch step, had started when the work
stopped, and its result is not known. The resizing and sizing ECOs,
the top's full sign-off, flat timing, the clock through the hierarchy, scan shift, the hold-cell count on the final
database and the hand-off views of the current RTL's top were not run.
The top is not signed off at this RTL. Its setup miss stands open at
-25.6 ps on the sizing ECO's database of the full run at 7c874d7, and at
-23.2 ps on the ECO's database at 7d43f4c. The routed top at 9fc054b
misses by 3.2 ps before its ECO.
