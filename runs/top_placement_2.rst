Top placement after the RTL fixes
=================================

The first top placement (top-place-1, in the record of the top placement)
missed the 5% target by 20.6 ps on two groups of paths. The RTL was changed
for both, the top was rebuilt on the abstract of the partition at
``PENDING_DEPTH`` 43 (129.2 by 109.9 um), and its own flops were stitched onto
the partitions' chains during placement. Figures are at the slow corner with
ideal clocks, estimated wires and the partition's placed abstract, so they
are estimates.

RTL changes
-----------

The snoop credit overflow flag no longer waits for the port's send decision.
The port registers the count at its limit with the credit pulse, and the
event logic takes the send of that cycle from the registered ``snoop_valid``
one cycle later, which gives the error register exactly the timing it had.
The credit count takes the send only as the select between two sums formed
from registers. The request crossbar now steers each partition's data by the
one-hot grant alone, because a granted port that takes an older entry for
another partition leaves ``req_valid`` low and the partition ignores the data.
The bench and both levels' mutants passed after these changes.

top-place-2 then failed by 105.4 ps, worse than before, on the request data
into the corner partitions:

.. code-block:: text

   g_port[0].u_fifo/occupied[0]$_SDFFE_PN0P_/QN        73.9
   g_port[0].u_fifo/place14321/Y (BUFx3, fanout 37)    178.4
   g_arbiter[5].u_arbiter/_108_/Y (AO32x2)             413.6
   u_request_crossbar/_10040_/Y (OR3x1, slew 170 ps)   849.3
   u_bank7/req_data[32] (sf_bank)                      991.4   -105.4 (VIOLATED)

The window's head state ``occupied[0]`` steered both the bank select that
feeds the arbiters and the 77 field bits, so every grant path carried the
field bits' fanout. The port FIFO now keeps a copy of the head state for the
bank select alone, held inverted so that synthesis does not merge it with
``occupied[0]``. top-place-3 failed by 104.4 ps on the same endpoints, with
the grant about 20 ps earlier. The rest of the path is the crossbar itself,
about ten gates from the grant to the partition's pin, and 125 ps of wire to
the corner partition.

Repair after placement
----------------------

The flow's placement stage resizes and buffers only for slew and
capacitance. A setup repair now follows detailed placement at the top
(``place_repair.tcl``), which took the same placement from -104.4 ps to
-3.6 ps with 244 cells resized, 9 buffers added and 3 cells cloned:

.. code-block:: text

   [INFO RSZ-0094] Found 512 endpoints with setup violations.
   [INFO RSZ-0051] Resized 244 instances: 114 up, 0 up match, 0 down, 130 VT
   worst slack max -3.6

==========================  ===========  ===========  ===========
figure                      top-place-2  top-place-3  top-place-4
==========================  ===========  ===========  ===========
setup WNS, slow (ps)        -105.4       -104.4       -1.9
setup TNS, slow (ps)        -18,290      -14,297      -4.0
top cells at synthesis      46,946       47,132       47,132
spine gcells over capacity  0            0            0
==========================  ===========  ===========  ===========

The last column is read by the placement report in a session of its own,
which gives -1.9 ps where the repair's own session gave -3.6 ps. The die is
568.1 by 284.0 um. The spine's congestion map has 83,664 gcells at a mean use
of 63.2% and none over capacity. The top's own cells count 47,132 at
synthesis, below the 48,000 that the size check allows and nearly three
times the plan's estimate.

Not checked here
----------------

Hold, the clock tree and the global route's overflow table come from the
top's later stages. The fix of the crossbar leaves the design close to the
edge after placement, so the routed top is likely to need repair again.
