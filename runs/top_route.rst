Top from placement to GDS
=========================

``sf_top`` was taken from its placement (top-place-4, in the record of the
top placement after the RTL fixes) through the clock tree, global and
detailed routing to M7, and the final database with its GDS, on 8 threads.
The tree and the later stages read the abstract of the routed partition
after its ECO, whose clock pin carries the partition's insertion (194 to
318 ps at the slow corner) for the tree builder to balance against.

Clock tree
----------

The tree builder put the eight partition clock pins and the clock gates on a
macro tree of 74 sinks and the 3,324 ungated registers on a register tree,
and added 81 delay buffers to balance them. The top's clock gates then drive
trees of their own. After the tree, at the slow corner with placement
parasitics:

.. code-block:: text

   clk_mesh period_min = 1284.06 fmax = 778.78
   worst slack max -284.1
   worst slack min -193.0
   [INFO RSZ-0094] Found 2159 endpoints with setup violations.

The worst setup paths end at the partitions' request pins. The abstract's
setup constraint at ``req_valid`` is 78.8 ps, but it is counted from the
partition's clock pin, which the tree holds back by the partition's largest
insertion (284.6 ps). The constraint binds at the input queue's clock gates,
whose clock arrives about 130 ps before the partition's registers, so the
top's cycle 1 keeps about 608 ps where the plan gave it 600 ps to the pin and
the placed top needs about 900. The placement could not see this, because
the placed partition's abstract had ideal clocks.

Setup repair after the tree worked through 10 iterations in five minutes at
-266.6 ps over 2,159 endpoints and was stopped. Hold repair then found
167 ps of misses on the scan links between the top's own registers, where
the tree leaves up to about 200 ps between neighbours in a chain, and had
added 574 buffers after 500 iterations when it was stopped. For this pass
the top's tree stage makes no timing repair (``CTS_SETUP_REPAIR`` and
``CTS_HOLD_REPAIR`` are 0 in the top's settings), and the repair after
global routing is left out for the same reason.

The fix is in two parts. The partition's input queue and request register
must capture the request in registers with an enable, not behind clock gates
whose enables the request drives, which gives back about 150 ps. The top's
tree must balance the partition pins to the partitions' mean register
latency, about 250 ps, rather than their largest, which the RAM clock pins
set.

Global route
------------

The global route needed ten of its extra iterations and then had no
overflow on any layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1365129        291518           21.35%             0 /  0 /  0
   M3             1633665        336972           20.63%             0 /  0 /  0
   M4             1347235        348203           25.85%             0 /  0 /  0
   M5             1223027        129156           10.56%             0 /  0 /  0
   M6              917067        194341           21.19%             0 /  0 /  0
   M7              805501         14254            1.77%             0 /  0 /  0
   Total          7291624       1314444           18.03%             0 /  0 /  0

   [INFO GRT-0018] Total wirelength: 874724 um

This is the first full pass's global-route overflow that the design
review's row on the spine's tracks asks for.

Detailed route and GDS
----------------------

Detailed routing took 1 hour 15 minutes on 8 threads. It left 34,313
violations after its first pass, 7,765 after the second and 13 after the
fourth, and ended with none. The final report and the GDS merge with the
partition's GDS took 9 minutes more.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 34313.
   [INFO DRT-0199]   Number of violations = 7765.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 0.

The picture in the README is this database. The top's sign-off run is in
the record of the sign-off runs.

Not run
-------

The top's own flat timing and its insertion and skew through the hierarchy
were not run on this database, since each flat session of the top takes
about 35 minutes and 24 GB (six sessions for timing, three for the clock).
Both run in ``make signoff``.
