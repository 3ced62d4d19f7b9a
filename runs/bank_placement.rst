Partition placement
===================

``sf_bank`` was taken through synthesis, the generated floorplan, the scan
flop swap, the power grid and placement with ``make bank-place``, and read at
the slow corner with the functional constraints (ideal clock, 30 ps setup
uncertainty, 5% derates, 10% on the RAM macros).

The first placement of an early RTL missed by 26.8 ps, and a later RTL by
2.7 ps (TNS 22.3 ps), both on the pending-table match and hold. Every one of
the worst paths starts at the B1 request register, fans the request bits out
to every entry's comparator, reduces the matches through three levels of
OR4, and drives the hold, admission and allocation logic:

.. code-block:: text

   u_input/request[29]/QN (SDFHx1_ASAP7_75t_L)        74.2 ps
   u_pending/place2954/Y (BUFx3_ASAP7_75t_L)         214.6 ps
   u_pending/g_entry[2].u_entry/_538_/Y (AND4x2)     331.2 ps
   u_pending/_7187_/Y (OR5x1_ASAP7_75t_L)            451.1 ps
   ...
   worst slack max 70.4

The fix was in the RTL of the bank: the flush wait vectors, 1,600 flops at
40 entries, had been loaded by every admission, so the hold fanned out to all
of them. Only a flush allocation loads them now. With that RTL the partition
placed at +61.5 ps at 40 entries, and at +70.4 ps at 43 entries after the
depth was set (the placer's spreading moved the worst path).

=============================  ============  ============  ============
figure                         early RTL     depth 40      depth 43
=============================  ============  ============  ============
setup WNS, slow (ps)           -26.8         +61.5         +70.4
setup TNS, slow (ps)           -1,483.7      0             0
hold WNS, fast, ideal (ps)     n/a           -2.1          -2.8
global-route overflow          n/a           0             0
die (um)                       n/a           126.1 x 107.7 129.2 x 109.9
utilization                    51%           52.1%         52%
=============================  ============  ============  ============

Global routing at placement used 32.6% of M3 and 31.7% of M2 at most, with
no overflow on any layer. The hold figure is before the clock tree, at the
LRU RAM's write data, and is left to hold repair after the tree.

Not checked at this stage: clock insertion and skew, hold after the tree,
IR drop, routing DRC. The abstract written from this placement
(``build/sf_bank/abstract``) has ideal clocks and estimated wires.
