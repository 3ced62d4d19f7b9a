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

Top on the signed-off partition
-------------------------------

The top's stage figures are the last ``worst slack max`` of its placed report
and of its tree and global-route logs. Its sign-off figure is the setup WNS
of a run of the sign-off command's timing checks alone on the routed top
(top-timing-3), since the full run has not been made.

===============================  ==========  ==========  ====================  ======
stage                            WNS         TNS         drop to sign-off      margin
===============================  ==========  ==========  ====================  ======
placement (top-place-14)         -2.3 ps     -10.4 ps    +29.3 ps              0 ps
clock tree (top-cts-10)          +11.3 ps    0           +42.9 ps              10 ps
global route (top-grt-5)         +1.7 ps     0           +33.3 ps              0 ps
sign-off timing (top-timing-3)   -31.6 ps    -135.5 ps
===============================  ==========  ==========  ====================  ======

Every drop exceeds its margin. The partition's sign-off read better than its
stages, and the top's reads worse. The top's worst endpoints at global route
and at sign-off are both snoop output registers on the edge clock branches
(``g_snoop[3].u_snoop/snoop_data[1]`` at -35.2 ps during global route's
repair, ``g_snoop[2].u_snoop/snoop_data[14]`` at sign-off), whose clock
skew the estimates before routing read smaller than extraction does.

After the ECO
~~~~~~~~~~~~~

The top's ECO repairs setup on the sign-off command's extraction of
top-route-3 (``runs/top_eco.rst``). Its second run read -47.4 ps in the
sign-off command's timing checks (top-timing-4), through repeaters that its
session had sized without their wires' parasitics. The fourth run, which
estimates the nets that it changes, read -45.7 ps in its full sign-off
(top-signoff-5), through nets that it had rerouted beside its changes. The
first resizing ECO on that database (``runs/top_resize.rst``) read -42.0 ps
in its full sign-off (top-signoff-6), and the resizing ECO of the current
flow (top-resize-6) -13.6 ps on one endpoint (top-signoff-7). The sizing ECO
after it (top-size-2) signs off at +5.3 ps (top-signoff-9).

===============================  ==========  =============  =============  =============  =============  =============  ======
stage                            WNS         top-timing-4   top-signoff-5  top-signoff-6  top-signoff-7  top-signoff-9  margin
===============================  ==========  =============  =============  =============  =============  =============  ======
placement (top-place-14)         -2.3 ps     +45.1 ps       +43.4 ps       +39.7 ps       +11.3 ps       -7.6 ps        0 ps
clock tree (top-cts-10)          +11.3 ps    +58.7 ps       +57.0 ps       +53.3 ps       +24.9 ps       +6.0 ps        10 ps
global route (top-grt-5)         +1.7 ps     +49.1 ps       +47.4 ps       +43.7 ps       +15.3 ps       -3.6 ps        0 ps
sign-off                                     -47.4 ps       -45.7 ps       -42.0 ps       -13.6 ps       +5.3 ps
===============================  ==========  =============  =============  =============  =============  =============  ======

The columns after the first give each stage's drop to that sign-off run.
``make check-margins`` reads the top's last full sign-off run
(top-signoff-9) and passes at both levels.

.. code-block:: text

   sf_top   place        -2.3       5.3    -7.6     0.0  PASS
   sf_top   cts          11.3       5.3     6.0    10.0  PASS
   sf_top   route         1.7       5.3    -3.6     0.0  PASS
   STAGE MARGINS PASS

The top's drops are within its margins only because of the three ECOs after
its detailed route, which gained 36.9 ps on the extraction of the routed
top (top-timing-3, -31.6 ps). Against that extraction the drops are +29.3,
+42.9 and +33.3 ps, so the top's stages still read its long wires short.

Not run
-------

The margins rest on one run at each level, so their spread is not known.
The top's margins have not been derived from its own data. A margin that
covers its drops before the ECOs (about 35 to 50 ps with the partition's
guard, from top-timing-3) would call for a new pass of the top from
placement, which was not run.
