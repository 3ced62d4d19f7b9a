Top placement
=============

``sf_top`` was synthesized with ``sf_bank`` as a hard macro from the placed
partition's abstract, floorplanned by the generated 2:1 outline with the
eight partitions in two rows around the spine, and placed with
``make top-place``. This run used the abstract of the partition placed at
``PENDING_DEPTH`` 40 (126.1 by 107.7 um). The partition at 43 entries is
129.2 by 109.9 um, so the next top run has an outline about 12 um wider. It was read at the slow corner with the functional
constraints (ideal clocks, 30 ps setup uncertainty, 5% derates).

The top's own logic synthesized to 46,780 cells (45,635 standard cells
placed), nearly three times the plan's 16,000. The register block alone is
about 9,900 cells (56 counters of 32 bits with their incrementers), the
port FIFOs about 6,800, and the windowed decision buffers about 11,500. The
count is below 48,000, 1.5 times the specification's setting of 32,000, which
the size check allows at synthesis, but with little room.

The placement misses the 5% target by 20.6 ps. Two groups of paths fail:

.. code-block:: text

   u_events/overflow_captured[0]/D    936.17   1006.79   -70.62 (VIOLATED)
   u_bank4/req_data[2] (sf_bank)      899.32    947.36   -48.05 (VIOLATED)
   g_snoop[0].u_snoop/snoop_data[34]  919.06    965.40   -46.34 (VIOLATED)
   u_bank4/req_valid (sf_bank)        802.56    846.73   -44.17 (VIOLATED)
   u_bank3/req_data[35] (sf_bank)     886.62    930.62   -44.00 (VIOLATED)

The worst path runs from a bank's decision buffer through snoop port 0's
arbitration and credit count into the snoop credit overflow flag, 24 cells
deep. The overflow flag waits for the cycle's send decision, so the fix is in
the RTL: judge the overflow from the registered count and the registered
credit pulse, a cycle later. The snoop port's own data and credit registers
follow at -46 ps and -30 ps on the same arbitration.

The request crossbar paths into the corner partitions (banks 0, 3, 4 and 7)
fail by up to 48 ps. The partition's abstract asks for the request about
100 ps before the edge, so cycle 1 of the top has about 870 ps for the issue
window, the per-bank arbitration, the crossbar and up to 280 um of wire from
the spine's centre. The placer spread the top's cells along the spine from
about x = 100 um to 440 um. The fix is again in the RTL, by taking the
arbitration's grant from state that is registered a cycle earlier, or by
splitting the crossbar so that each bank's multiplexer sits at its own
pins.

==========================  ======================================
figure                      value
==========================  ======================================
setup WNS, slow (ps)        -70.6
setup TNS, slow (ps)        -3,328 in the 50 reported endpoints
die (um)                    556.0 x 278.1
channels (um)               11.66
spine (um)                  46.44, 41.5 needed at half use of M4 and M6
spine gcells over capacity  0 of 79,950, mean use 62.6%
design area (um2)           116,282, 76% of the core with the partitions
==========================  ======================================

The crossing paths meet their 1,000 ps bound with 562 ps to spare. The
global router's per-layer overflow table did not reach the log of this run,
so the figure above is from the congestion map written by the picture step.
Not run at this stage: hold, the clock tree, scan stitching of the top's own
flops, IR drop. All figures rest on the partition's abstract (ideal clock,
estimated wires) and are estimates.
