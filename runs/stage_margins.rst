Stage margins and their correlation data
========================================

The specification sets a setup margin for placement, clock tree and global
route at both levels (section Stage margins), and each flow repairs setup to
its own margin. This record holds the data that the margins rest on: each
stage's WNS and TNS against the sign-off of the same run, and the worst paths
of each stage beside sign-off's. ``make check-margins`` writes the table of
drops for a run and fails where a drop exceeds its margin.

Partition, third pass
---------------------

The stage figures come from ``make bank-stages`` on the databases of
bank-place-7, bank-cts-4 and bank-grt-4 (e72b880), which re-times each stage
with its own parasitics in a session of its own. Sign-off ran once on the
database before the ECO (the ECO's input, ``signoff run --only timing``) and
once on the final one (bank-signoff-5).

===============================  ==========  ==========  ===================  ==================
stage                            WNS         TNS         drop to pre-ECO      drop to sign-off
===============================  ==========  ==========  ===================  ==================
placement (bank-place-7)         +7.8 ps     0           -6.0 ps              -29.5 ps
clock tree (bank-cts-4)          +11.2 ps    0           -2.6 ps              -26.1 ps
global route (bank-grt-4)        -0.3 ps     -0.3 ps     -14.1 ps             -37.6 ps
routed, own extraction           +13.8 ps    0           0.0 ps               -23.5 ps
sign-off before the ECO          +13.8 ps    0
sign-off (bank-signoff-5)        +37.3 ps    0
===============================  ==========  ==========  ===================  ==================

Worst paths by stage
~~~~~~~~~~~~~~~~~~~~

The five worst setup endpoints of each stage at the slow corner, with their
slack in ps.

===============================================  =====  =====  =====  ========  ========
endpoint                                         place  tree   route  pre-ECO   sign-off
===============================================  =====  =====  =====  ========  ========
``u_pending/g_entry[15].u_entry/waiting[4]``     7.8
``u_input/u_request_gate/u_cell``                       11.2   -0.3   22.3
``u_pending/g_entry[10].u_entry/u_gate/u_cell``         23.7
``u_pending/staging_item[28]``                          26.8   7.0    13.8
``u_pending/staging_item[21]``                                 4.2    19.6
``u_pending/staging_item[55]``                                        19.3      37.3
``u_pending/g_entry[42].u_entry/waiting[3]``                                    38.4
===============================================  =====  =====  =====  ========  ========

Placement's worst endpoints are the pending entries' wait vectors, which
take the compare of every entry. From the tree on, the input queue's clock
gate and the pending table's staging register lead, because their clocks
are set by the tree. The staging register stays among the worst from the
tree to sign-off, and the clock gate's enable gains 22.6 ps from global
route to the routed extraction. The ECO's setup repair to 40 ps then moves
the worst to the wait vectors of entry 42 and the staging register's other
bits.

Not run
-------

The top's drops are added once the top has a sign-off of this pass. The
margins rest on one run at each level, so their spread is not known.
