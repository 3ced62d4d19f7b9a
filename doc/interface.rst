Samphire-SF interface
=====================

The snoop filter block ``sf_top`` tracks the pages of one eighth of physical
memory for a 128-core processor. It takes requests from four mesh stops and
returns one decision per request: suppress the snoop, send it to the page's
owner, or broadcast it. It also sends page flushes when a page is reclassified
or evicted. This document specifies what is seen at the ports and registers of
``sf_top`` and of its partition ``sf_bank``, fully enough to verify either
level from it.

All mesh ports run on ``clk_mesh`` (1.0 GHz). The register ring runs on
``clk_ring`` (100 MHz), asynchronous to ``clk_mesh``.

Ports of sf_top
---------------

==================  ===  =====  ========  ==========================================
port                dir  width  clock     function
==================  ===  =====  ========  ==========================================
``clk_mesh``        in   1                mesh clock, 1.0 ns
``clk_ring``        in   1                ring clock, 10 ns
``rst_mesh_n``      in   1      async     mesh domain reset, active low
``rst_ring_n``      in   1      async     ring domain reset, active low
``reqN_valid``      in   1      clk_mesh  request flit valid, N = 0 to 3
``reqN_data``       in   80     clk_mesh  request flit
``reqN_credit``     out  1      clk_mesh  one request-FIFO credit returned
``snpN_valid``      out  1      clk_mesh  snoop flit valid
``snpN_data``       out  80     clk_mesh  snoop flit
``snpN_credit``     in   1      clk_mesh  one snoop credit returned
``ring_in_valid``   in   1      clk_ring  ring flit valid from the previous node
``ring_in_data``    in   64     clk_ring  ring flit from the previous node
``ring_out_valid``  out  1      clk_ring  ring flit valid to the next node
``ring_out_data``   out  64     clk_ring  ring flit to the next node
``ring_node_id``    in   4      clk_ring  static node number of this block on the ring
``scan_en``         in   1                scan shift enable
``scan_mode``       in   1                test mode, bypasses the reset synchronizers
``scan_in``         in   9                scan chain inputs
``scan_out``        out  9                scan chain outputs
==================  ===  =====  ========  ==========================================

Every mesh and ring port is driven from a register or captured in a register
at the boundary, so no combinational path runs from one port to another.
In functional operation ``scan_en`` and ``scan_mode`` are low.

Request flit
------------

=========  =====  ==========================================================
bits       field  meaning
=========  =====  ==========================================================
32:0       page   physical page number
38:33      line   line offset within the 4 KiB page
45:39      core   requesting core
49:46      op     opcode: 0 none, 1 read, 2 write, 3 to 15 reserved
59:50      txn    transaction ID, returned in the decision
60         cv     a completion is carried
69:61      ctag   completion tag: bank in 8:6, pending-table entry in 5:0
79:70             reserved, never read
=========  =====  ==========================================================

A flit with opcode none carries at most a completion and needs no credit. A
flit with any other opcode is a request and needs one request credit. A
request may also carry a completion in ``cv`` and ``ctag``, which is handled
exactly as if it had arrived alone in the same cycle. A flit with opcode none
and ``cv`` low does nothing.

Snoop flit
----------

=========  =====  ==========================================================
bits       field  meaning
=========  =====  ==========================================================
0          kind   0 decision, 1 flush
2:1        code   decision: 0 suppress, 1 suppress with shared only,
                  2 send to owner, 3 broadcast. Flush: 0 from the owner,
                  1 from all cores
9:3        core   requesting core of the request (for a flush, of the
                  request that caused it)
13:10      op     opcode of that request (1 read, 2 write)
23:14      txn    transaction ID of that request
30:24      owner  page owner (meaningful for send to owner and for a flush
                  from the owner, zero otherwise)
63:31      page   page number
69:64      line   line offset of the request (zero in a flush)
78:70      ctag   completion tag that the mesh must return for this flit
79                reserved, driven zero
=========  =====  ==========================================================

A decision leaves on the snoop port whose request port carried the request. A
flush leaves on the snoop port of the request that caused it. A victim flush
is caused by the first-touch request that displaced the victim.

Credits
-------

Both mesh directions are credit-based. Each sender starts with zero credits
after reset, sends a flit only with a credit in hand, and gains one credit
for each credit pulse.

===================  ==================  ===================================
link                 depth behind it     first credits
===================  ==================  ===================================
``reqN`` to block    8 (port FIFO)       8 pulses on ``reqN_credit``, one a
                                         cycle, once the block has left reset
                                         and every bank has cleared its RAMs
``snpN`` to mesh     the stop's buffer   the stop's buffer depth in pulses on
                                         ``snpN_credit``
===================  ==================  ===================================

The first request credit is seen no later than 280 ``clk_mesh`` cycles after
``rst_mesh_n`` rises. After that the block returns one ``reqN_credit`` pulse
for every request that leaves port N's FIFO, whether it was issued to a bank
or dropped. The block counts at most 15 snoop credits a port.

Errors at the credit level are logged and never stall the block. A request
that arrives while port N's FIFO holds 8 requests is dropped and logged as a
credit overflow, and no credit is returned for it, because it took no FIFO
slot. A snoop credit pulse that would take the count above 15 is ignored and
logged as a credit overflow. A flit is judged against the FIFO as it stands
in the cycle in which the flit is in the input register, so a request leaving
the FIFO in that cycle makes no room for it. A request with a reserved opcode
that arrives at a full FIFO is logged as both errors and returns no credit.

Page hash
---------

The page number is split into a 22-bit tag, the upper bits 32:11, and an
11-bit index::

    index[10:0] = page[10:0] ^ page[21:11] ^ page[32:22]
    bank        = index[2:0]
    set         = index[10:3]

Each bank holds 8 ways of 256 sets. A page is rebuilt from its tag, set and
bank as ``page[32:11] = tag`` and
``page[10:0] = {set, bank} ^ tag[10:0] ^ tag[21:11]``.

Page states and decisions
-------------------------

Each tracked page is Private (to its owner), ReadShared or Shared. A page that
is not tracked is not present. The decision for a request and the page's next
state follow this table, applied to the requests of a bank in the order that
the bank admits them.

============  =====================  =========================  ============  ==========================
state         request                decision                   next state    flush
============  =====================  =========================  ============  ==========================
not present   read or write          suppress                   Private,      of the victim, if the set
                                                                owner is the  is full (from the owner if
                                                                requester     Private, else from all)
Private       read or write, owner   suppress                   Private       none
Private       read, other core       send to owner              ReadShared    page, from the owner
Private       write, other core      send to owner              Shared        page, from the owner
ReadShared    read, any core         suppress with shared only  ReadShared    none
ReadShared    write, any core        broadcast                  Shared        page, from all cores
Shared        read or write          broadcast                  Shared        none
============  =====================  =========================  ============  ==========================

A plain suppress allows the home agent to grant an exclusive copy. Suppress
with shared only forbids it. A write to a ReadShared page by its former owner
is treated as a write by another core.

A victim is chosen only when all 8 ways of the set hold pages. The first
empty way, lowest number first, is used when there is one. Otherwise the
victim is the way that the set's tree pseudo-LRU points to. Every lookup that
hits a way, and every allocation, makes that way the most recently used.

A flush writes back and invalidates all 64 lines of its page in the cores
that it names. The owner field of a flush from the owner names the core.

Parity errors
-------------

Each filter entry holds even parity over its tag, state and owner. A way
whose parity is wrong is bad. A lookup that reads a bad way logs a parity
error. While a set holds a bad way:

* a request that hits a good way is handled by the table as usual,
* a request that hits no good way is broadcast, allocates nothing and causes
  no flush,
* the bad way keeps its contents and parity, is never a victim and is never
  written, until ``rst_mesh_n``.

Completions
-----------

Each request and each flush holds one pending-table entry of its bank from
the time the bank admits the request, or creates the flush, until the mesh
returns the flit's completion tag. The completion of a request is returned
once the requester has installed the line and every snoop sent for the
request has finished. The completion of a flush is returned once every named
core has invalidated the page's lines and written dirty data back to memory.

A completion arrives in the ``cv`` and ``ctag`` fields of any request flit,
on any port, with or without a credit. The block takes every completion at
the input register, and completions never stall. A completion is logged as a
bad completion and dropped when its entry number is not below
``PENDING_DEPTH``, when the entry is free, or when the entry holds a flush
that has not been sent. When two lanes complete the same entry in one cycle,
the lowest-numbered port frees it and the others are bad completions.

Ordering
--------

Ordering is kept for each page by the bank's pending table:

* No request passes a flush to its page. A request whose page has a flush
  entry in the table is held until that flush's completion has arrived, and
  its decision leaves after that.
* No flush passes an earlier request. A flush leaves only after the
  completions of every earlier request to its page have arrived. For a
  downgrade, whose flush is of the causing request's own page, these include
  the causing request's own completion. A victim flush is of another page and
  need not wait for its cause. The causing request's own decision leaves
  first. A bank may also hold a flush until the earlier requests of its set
  have completed.

The bank pipeline is in order. A request held at admission also holds the
requests behind it in that bank.

Where requests meet
-------------------

========================================  ===================================================
case                                      outcome
========================================  ===================================================
two requests for one page, one port       admitted in arrival order
two requests for one bank, one port       admitted in arrival order
requests for one bank, different ports    admission order between ports is free. Decisions
                                          follow the table in the order actually admitted
requests for one set, different pages     admitted in order, one lookup in the set at a time,
                                          each seeing the previous one's result
decisions of one set                      leave the block in admission order. A flush
                                          leaves after its cause's decision, and later
                                          decisions of the set's other pages may pass it
                                          while it waits
decisions of one bank, different sets     order between sets is free
decisions of different banks, one port    order between banks is free
a completion and a new admission,         the completion is bad, and the admission takes a
one entry, one cycle                      free entry
two completions, one entry, one cycle     the lowest port frees it, the others are bad
a request and a flush, one page           the table's ordering rules above
a victim page with requests pending       its flush waits for their completions
========================================  ===================================================

Register ring
-------------

Ring flits move one node a ``clk_ring`` cycle. The block forwards every flit
that is not a request for its own node, delayed by one cycle.

=========  ========  ==========================================================
bits       field     meaning
=========  ========  ==========================================================
31:0       data      write data, or read data in a response
47:32      address   register byte address
51:48      node      destination node
52         write     1 write, 0 read
53         response  0 request, 1 response
54         error     in a response: the access was not performed
63:55                reserved, driven zero
=========  ========  ==========================================================

A request flit whose node equals ``ring_node_id`` is taken from the ring and
its slot is left empty. If the node is idle the access starts. If the node is
busy with an earlier access, the flit is turned into a response with the
error bit set in the same slot. An access to an address that is not mapped,
or that arrives while the mesh domain is in reset, is answered the same way.
The ring side sees ``rst_mesh_n`` through a two-flop synchronizer, so an
access that arrives within three ``clk_ring`` cycles after ``rst_mesh_n``
falls may be taken instead, and is then answered with the error bit when it
ends. When an access ends, its response (the request's fields, ``response`` set,
and read data, or zero for a write) is sent in the first empty slot, and the
node is idle again from the cycle in which that response leaves. Data is
zero in every response with the error bit set.

A response has the error bit set, and the access was not performed, when the
address is not mapped, when the mesh domain is in reset at any time during
the access, or when the node was busy.

An access lasts from the ``clk_ring`` edge at which its request is taken to
the edge at which its response is driven onto ``ring_out_data``. A mesh
reset that begins before the fourth rising edge of ``clk_ring`` ahead of the
edge that drives the response gives the error bit and zero data. One that
begins later may go unreported.

Registers
---------

Registers are 32 bits at word addresses. An address whose two low bits are
not zero is not mapped. No register takes more than write data bits 7:0, and
the higher bits of a write are ignored.

When a register write and a hardware update meet in one cycle, the hardware
update wins for ``ERROR_STATUS`` (a new error stays set) and for
``ERROR_FIRST`` (an error in the cycle of the clearing write is captured as
the new first error), and the write wins for a counter (the event in that
cycle is lost).

================================  ===========  ======  =================================================
name                              address      access  function
================================  ===========  ======  =================================================
``ID``                            0x0000       RO      reads 0x53460001
``ERROR_STATUS``                  0x0004       W1C     sticky error bits, see below
``ERROR_FIRST``                   0x0008       RW      the first error since it was last written
``ERROR_INJECT``                  0x000c       RW      parity injection, one bit a bank
``COUNTER`` bank B, counter K     0x0100 +     RW      event counter, 32 bits, wraps. Any write
                                  0x20 B +             clears it
                                  4 K
================================  ===========  ======  =================================================

Counter K of bank B counts:

===  =========================================================
K    event
===  =========================================================
0    lookups (requests admitted)
1    decisions suppress
2    decisions suppress with shared only
3    decisions send to owner
4    decisions broadcast
5    flushes created
6    cycles in which admission holds a request
===  =========================================================

Counter offsets 0x1c within a bank are not mapped.

``ERROR_STATUS`` bits are set by the errors below and cleared by writing 1.

===  =====================  ====================================================
bit  error                  cause
===  =====================  ====================================================
0    parity                 a lookup read a bad way
1    credit overflow        a request into a full port FIFO, or a snoop credit
                            beyond 15
2    bad completion         see Completions
3    reserved opcode        a request flit with opcode 3 to 15
===  =====================  ====================================================

``ERROR_FIRST`` captures the first error while its valid bit is clear. Any
write clears it. Of errors in one cycle, the lowest error number is taken,
then the lowest bank, then the lowest port.

======  ========================================================
bits    field
======  ========================================================
1:0     error number
4:2     bank (parity, bad completion), else zero
6:5     port (credit overflow, reserved opcode, bad completion)
15:7    completion tag (bad completion), else zero
31      valid
======  ========================================================

Writing 1 to bit B of ``ERROR_INJECT`` arms bank B, and writing 0 leaves
the bit as it is. The next filter entry written by an armed bank is stored
with inverted parity, and the bit then clears. Reads return the armed bits.
An armed bank that writes no entry stays armed until ``rst_mesh_n``. A request with a reserved opcode is
logged, dropped and its credit returned, and any completion that it carries
is still taken.

Reset
-----

``rst_mesh_n`` and ``rst_ring_n`` are asserted asynchronously and released
through synchronizers. Both clocks must run while either reset is asserted.
``clk_ring`` may stop while neither reset is asserted. The mesh side keeps
working, and the ring node resumes when the clock runs again.

==============  ==============  ======================================================
reset           minimum length  what it returns to idle
==============  ==============  ======================================================
``rst_mesh_n``  32 ns           port FIFOs, credits (both directions start at zero),
                                every bank's filter, pending table and queues, the
                                registers and counters, the mesh side of the ring
                                crossing
``rst_ring_n``  30 ns           the ring node and the ring side of the crossing
==============  ==============  ======================================================

A reset of one domain alone leaves the other domain running:

* During ``rst_mesh_n`` and until the first request credit, requests and
  completions on the mesh ports are ignored and nothing is logged, no snoop
  flit is sent and snoop credits are ignored. A ring access that is in progress, or that arrives
  while the mesh side is in reset, is answered with the error bit and is
  not performed. After its reset the mesh side starts no access until it has
  seen the ring side's request low.
* During ``rst_ring_n`` the ring node drops any access in progress without a
  response, and a write that has reached the mesh side may or may not be
  performed. ``ring_out_valid`` is low. After its reset the ring side waits
  for the mesh side's acknowledge to fall before it starts an access.
* The ring node takes flits from the third rising edge of ``clk_ring`` after
  ``rst_ring_n`` rises. A flit offered earlier is lost.
* The mesh outputs are defined from the third rising edge of ``clk_mesh``
  after ``rst_mesh_n`` falls, since the reset passes the synchronizer, the
  distribution register and then the output registers. From that edge until
  the first request credit, no request credit and no snoop flit leaves the
  block. Before it the outputs hold whatever the registers held.

After ``rst_mesh_n`` each bank clears its RAMs in 256 cycles, and the
request credits of every port are issued only when every bank has finished.
The first request may be sent in the cycle after the first credit pulse.

System assumptions
------------------

The block relies on the mesh and the home agent for these rules:

* The mesh returns every completion, whatever the state of either link's
  credits.
* The home agent sends a request for a line only after the previous request
  for that line has completed.
* ``rst_mesh_n`` is asserted only together with the reset of the mesh stops
  and of the caches that the block tracks.
* A mesh stop returns its snoop credits only after it has received its first
  request credit from the block after reset, so that no credit pulse arrives
  while the block's counters are held in reset.
* A read answered with send to owner installs only a clean shared copy at the
  requester, and the owner's dirty data reaches memory before the read's
  completion is returned.
* The mesh stops' flops on the port paths are clocked at the block's mean
  clock arrival at its port registers, at every corner.

Latency and throughput
----------------------

Latency is counted from the cycle in which a request is on ``reqN_data``
with ``reqN_valid`` to the cycle in which its decision is on ``snpN_data``
with ``snpN_valid``. A request that finds the block idle is seen on the
snoop port 8 cycles after it is seen on the request port, and never later
when no other request competes for its bank or its snoop port and its page has
no flush entry in the table. Each port FIFO
issues from its four oldest requests, the arriving one among them, and never
passes an older request for the same bank, so a request queued behind at most
three requests for a held bank is still decided within 8 cycles when its own
bank and snoop port are free. A held bank is one to which the spine has no
input-queue credit. A decision that finds another decision of its
bank waiting in the spine's decision buffer is buffered and takes one cycle
more. It leaves after the waiting decision where both are of one set, and
otherwise their order is free. A stream of requests with
uniformly hashed pages from a working set that fits the filter, after the
first touches, with completions returned 60 cycles after each decision
leaves, is taken at 3.6 requests a cycle or more. A stream of first touches
to full sets costs a flush and a completion for every request, and is
slower. Its rate is measured and reported without a target.

Ports of sf_bank
----------------

``sf_bank`` is one bank. Its ports are clocked by ``clk_mesh``. Its
parameter ``PENDING_DEPTH`` sets the pending-table entries of each bank,
within the accepted range of 24 to 48, and the completion tag's entry field
addresses them as 0 to ``PENDING_DEPTH`` - 1. A bank stops admitting
requests only when every entry is in use.

================  ===  =====  ===================================================
port              dir  width  function
================  ===  =====  ===================================================
``clk_mesh``      in   1      mesh clock
``rst_n``         in   1      synchronous reset, active low
``req_valid``     in   1      request from the spine
``req_data``      in   56     request fields, below
``req_credit``    out  1      one input-queue credit returned
``cmp_valid``     in   4      completion lane valid, one lane a mesh port
``cmp_entry``     in   24     pending-table entry of each lane, 6 bits a lane
``dec_valid``     out  1      decision or flush to the spine
``dec_data``      out  72     decision fields, below
``dec_credit``    in   1      one spine decision-buffer credit returned
``evt_pulse``     out  13     event pulses for the counters and error log
``cfg_inject``    in   1      arms parity injection for one entry write
``scan_en``       in   1      scan shift enable, also the clock gates' test enable
``scan_in``       in   4      scan chain inputs
``scan_out``      out  4      scan chain outputs
================  ===  =====  ===================================================

Every output is driven from a register, and every input except ``scan_en``
and ``scan_in`` is captured in a register before any decision is made on it.
``rst_n`` also passes an input register. It must be low at one rising edge of
``clk_mesh`` or more, and the outputs are defined from the next rising edge
after the first one at which it is low.
The spine starts with zero credits for the bank's 4-entry input queue. The
bank returns 4 ``req_credit`` pulses once it has cleared its RAMs after
``rst_n``, and one for each request that leaves the queue. The bank starts
with zero decision credits and the spine returns 4 after its reset, one for
each entry of its decision buffer.

=======  ==============
bits     ``req_data``
=======  ==============
21:0     tag
29:22    set
35:30    line
42:36    core
43       write
53:44    txn
55:54    port
=======  ==============

=======  ===========================================
bits     ``dec_data``
=======  ===========================================
0        kind (0 decision, 1 flush)
2:1      code, as in the snoop flit
9:3      core
10       write (the request's opcode was write)
20:11    txn
27:21    owner
49:28    tag
57:50    set
63:58    line
69:64    pending-table entry
71:70    port
=======  ===========================================

A flush carries the fields of its snoop flit, with line zero.

``evt_pulse`` bits are high for one cycle for each event: 0 lookup, 1
suppress, 2 suppress with shared only, 3 send to owner, 4 broadcast, 5 flush
created, 6 a cycle of admission hold, 7 parity error, 8 to 11 a bad
completion on lane 0 to 3, and 12 the armed parity injection has been
written. A bad-completion bit rises exactly 2 cycles after its lane's
completion is at the ``cmp_valid`` and ``cmp_entry`` pins, so that the spine
can log the lane's tag.
