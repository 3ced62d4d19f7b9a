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

``signoff run signoff/sf_top.toml -j 8`` on the routed top (commit 46e4a04,
run top-signoff-1), started at once after the GDS. These checks had reported
when this record was written, 47 minutes in; drc, mutants and the project
checks were still running, and their results are not recorded here.

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 116 s
   FAIL  crossings    1 of 2 items passed, 200 s
   FAIL  macros       6 of 7 items passed, 682 s
           fail lef/sf_bank: 200 differences from the LEF that the layout was made with: the size, ...
   FAIL  lvs          1 of 3 items passed, 761 s
           fail gds/cells: 8 cells differ between the GDS and the database: u_bank4 (sf_bank) is not at
           its place in the GDS, ...
   FAIL  electrical   7 of 13 items passed, 950 s
           fail slew/func/SS: 588 pins over; worst output673/A 0.9116 ns (at most 0.32)
   FAIL  slack        23 of 33 items passed, 955 s
           fail setup/func/SS: -0.43286 ns (at least 0), g_port[2].u_fifo/head_empty$_SDFFE_PN1P_/QN to
           u_bank0/req_data[15]; 3004 of 16534 endpoints miss, by 389.6 ns in all
           fail hold/func/SS: -0.21947 ns (at least 0), g_port[3].u_fifo/window_fields[215]$_DFF_P_/QN to
           g_port[3].u_fifo/slot_fields[431]$_DFF_P_/SI; 2055 of 16503 endpoints miss
           fail hold/shift/SS: -0.53755 ns (at least 0), u_ring_node/access_data[3]$_DFFE_PP_/QN to
           u_registers/data[3]$_DFF_P_/D; 2081 of 16522 endpoints miss
   FAIL  ir           0 of 2 items passed, 1290 s
           fail drop/VDD: 10.268 % (at most 2), 71.9 mV at clkbuf_5_27__f_clk_mesh_regs (353.16, 164.97)
           fail drop/VSS: 2.651 % (at most 2), 18.6 mV at u_bank1 (213.624, 220.05)

Later in the same run:

.. code-block:: text

   FAIL  clocks       11 of 16 items passed, 2357 s
           fail port_skew/func/SS/clk_mesh: 0.12284 ns (at most 0.05), g_snoop[3].u_snoop/snoop_data[42]$_DFF_P_/CLK
           at 0.7877, mean 0.6648; 32 of 616 port registers over
           fail slew/func/TT: 163.53 ps (at most 60), g_snoop[0].u_snoop/snoop_data[1]$_DFF_P_/CLK; 1 of 7868 pins over

The top's registers have a mean clock arrival of 665 ps at the slow corner,
since the tree holds them back to the partitions' largest insertion, which
is above the 595 ps cap through the hierarchy on its own. The snoop ports'
output registers spread 123 ps around that mean against the 50 ps allowed.
Both follow from the tree being balanced to the partitions' largest latency.

Passed: lock, size, placement, design, grid, equiv, bench, coverage, rtl,
power (each partition counted at the 41.5 mW of its own run), parasitics,
gatesim, corners, routing (no router marker), constrained, exceptions and sdc.

The structure and crossings failures were missing entries: the constant and
unread flit bits that the interface fixes, and the clock and reset crossings.
With those listed in the top's configuration, a run of the two checks alone
passed (7 of 7 and 8 of 8 items, run top-logic-2).

The setup and hold misses are those of the tree stage, made worse by routing
without repair (see the record of the top from placement to GDS), and the
slew misses are long wires to the output port buffers and scan links that no
repair after global routing touched. Hold in shift mode also fails on the
ring-to-mesh access fields, whose hold is false only in the functional mode.

The macro and LVS failures share one cause. The top was placed with the
placed partition's abstract (129.168 by 109.89 um) and signed off with the
routed one's, which ``write_abstract_lef`` wrote at 128.736 by 110.16 um.
The four mirrored partitions of the south row are then placed 0.27 um apart
in the GDS and the database. The abstract must keep the die's outline, and
the top must be placed with the views it is signed off with.

The top's VDD drop of 10.3% at a clock buffer of the spine, against 2.7% on
VSS, points at the top's grid in the spine rather than its bumps, and is
open.

Top's own checks
----------------

.. code-block:: text

   SLVT SHARE PASS: 23.67% of standard cells, limit 35%
   HOLD BUFFER SHARE PASS: 0.00% of standard-cell area, under 8%
   CHANNEL WIDTH PASS: widest channel 11.664 um, limit 12 um
   chain 0 (scan_in[0] to scan_out[0]) PASS: 7007 flops on clk_mesh, inverting, ...
   chain 8 (scan_in[8] to scan_out[8]) PASS: 133 flops on clk_ring, inverting, ...
   SCAN SHIFT PASS

The hold-buffer share is zero because this pass made no hold repair at the
top. The scan shift simulation flushed all nine chains of the routed top
through the partitions' netlists in 880 s. Chain 8 holds the 133
``clk_ring`` registers and is the only chain of its domain. The top's flat
timing and its insertion and skew through the hierarchy were not run (about
35 minutes and 24 GB a session, nine sessions).

Second pass
-----------

The partition's second pass was signed off as run bank-signoff-2, on the
ECO database of commit c185aac. Its results and the causes of its misses
are in the record of the partition with the new input stage and request
budget. Its slack, electrical, power and IR figures were then written to
``runs/signoff.csv`` with ``--record``. After the rerun ECO, the partition
was signed off again as run bank-signoff-3 (b6c1387), whose figures replaced
those in ``runs/signoff.csv`` the same way. The top of the second pass was
signed off as run top-signoff-2 (b71d8b5), with its flat timing and its
clock through the hierarchy. Both are in the record of the top of the second
pass to GDS. The top's figures were not written to ``runs/signoff.csv``.

Partition of the third pass
---------------------------

``signoff run signoff/sf_bank.toml -j 6 --record`` on the ECO database of
the third pass (runs/bank_route_4.rst), run bank-signoff-4 at 10adc3e, failed
only on three rows of ``signoff/pending`` whose misses had gone:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 226 s
           fail pending/*: nothing fails under the pending row sf_bank:electrical: remove the row
   FAIL  slack        36 of 37 items passed, 227 s
           fail pending/*: nothing fails under the pending row sf_bank:slack: remove the row
   FAIL  routing      6 of 7 items passed, 1234 s
           fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row
           sf_bank:routing:rules/Metal_Spacing/M4: remove the row
   SIGNOFF FAIL sf_bank (not signed off): 25 passed; failed: routing, slack, electrical

With the rows removed (a6b896b), the same database gave the partition's
first pass, bank-signoff-5, in about 30 minutes on 6 threads:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 470 s
   PASS  slack        36 of 36 items passed, 470 s
   PASS  gatesim      24 of 24 items passed, 1263 s
   PASS  drc          3 of 3 items passed, 1312 s
   SIGNOFF PASS sf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  ==============  ==============
figure                 bank-signoff-3  bank-signoff-5
=====================  ==============  ==============
setup slack, SS        -54.5 ps        +37.3 ps
hold slack, worst       -7.7 ps         +9.4 ps
slew misses            19              0
router markers         2               0
IR drop                0.565%          0.542%
power                  42.07 mW        42.30 mW
cell area              4,693.7 um2     4,806.4 um2
die                    14,181.6 um2    14,311.7 um2
=====================  ==============  ==============

Its figures replace the partition's in ``runs/signoff.csv``. The top was not
signed off in the third pass.

Top, third pass
---------------

The top's full runs of the third pass are recorded with its ECOs in
``runs/top_eco.rst`` and ``runs/top_resize.rst``. top-signoff-5 at c017387
on the fourth ECO's database took 66 minutes with ``-j 10``, and
top-signoff-6 at b2b9de4 on the first resizing ECO's database 92 minutes
with ``-j 8``. top-signoff-7 at 2e1f5aa on the database of the current
resizing ECO (top-resize-6) took 90 minutes with ``-j 8`` and failed on
one setup endpoint and on one slew pin.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 600 s
           fail slew/func/SS: 1 pins over; worst g_snoop[3].u_snoop/wire16845/A 0.3368 ns (at most 0.32)
   OPEN  slack        32 of 33 items passed, 602 s
           fail setup/func/SS: -0.013623 ns (at least 0), u_bank0/dec_valid to g_snoop[3].u_snoop/snoop_data[32]$_DFF_P_/D; 1 of 17442 endpoints miss, by 0.01362 ns in all
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL sf_top (not signed off): 27 passed; failed: electrical; open: slack

=====================  ==============  ==============  ==============  ==============  ==============  ==============
figure                 top-signoff-3   top-signoff-4   top-signoff-5   top-signoff-6   top-signoff-7   top-signoff-9
=====================  ==============  ==============  ==============  ==============  ==============  ==============
setup slack, SS        -277.9 ps       -56.7 ps        -45.7 ps        -42.0 ps        -13.6 ps        +5.3 ps
hold slack, FF         -6.9 ps         -2.8 ps         +4.6 ps         +4.5 ps         +3.9 ps         +4.0 ps
slew misses, SS        119             12              1               0               1               0
open nets              0               3               0               0               0               0
clock slew, TT         63.9 ps         47.2 ps         47.4 ps         47.4 ps         47.4 ps         47.4 ps
port skew, FF          50.9 ps         43.4 ps         43.3 ps         43.0 ps         43.6 ps         43.7 ps
IR drop, VDD and VSS   1.41%, 1.45%    1.41%, 1.45%    1.41%, 1.45%    1.41%, 1.45%    1.41%, 1.45%    1.41%, 1.45%
DRC                    pass            pass            pass            pass            pass            pass
=====================  ==============  ==============  ==============  ==============  ==============  ==============

The sizing ECO's database (top-size-2, ``runs/top_resize.rst``) signs off.
Its first run (top-signoff-8) was stopped after its timing checks, which
failed only on pending rows with no miss left under them. With the rows
removed, top-signoff-9 at eccfaf3 took 91 minutes with ``-j 8`` and wrote
the top's figures to ``runs/signoff.csv`` with ``--record``.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 893 s
   PASS  slack        33 of 33 items passed, 896 s
   PASS  ir           2 of 2 items passed, 1915 s
   PASS  clocks       16 of 16 items passed, 3233 s
   PASS  mutants      2 of 2 items passed, 3806 s
   PASS  drc          3 of 3 items passed, 5470 s
   SIGNOFF PASS sf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
