Mesh reset late in a ring access
================================

Cause
-----

The ring node wrote a response's error bit and data only in its state WAIT,
at the edge at which the synchronized acknowledge or the synchronized mesh
reset was first seen. The mesh side performs an access within a few
``clk_mesh`` cycles and raises its acknowledge, which the ring side's
synchronizer samples first. A mesh reset that fell after that sample was
seen one ring cycle or more later, in DRAIN or RESPOND, and nothing recorded
it. The response of a write that the reset had undone then left without the
error bit, and a read returned the register's value from before the reset.

The node now records the synchronized mesh reset, with zero data, in DRAIN
and RESPOND as well (commit bd9f8b8). The interface, section Register ring,
states how long an access lasts and the synchronizer's allowance: a mesh
reset that begins before the fourth rising edge of ``clk_ring`` ahead of the
edge that drives the response gives the error bit.

Bench
-----

The bench records the ring edges at which each access is taken and its
response is driven. The old sweep in ``test=reset_mesh`` required the error
bit only for a reset in the first ring cycle of a write, and its read-back
of ``ERROR_INJECT`` could not fail, because the reset clears that register.
The sweep now requires the error bit and zero data for every reset that
begins before the allowance. Two new sweeps drop ``rst_mesh_n`` at its
minimum length (32 ns) in 1.3 ns steps across a whole write of
``ERROR_INJECT`` and a whole read of ``ID`` (55 steps each). A read answered
without the error bit must return the ``ID`` value.

Both were run with ``signoff run signoff/sf_top.toml --only design,bench``,
once on a copy of the repository with the earlier ring node and once on
bd9f8b8.

.. code-block:: text

   earlier ring node: FAIL bench 15 of 16 items passed
   BENCH FAIL cycle 4419: write with rst_mesh_n from ring cycle 3: rst_mesh_n fell 29.00 ns after the take and 41.00 ns before the response's edge, answered with status 0 data 00000000
   BENCH FAIL cycle 12029: write with rst_mesh_n 9.75 ns after the take: rst_mesh_n fell 9.75 ns after the take and 40.25 ns before the response's edge, answered with status 0 data 00000000
   BENCH FAIL cycle 36199: read with rst_mesh_n 9.75 ns after the take: rst_mesh_n fell 9.75 ns after the take and 40.25 ns before the response's edge, answered with status 0 data 53460001
   BENCH FAIL 7 checks failed in test reset_mesh

   bd9f8b8: PASS bench 16 of 16 items passed

==============================  ======================  ======================
figure                          earlier ring node       bd9f8b8
==============================  ======================  ======================
``test=reset_mesh`` checks      7 failed                pass
bench items                     15 of 16                16 of 16
``test=reset_mesh`` run time    1.1 s alone             3.5 s alone, 5.7 s at
                                                        ``-j 4``
==============================  ======================  ======================

Weaknesses
----------

A write answered with the error bit cannot be shown not to have been
performed, because a mesh reset clears every register, and a write performed
before the reset leaves no trace. The read-back after each step catches only
a write performed after the reset. At the minimum reset length the ring side
drops its request within three ring cycles, before the mesh side leaves
reset, so in these sweeps that check cannot fail in practice.

The bench runs at one fixed phase between the clocks. A sweep at 0.1 ns
steps, run once and not kept, found the earlier ring node failing only for
resets 9.5 to 10, 18.5 to 20 and 28.5 to 30 ns after the take, and the new
node clean over about 720 steps of each kind. The first window is 0.5 ns
wide, so the 1.3 ns steps hit it only because the first step falls half a
step after the take. A change in the synchronizer's or the registers'
delays could move that window out of the sweep's reach, while the two wider
windows would still be hit. Resets within the allowance are checked only for
a consistent read-back.

Layout
------

``make top-size`` from 6efead4, against the rebuilt partition's views
(bank-eco-8), synthesized, placed and routed the top with the mended ring
node to no router violation (top-route-4). The sign-off command's timing
checks on that database (top-timing-8) fail as the earlier RTL's routed top
did before its ECOs.

.. code-block:: text

   fail setup/func/SS: -0.039275 ns (at least 0), u_bank4/dec_valid to g_snoop[2].u_snoop/snoop_data[31]$_DFF_P_/D; 89 of 17442 endpoints miss, by 0.7723 ns in all
   fail hold/func/FF: -0.002581 ns (at least 0), g_snoop[2].u_snoop/snoop_data[76]$_DFF_P_/QN to g_snoop[2].u_snoop/snoop_data[1]$_DFF_P_/SI; 3 of 17411 endpoints miss

The top's ECO (top-eco-6) then stopped in its setup repair.

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 44 GRT-0703

Not run
-------

The cause of GRT-0703 in the first ECO pass was not traced; the earlier
RTL's top met it only in second passes (``runs/top_eco.rst``). The resizing
and sizing ECOs, the top's full sign-off, flat timing, the clock through the
hierarchy, scan shift and the hand-off views were not run on the mended
RTL, so the top is not signed off at this RTL.
