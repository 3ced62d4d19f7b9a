Partition from placement to routing
===================================

``sf_bank`` was taken from placement through scan stitching, the clock tree,
global routing and detailed routing with ``make bank-route``, on 6 threads.
Scan stitching runs in the placement step, so the placement was rebuilt first.

Scan chains
-----------

The 6,041 scan flops were cut into four chains in a serpentine order over
bands of 2.7 um, each between its own buffered ``scan_in`` and ``scan_out``
port. All flops trace to ``clk_mesh``, which the script checks.

=====  ======  ===================
chain  flops   Manhattan length
=====  ======  ===================
0      1,510   2,185 um
1      1,510   2,473 um
2      1,510   2,373 um
3      1,511   2,215 um
=====  ======  ===================

Clock tree
----------

The RAM clock pins were taken off ``clk_mesh`` for the tree and put on the
nearest ungated leaf after it. Hold repair then added 3,807 buffers, nearly
all on the scan links, since the SI hold arc with no condition is timed in the
functional mode as well. Shift mode found no further hold misses.

.. code-block:: text

   clk_mesh period_min = 1098.65 fmax = 910.21      (before repair)
   worst slack max 5.2                              (after repair)
   worst slack min 10.0

===========================  ===========  ===========
figure                       slow         fast
===========================  ===========  ===========
insertion, min to max (ps)   219 to 358   124 to 228
skew, setup (ps)             228.0        143.5
skew, hold (ps)              -148.4       -108.7
===========================  ===========  ===========

The maximum latency is at the tag RAMs, whose nearest ungated leaves stood
71 to 79 um away (``u_tag0`` and ``u_tag2``). The registers alone reached
220 to 294 ps at the slow corner, above the partition's insertion budget of
200 ps. Both are open.

Global route
------------

The first global route stalled for over five minutes in ``check_antennas``
on ``scan_en``, one net of 6,099 pins. The functional constraints hold
``scan_en`` constant, so no repair had buffered it. A hook before global
routing now lifts the case analysis for ``repair_design`` alone, which put
229 buffers on it. The route then had no overflow (M3 at 35.4%, M2 at
34.2%) and repair closed setup at +0.007 ps with 53 hold buffers.

Detailed route
--------------

Decaps and, in gaps narrower than the smallest decap, fillers of each
flavour are placed before detailed routing. The first attempts stopped on a
two-site gap (DPL-0002) and on missing RVT fillers (DPL-0050).
Routing then converged from 11,013 violations after the first pass to 1,851,
1,163 and 2 after the fourth, and kept those two to the last iteration. Both
are M4 spacing at the tag RAMs' edge pins, where the router cannot move the
macro's own shape.

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:tag_read_data\[0\] inst:u_tag1/u_macro
       bbox = (17.5600, 66.7680) - (17.5840, 66.8160) on Layer M4
   violation type: Metal Spacing
       srcs: net:tag_read_data\[128\] inst:u_tag3/u_macro
       bbox = (111.4560, 66.7680) - (111.4800, 66.8160) on Layer M4

Stage figures
-------------

Setup at the slow corner and hold at the fast one, in ps. Placement is read
with ideal clocks, the later stages with the built tree.

==============  ==========  ==========  ==========  ==========
stage           setup WNS   setup TNS   hold WNS    hold TNS
==============  ==========  ==========  ==========  ==========
placement       +50.1       0           -2.3        -9.0
clock tree      +5.2        0           +10.0       0
global route    +0.0        0           +0.8        0
sign-off        -42.0       -987.1      -33.3       -36.1
==============  ==========  ==========  ==========  ==========

The sign-off row is from ``signoff run --only timing`` on the final database,
with hold at its worst corner (slow, at ``scan_in[0]``).

Before scan stitching the same placement read +70.4 ps. Global routing had
no overflow on any layer.

==============  ============
stage           elapsed
==============  ============
global place    3 min 0 s
clock tree      6 min 45 s
global route    7 min 43 s
detailed route  43 min 8 s
==============  ============

Open and not checked
--------------------

Sign-off timing fails on setup (49 endpoints, the clock gates' enables),
hold at the first link of each chain, 50 pins over the 320 ps data slew at
the pending entries' ``_442_`` gates, and clock slew at 5 register pins
(87 ps against 60 at the typical corner). The full sign-off run, with drc,
lvs and the function checks, was not made in this window. The insertion
budget is missed as shown above.

The functional constraints give the scan ports a multicycle of 6 for setup
and 5 for hold, and the top's give them a false path, because the scan
ports carry no data while ``scan_en`` is low. Neither exception has its proof
or testbench assertion yet, so both are open.
