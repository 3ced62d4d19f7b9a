Partition to GDS with the ECO stage
===================================

``sf_bank`` was rebuilt from synthesis at commit 8e2e0fa, after the RTL
change that takes the pending-table match off the entries' clock-gate
enables, and taken through the tree, routing, sign-off timing of the routed
database, the ECO stage on that extraction, and the full ``signoff run``.
The flow ran on 6 threads.

Changes since the first pass
----------------------------

The first pass (bank-final-1, in the record of the partition from placement
to routing) failed sign-off on the entries' clock-gate enables, on clock slew
at five registers behind the leaves that had taken the tag RAMs' clocks, on
data slew at 50 pins, and on hold at the first link of a chain. For this run:

* Each RAM clock pin has a BUFx12 of its own beside the pin, fed from the
  parent of the nearest leaf, so no leaf net runs out to a macro. The RAM
  clocks were 318 to 351 ps at the slow corner (``u_tag0``, 69 um from the
  nearest leaf), the registers 198 to 291 ps.
* Repair works to 20% below the Liberty slew and capacitance limits.
* The scan ports have functional budgets in place of their exceptions.
* An ECO stage (``make bank-eco``) reads sign-off's own SPEF of the base
  database at both corners, repairs slew, setup and hold, legalises only new
  and resized cells, reroutes the nets whose pins changed and the nets with a
  router marker, and writes the variant ``eco``, from which the GDS, the
  abstract and the sign-off run are taken.

Stage figures
-------------

Setup at the slow corner and hold at the worst corner, in ps, from
``make bank-stages`` (placement with ideal clocks, the later stages with the
built tree) and from sign-off for the last two rows.

=======================  ==========  ==========  ==========
stage                    setup WNS   setup TNS   hold WNS
=======================  ==========  ==========  ==========
placement                -34.6       -1,257.0    -2.0
clock tree               -1.6        -1.6        -1.0
global route             0.0         0.0         +3.0
sign-off, base           -44.0       (35 ends)   +2.2
sign-off, after the ECO  -29.4       (10 ends)   see the run
=======================  ==========  ==========  ==========

The placed slack fell from +50.1 ps in the first pass to -34.6 ps, on the
entries' ``valid`` flops through the match and admission, which now end at a
data pin where before they ended at the clock gates. The tree and global
route repaired it. At sign-off the base database missed on the flush staging
path, the lowest ready entry's record chosen from 43 entries:

.. code-block:: text

   u_pending/g_entry[3].u_entry/staged$_SDFF_PP0_/QN     0.368
   u_pending/place2653/Y (BUFx6f, fanout 49)             0.869
   u_pending/staging_item[53]$_DFF_P_/D                  1.205   -0.0440 (VIOLATED)

The ECO resized 64 cells, cloned 2, added 17 slew buffers and 4 hold
buffers, and read +5.1 ps on its own estimate of the new nets. Sign-off read
-29.4 ps on 10 endpoints, now at the input queue's slot clock gates
(``u_input/g_slot[1].u_gate/u_cell/ENA``), whose clock arrives about 130 ps
before the registers'.

Clock tree
----------

==========================  ===========  ===========
figure (ps)                 slow         fast
==========================  ===========  ===========
insertion, registers        198 to 291   116 to 170
insertion, RAM clock pins   up to 352    up to 201
skew, sign-off              63.6
clock slew, sign-off (TT)   35.6, limit 60
==========================  ===========  ===========

The clock slew limit now passes (87 ps in the first pass). The insertion is
still above the partition's planned 200 ps.

Routing
-------

Global routing had no overflow on any layer. Detailed routing ended with the
same two M4 spacing markers as the first pass, and the ECO's reroute of both
nets from scratch left them again:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:tag_read_data\[0\] inst:u_tag1/u_macro
       bbox = (17.5600, 67.0560) - (17.5840, 67.1040) on Layer M4
   violation type: Metal Spacing
       srcs: net:tag_read_data\[128\] inst:u_tag3/u_macro
       bbox = (111.0240, 67.0560) - (111.0480, 67.1040) on Layer M4

Both are at the lowest read-data pin of the upper tag RAM in each stack,
48 nm above the macro's lower edge, against the macro's own M4 obstruction.
The router held them through all 64 iterations. They are open.

Own checks on the ECO database
------------------------------

.. code-block:: text

   SLVT SHARE PASS: 27.58% of standard cells, limit 35%
   HOLD BUFFER SHARE PASS: 5.78% of standard-cell area, under 8%
   UTILIZATION PASS: 52.29%, within 52 +- 1%      (placed database)

The final database holds 56.6% of the core, after the tree, hold buffers and
repair.

Open and not checked
--------------------

Setup at the input queue's clock-gate enables, the two M4 markers and the
partition's insertion budget are open. The sign-off run's other results are
in the record of the sign-off runs.
