Sign-off runs
=============

The full ``signoff run`` was made at each level on the final databases of
this pass. Its main figures stand in ``runs/signoff.csv``, written by the
partition's run with ``--record``.

Partition
---------

``signoff run signoff/sf_bank.toml -j 5 --record`` on the ECO database
(variant ``eco``, commit 91cda79 with the ECO at a 40 ps margin), run
bank-signoff-1. It took 31 minutes.

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 647 s
           fail setup/func/SS: -0.020605 ns (at least 0), u_input/request[9]$_DFF_P_/QN to
           u_input/g_slot[2].u_gate/u_cell/ENA; 6 of 12498 endpoints miss, by 0.08301 ns in all
   FAIL  routing      5 of 6 items passed, 1268 s
           fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: inst:u_tag1/u_macro and
           tag_read_data[0] at 17.572 67.080 um, inst:u_tag3/u_macro and tag_read_data[128] at 111.036 67.080 um
   FAIL  gatesim      0 of 24 items passed, 1710 s
           fail synth/test=workload: fails from seed1, seed2, ones: BENCH FAIL cycle 1: request port 0
           returned a credit during rst_mesh_n
   SIGNOFF FAIL sf_bank (not signed off): 24 passed; failed: gatesim, routing, slack

Every other check passed, among them equivalence with scan declared as
inserted at layout, LVS, DRC on the deck's drawn windows (36 of 156), the
power grid, power and IR drop, crossings, clocks, electrical limits,
coverage and mutants.

==========================  ==============  ====================
figure                      limit           measured
==========================  ==============  ====================
setup slack, func SS        0               -20.6 ps
hold slack, worst corner    0               +8.8 ps (FF)
clock skew                  (100 ps total)  62.3 ps
clock slew, TT              60 ps           36.3 ps
clock latency, SS           (200 ps plan)   253 ps mean
static IR drop              1.0%            0.557% (3.9 mV)
power, workload             none            41.5 mW, 34.8 mW of it macros
router markers              0               2
cells at synthesis          52,000          26,038
==========================  ==============  ====================

Power and IR drop are estimates, since the RAMs have a typical view only.

The setup miss is at the input queue's slot clock gates, whose enables come
from the request pins and whose clock arrives about 130 ps before the
registers'. The same structure costs the top 284 ps on the request pins
(see the record of the top from placement to GDS), and the fix for both is
in the partition's RTL. The two router markers are those of the partition's
routing record.

The gate-level runs failed only in the first two cycles of the reset at the
start of every run. The bench judged the mesh outputs from the second rising
edge of the reset, while the design's outputs are defined from the third,
because the reset passes the synchronizer, the distribution register and the
output registers. From a random start the outputs before that edge are
random. The interface specification now states when the outputs are
defined, and the bench judges them from that edge. The gate-level check was
run again alone after the change (bank-gatesim-2).

Top
---

See the top's section, added with its run.
