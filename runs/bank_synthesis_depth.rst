Partition synthesis and the pending-table depth
===============================================

The first synthesis of the full ``sf_bank`` RTL, at the slow corner with the
flow's hierarchical settings, gave 23,976 cells at ``PENDING_DEPTH`` 40,
against the plan's 26,000. The depth is the parameter that the specification
reserves for this, within 40 to 48, so the partition was synthesized again at
43, 44 and 45 with ``VERILOG_TOP_PARAMS`` and nothing else changed.

====================  =========  ============================
``PENDING_DEPTH``     cells      distance from 26,000
====================  =========  ============================
40                    23,976     2,024
43                    26,130     130
44                    26,436     436
45                    27,232     1,232
====================  =========  ============================

The counts come from ``synth_stat.txt`` of each run (macros included, before
scan and placement). The step is not even, about 620 cells an entry, because
the flush wait vectors grow with the square of the depth and synthesis
shares logic differently at each size. The depth was set to 43.

The larger table also raised the workload's throughput: the bench's workload
run gave 3.625 requests a cycle at 40 entries and 3.68 at 43, with the
decision buffers described in the throughput record.

The SLVT share at synthesis rose from 27.7% at 40 entries to 37.3% at 43,
because synthesis picks among flavours of equal area freely. The cap of 35%
is therefore held on the placed database, where the repair cells count, and
the synthesis figure is only reported.
