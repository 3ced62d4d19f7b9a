Workload throughput and the decision buffers
============================================

The first bench run of the whole block gave 3.265 requests a cycle on the
workload run, against the specification's 3.6. The bench's own counters
showed each port waiting for a request credit in 354 to 388 of the 2,000
measured cycles while it never lacked a snoop credit, so the block, not the
bench, was the limit.

The cause was on the decision side. Each bank's 4-entry decision buffer in
the spine offered only its oldest decision, and a decision that waited for a
busy snoop port blocked every later decision of its bank. With eight banks
into four ports this head-of-line blocking held the ports near 3.2 to 3.3
flits a cycle, the figure that the plan gives for FIFOs that present only
their head on the request side.

Order is needed only within a set, because a bank's state is the product of
its sets' states and both ordering rules concern one page. The interface
specification was changed to require it only there. Each snoop port now
takes, from each bank's buffer, the oldest entry for that port with no older
entry of the same set, and a bank may send to several ports in one cycle.
The credit for a departed entry now returns in the next cycle. The buffer
stays at 4 entries, since a 6-entry buffer gave 3.634 against 3.625 and a
4-entry buffer was full in at most 2 of 2,841 cycles.

=====================================  ==========  =========  =========
bench figure (run)                     first run   windowed   depth 43
=====================================  ==========  =========  =========
requests_per_cycle (workload)          3.265       3.625      3.68
uncontended_latency_cycles (latency)   7           7          7
miss_heavy_requests_per_cycle          1.526       1.545      1.582
=====================================  ==========  =========  =========

The last column is from ``signoff run signoff/sf_top.toml --only
lock,design,bench`` at the commit that set ``PENDING_DEPTH`` to 43. The
figure varies with the bench's seed, from 3.680 to 3.761 over seeds 1 to 6,
so its margin over the target is small. At 40 entries the busiest banks had
a full pending table in up to 17% of cycles, and the workload loads the
banks unevenly (the busiest takes about 1.3 times the requests of the
quietest), so the pending table is now the limit.

The windowed buffers cost about 6,100 cells in the top's synthesis, most of
it the per-port offer multiplexers. The top's own count went from 26,742 to
32,934 cells against the plan's 16,000.
