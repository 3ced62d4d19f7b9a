Mutants at both levels
======================

The first mutant runs after the bench passed every run, with
``signoff run --only mutants`` at each level, gave these results. A mutant
counts as caught when some bench run fails or hangs with it.

=========  ================  =============  ===============
level      draw              first run      after new tests
=========  ================  =============  ===============
sf_top     30 over all       25 (83%)       28
sf_top     20 in control     17             17
sf_bank    30 over all       27             29
sf_bank    20 in control     18             18
=========  ================  =============  ===============

The top missed the bar of 26 by one. The new checks, all inside the existing
runs, are these. When a bank stops admitting with its completions held, the
entries in use must be exactly 0 to n - 1, which catches an entry stuck
valid. A flush created in a high entry while other sets hold most of the
table must wait for the requests of its page and then leave, which catches
a wait bit that never clears and a request passing a flush. A request for an
idle bank queued behind up to three requests for a held bank must still be
decided within 8 cycles, which catches a crossbar that never accepts from
behind a held bank.

These survivors remain, and none changes what the ports or registers show
within a bench run:

=======================================  ===================================================
survivor                                 why no port shows it
=======================================  ===================================================
``bank_ready[5]`` inverted (top)         the first request credit comes a few cycles later,
                                         still inside the specification's 280 cycles
LRU RAM write clock inverted (top)       a same-set lookup is held until the writing lookup
                                         leaves B3, so no kept read follows the write by
                                         less than a cycle
counter bit 27 stuck at 0 (top)          needs 2^27 events, and counters can only be cleared
LRU write on a bad-way broadcast         the set allocates nothing until ``rst_mesh_n``,
(top 104, bank 98)                       which also clears the LRU
snoop port 2's round-robin pointer       changes only the order between banks on a port,
(top 109)                                which the specification leaves free
tag RAM read enable (bank 106)           the wrapper drives the macro's enable with read or
                                         write, so only the wrapper's assertion changes
wait bit 22 not cleared (bank 26)        shows only when entry 22 completes in the exact
                                         cycle that a flush of its set leaves the lookup
=======================================  ===================================================

The last one is reachable by a directed test and is left as a known gap of
the bench. Coverage and gate-level runs were not made.

After the partition's input stage was changed at 2d33995, the draws gave the
same counts (28 of 30 and 17 of 20 at the top, 29 of 30 and 18 of 20 in the
partition) and the same survivors. Only the numbers of three of them moved,
since the draw counts the changed file's logic too. The top's draw after the
clock-gate changes at 782010a and c82cb2f gave 28 of 30 and 17 of 20 again,
with the same survivors.
