Layer RC fitted to extraction
=============================

Before routing, the flow estimates each net from its global route with one
resistance and one capacitance per layer. The specification asks for these
values to be fitted to OpenRCX extraction of this block's routed nets, so
that global-route wire delay agrees with extracted delay within 10% median
error over the signal nets, at both levels. The kit's values, which
``flow/tech/layer_rc.py`` takes from the extraction rules with neighbours one
free track away on each side, read 29.4% at the partition and 29.8% at the
top. The fitted values, now in ``flow/tech/layer_rc_fitted.tcl``, read
34.4% and 30.9%. Both miss the specification's 10%. The fitted values bring
the nets that carry timing much closer (from 23.8% to 14.4% and from 29.7%
to 18.7% over nets of 1 ps and more), while the short nets, which are most
of the count, read further off. The figures come from the routed databases
of the second pass (base partition and top-route-2, read where they lie).

Measure
-------

``scripts/wire_correlation.py`` now keeps every signal net of the routed
database that has a driver and a load. Each net is compared at its worst
extracted load, the load with the largest extracted wire delay, against the
global-route delay at that same load. A load that the global route lacks
reads 0 ps and so fails. The error is divided by the extracted delay, but by
no less than 0.01 ps, so that a net whose extracted wire rounds to zero still
counts. That floor is 100 steps of the delay files' 0.0001 ps, so rounding
moves no net's error by more than 0.5%. No net of either level lies under
it.

``scripts/wire_delays.tcl`` now reads each wire arc's own delay instead of
the difference of the arrivals at load and driver. Nets without a
constrained path, and nets to and from ports, then count too, and the derate
no longer enters either side. The partition's count grew from 29,609 to
30,071 nets and the top's from 57,945 to 59,047. The nets left out are the
36 (partition) and 45 (top) that have no driver or no load, and the clock
nets. With the kit's values the new measure reads 29.4% and 29.8%, against
27.0% and 28.4% from the earlier check. ``make check-rc-fault`` still passes
the extraction against itself and fails it against itself a fifth slower.

Cause
-----

The estimate builds each net from its global-route segments, each at the
length between gcell centres, and joins every pin to the centre of its gcell
by a stub on the layer above the pin, which is M2 for a standard cell. The
fit measures the estimate's own length on each layer, by estimating
the nets again with one layer at 1 fF/um or 1 kohm/um. On the partition,
compared with the detailed route's per-layer lengths:

==================  ======  ============  ============  ==========
nets                count   estimate M2   detailed M2   all layers
==================  ======  ============  ============  ==========
under 10 um         26,609  37,393 um     16,148 um     0.60
10 um and more      3,462   41,724 um     21,550 um     0.98
==================  ======  ============  ============  ==========

The last column is the median of detailed over estimated length a net. The
detailed lengths and via counts were read once with ``report_wire_length``
on the partition and are not part of ``make rc-fit``. On a
short net the stubs to the gcell centre are most of the estimate, and they
are longer than the wire that the router draws between pins in the same or
the next gcell. Such nets read 1.30 times their extracted delay at both
levels (nets under 2 um), with a wide spread. On nets of 10 um and more the
lengths agree, but the kit's values read 0.68 to 0.80 of the extracted delay.
The extracted capacitance is higher on M4, M6 and M7, where neighbours are
closer than one free track. The fitted M2 resistance, 1.44 times the kit's,
takes in the via stacks of the pin access, of which the detailed route has
many more (295,069 vias on the partition against 172,401 in the global
route).

One set of layer values serves both kinds of net, since the short nets also
route on M2 and M3. Values that bring the long nets to the extraction slow
the short nets further, and values that follow the short nets slow the long
ones. Even with a best separate scale for each length class, the nets under
5 um keep a 25% median error on the partition, so no layer RC can bring the
median over all nets to 10%.

Fit
---

``make rc-fit`` routes both levels' ``5_1_grt.odb`` globally again with the
kit's values, writes the wire delays of both sides and the estimate's
per-layer lengths, and runs ``flow/tech/rc_fit.py``. The script fits on the
nets whose estimate is 10 um or longer, where routed wire sets the delay,
and searches for the values that minimise the larger of the two levels'
median errors in what each fit matches (3,462 nets of the partition and
12,042 of the top). Three fits were made:

1. Resistance and capacitance of each layer to the extracted total resistance and
   capacitance of each net, with the estimate's vias at the technology's values.
2. One scale on every layer's resistance, fitted to the extracted delay.
3. One scale on each layer's resistance, fitted to the extracted delay.

Fit 1 is written. Its values stay closest to the extracted wire, and of
the two fits measured by a global route again it reads the short nets least
far off. Fit 2 was judged from its predicted figures only (38.4% and 33.4%
over every net of the partition and the top, 14.4% and 16.5% over nets of
10 um and more), which fall between the other two. Fit 3 reads the
long nets a little closer, but with resistances up to twice the kit's on
M6, and it reads 44.5% over the partition's nets and 37.6% over the top's.
Via resistance was not fitted. The layer values alone match the long nets'
extracted resistance, so the residuals do not call for a via term, and
``set_layer_rc -via`` also writes the technology's cut resistance, which
the flow's own extraction then reads.

Values in kohm/um and fF/um. M1 carries none of the estimate's wire and keeps
the kit's values, and M8 and M9 carry power only.

=====  ========  ========  =========  =========  ========  ========
layer  R kit     R fit 1   C kit      C fit 1    R fit 2   R fit 3
=====  ========  ========  =========  =========  ========  ========
M2     0.02971   0.04291   0.1482     0.1822     0.04565   0.05238
M3     0.03129   0.03159   0.1605     0.1621     0.04807   0.03847
M4     0.01804   0.01751   0.1699     0.2123     0.02771   0.02854
M5     0.01899   0.01844   0.1658     0.1626     0.02918   0.02245
M6     0.01188   0.01699   0.1525     0.2159     0.01825   0.02436
M7     0.01251   0.01160   0.1639     0.2103     0.01922   0.01922
=====  ========  ========  =========  =========  ========  ========

Results
-------

Global route of each level's stage database again, with the values that the
flow's configuration loads, against that level's final extraction. The
fitted columns are from ``make check-rc-bank`` and ``make check-rc-top``,
and the kit's from the fit's own runs of the same script with the
kit's values. The partition's check ends:

.. code-block:: text

   nets compared 30071 of 30071 extracted, each at its worst extracted load
   nets whose worst load the global route lacks 0, nets only in the global route 0
   median error 34.4%
   median error of the 3209 nets with at least 1.0 ps extracted 14.4%
   WIRE CORRELATION FAIL: median error 34.4% over 10%

==========================  ==========  ==========  ==========  ==========
median error                partition   partition   top         top
                            kit         fit 1       kit         fit 1
==========================  ==========  ==========  ==========  ==========
every net                   29.4%       34.4%       29.8%       30.9%
nets of 0.1 ps and more     22.3%       19.9%       24.6%       20.6%
nets of 1 ps and more       23.8%       14.4%       29.7%       18.7%
nets of 10 ps and more      24.9%       13.4%       33.4%       20.5%
median signed error         +12.9%      +31.9%      +4.1%       +23.8%
total over extracted total  0.785       0.936       0.712       0.901
==========================  ==========  ==========  ==========  ==========

Fit 3, measured the same way, reads 44.5% over every net and 11.4% over
nets of 10 ps and more at the partition, and 37.6% and 15.6% at the top.

Residuals with fit 1, global route over extraction at each net's worst load
(median ratio and median error), by the estimate's length:

============  ==============  ==============
length        partition       top
============  ==============  ==============
under 2 um    1.474, 47.6%    1.475, 47.8%
2 to 5 um     1.335, 35.7%    1.338, 35.9%
5 to 10 um    1.052, 16.9%    1.045, 18.1%
10 to 20 um   0.951, 13.7%    0.950, 15.6%
20 to 50 um   0.899, 15.0%    0.859, 18.3%
50 to 100 um  0.909, 13.2%    0.836, 20.1%
100 um up     0.867, 16.2%    0.906, 21.2%
============  ==============  ==============

By main layer, the partition's M4, M5 and M6 nets read 0.93 to 1.16 of the
extraction with 15% to 21% error, and the top's M6 nets 0.92 with 16%. The
M2 and M3 nets, most of them short, read 1.29 to 1.35.

Caveats and what went unchecked
-------------------------------

Both global routes of this comparison were made by the flow with the kit's
values. The router is congestion-driven in this flow (resistance-aware
routing is off), so the routes themselves do not depend on the layer RC,
and routing the stage database again gives the same wires for either set
of values. What the kit's values did set is the netlist: repair at
placement, tree and global route buffered and sized with them. Both sides
of the comparison share that netlist, so the figures hold for these
databases, but a run rebuilt with the fitted values will buffer more on M4,
M6 and M7 and should be compared again with ``make check-rc-bank`` and
``make check-rc-top``.

The fit was checked on the same nets that it was fitted to, at the slow
corner's rise delay only. The partition is fitted on its base database, not
on the ECO variant that sign-off reads. Global route estimates of the
partition inside the top were not compared, since the top's extraction holds
only the top's nets. Smaller gcells, which would shorten the pin stubs, were
not tried, since the gcell size is a routing setting outside the layer RC.
The wire-delay correlation stays unmet at both levels.

Top of the third pass
---------------------

``make check-rc-top`` on top-route-3 compares the resistance-aware global
route of the fitted layer RC with the final extraction of the same base
database (before the ECO).

.. code-block:: text

   nets compared 55676 of 55676 extracted, each at its worst extracted load
   median error 29.9%
   median signed error +23.3%
   global-route total over extracted total 0.958
   median error of the 4653 nets with at least 10.0 ps extracted 18.8%
   WIRE CORRELATION FAIL: median error 29.9% over 10%

The median error moved from 30.9% (top-route-2) to 29.9%, and the nets of
10 ps and more from 20.5% to 18.8%. The short nets still read about a
quarter slower than extraction, the same pin-stub cause as before.
