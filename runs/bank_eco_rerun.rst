Current ECO on the partition
============================

The partition's signed-off database (bank-eco-6, bank-signoff-5) comes from
its ECO before the ECO set the don't-use list, estimated the nets that it
changes and placed decaps. A rebuild from the repository runs the current
``flow/common/eco.tcl``, so it was run on the partition's routed database
in a variant of its own (bank-eco-7) to see what a rebuild gives. The
signed-off database was not touched.

Route stop
----------

The first session stopped in the router with DRT-1231 at a scan flop that
the ECO had not changed, as the top's resizing ECO had.

.. code-block:: text

   [INFO FLW-0962] 458 cells changed, 6766 nets beside them taken again
   [ERROR DRT-1231] Pin u_lookup/compare_ways\[182\]$_DFF_P_/SE does not have access point

``make bank-eco`` now runs the session as the top's ECOs do, with the
pins met so far in ``flow/sf_bank/eco_access_pins.txt`` and up to three
attempts. The apply loop is the make function ``eco_route_retries``, shared
by ``make bank-eco``, ``make top-resize`` and ``make top-size``. The second
session took up the 257 nets within 3 um of that pin and passed it.

Result
------

The route ended its 20 iterations with one violation, an M2 spacing marker
between ``u_tag1/u_macro`` and a net of ``u_tag0`` at (17.584, 65.790).
The sign-off command's timing checks alone on the database
(bank-timing-1) pass.

==================  ==============  ==============
figure              bank-signoff-5  bank-timing-1
==================  ==============  ==============
setup, func SS      +37.3 ps        +17.6 ps
hold, FF            +9.4 ps         +0.3 ps
router markers      0               1
==================  ==============  ==============

A rebuild of the partition from this commit therefore gives a database
with one router marker, which would fail sign-off's routing and DRC checks,
and with 0.3 ps of hold at the fast corner. The top reads the signed-off
partition's views, so a rebuilt partition would also call for the top's
stages again.

Not run
-------

The full sign-off, the abstract and the top against this database were not
run. Why the current ECO reads the base database at +57.2 ps of setup and
-20.5 ps of hold before its repairs, and leaves less of both than the ECO
that made bank-eco-6, was not traced.
