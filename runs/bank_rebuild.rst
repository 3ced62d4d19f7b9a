Partition rebuilt from the repository
=====================================

The partition was built from an empty build folder at 8395ad7 with
``make bank-abstract`` (8 threads), from synthesis through its ECO and the
three timing views, in about 1 hour 30 minutes.

Stages
------

Placement, the clock tree and global route read the same WNS as the signed-off
partition's own run (+7.8, +11.2 and -0.3 ps, bank-place-7, bank-cts-4 and
bank-grt-4). The sign-off command's timing checks on the routed database
(bank-timing-2) read setup +13.8 ps and hold -0.3 ps at FF on
``req_data[15]``, which the ECO then repairs.

The ECO's first route session stopped at a second scan pin without an access
point, and the retry took up the nets near both pins.

.. code-block:: text

   [ERROR DRT-1231] Pin u_pending/g_entry\[17\].u_entry/waiting\[10\]$_DFF_P_/SI does not have access point
   [INFO FLW-0965] 205 nets within 3 um of u_pending/g_entry\[17\].u_entry/waiting\[10\]$_DFF_P_ taken again
   [INFO DRT-0199]   Number of violations = 0.

The pin joined ``flow/sf_bank/eco_access_pins.txt``. A second ECO session,
started from both pins, wrote a database with the same checksum in one
attempt.

Sign-off
--------

``signoff run signoff/sf_bank.toml`` on this database (bank-signoff-6, without
``--record``; the record check passed against bank-signoff-5's figures) gave
SIGNOFF PASS sf_bank, 29 passed.

==========================  ==============  ==============
figure                      bank-signoff-5  bank-signoff-6
==========================  ==============  ==============
setup, func SS (estimate)   +37.3 ps        +37.5 ps
hold, FF (estimate)         +9.4 ps         +9.6 ps
router markers              0               0
IR drop                     0.542%          0.542%
mutants                     30 of 30        30 of 30
==========================  ==============  ==============

The project's checks on it pass except wire correlation: SLVT 29.62%,
utilization 52.33% placed, scan shift on 4 chains, flat timing in 6 sessions
(setup +37.5 ps, hold +9.6 ps), clock 260.0 ps and 58.3 ps at SS, stage drops
-29.7, -26.3 and -37.8 ps, and hold cells 6.26% (4,114 cells, 177 of them
from the hold-buffer list). The count by repair_timing's names alone reads
5.99% (3,937). Wire correlation reads 33.4% median error, against 10%.

Not run
-------

Why this ECO leaves no marker where bank-eco-7 left one on the M2 spacing of
a tag RAM was not traced.
