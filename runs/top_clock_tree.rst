Top clock tree and the partitions' request budget
=================================================

The first full pass (top-cts-1, top-signoff-1) left the top's registers at
665 ps mean clock arrival and the requests into the partitions 433 ps short.
Trials on that pass's placed top (top-place-4, with the routed partition's
abstract of the same pass) found four causes, and each has its fix in the
flow. The trials ran the tree stage by hand in a scratch area and are not
rows of the run table.

Causes
------

The tree builder put the eight partition clock pins and the top's 66 clock
gates on one macro tree, balanced the top's registers to the partitions'
latest sink, a RAM clock (the abstract's ``max_clock_tree_path``, 285 ps),
and clocked the gated registers with the partition pins. With the partition
pins taken off the tree, the stock tree from the port alone put the top's
registers at 570 ps mean, 150 ps of it on the run from the southwest port to
the spine through two repair buffers.

The abstract's timing model gave ``clk_mesh`` a capacitance of 1,167.9 fF
at the slow corner and 1,337.7 fF at the fast one, where the routed port net
carries 6 fF
(``report_net clk_mesh``: 3.6 fF of wire and two buffer inputs). A buffer
driving four partition pins then showed 5.3 ns of slew.

A trunk of ``BUFx16f`` every 100 um from the port to the spine's centre
reached it in 232 ps, and hand-drawn branches put the eight pins at 402 ps
within 1 ps of each other, with 23 ps of slew. The tree builder's tree from
the trunk's end took about 450 ps more, with 38 delay buffers, so the top's
registers sat at 684 ps and the partitions' registers at 655 ps (pin arrival
plus the partition's mean register latency).

With the clocks balanced, setup still missed by 336.7 ps at the partitions'
request pins. The path runs from a port FIFO slot through the bank arbiter
and the request crossbar to the pin:

.. code-block:: text

   737.3 ^ g_port[3].u_fifo/slot_bank[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  1079.0 ^ g_arbiter[1].u_arbiter/_104_/Y (AND4x1_ASAP7_75t_SL)
  1496.2 v u_request_crossbar/_10830_/Y (OR4x1_ASAP7_75t_SL)
  1616.3 v u_bank3/req_data[20] (sf_bank)
 -72.4 1316.0   library setup time
        -300.4   slack (VIOLATED)

That is about 880 ps of the top's cycle 1, against the 600 ps that the
partition's budget gave it. The partition had used its 400 ps on about
300 ps of wire and buffers from the pin to its input registers.

Fixes
-----

=======================================  ==========================================================
cause                                    fix
=======================================  ==========================================================
partitions on the top's macro tree       partition clock pins detached before the tree, and given
                                         branches of their own from the trunk's end
tree balanced to the latest sink         a buffer chain at the trunk's end balances the top's
                                         registers to the pins' arrival plus the partitions' mean
                                         register latency, which the routed abstract states
port to spine through repair buffers     a trunk of ``BUFx16f`` about 100 um apart, from which the
                                         tree builder grows the top's tree
clock pin capacitance in the abstract    set to the port net's extracted total
request budget                           800 ps outside the partition, 170 ps inside
=======================================  ==========================================================

The branches' buffers drive one column of two partitions each, after a first
try with one buffer for four pins gave 104 ps of slew at the pins. The
balance chain uses ``BUFx12`` and stops within 12 ps or where the gap changes
sign. The partition was rerun from synthesis with the new budget, and the top
from synthesis with the new tree (the record of the second pass).

Second trial
------------

The partition was rerun with the new budget and the top placed against the
placed partition's abstract (ideal clocks inside it), so that both levels
could place side by side. The tree stage then read the routed partition's
abstract. The trunk and branches behaved as in the first trial (pins at
401.6 ps, the top's registers at 649.2 ps against 664.4 ps for the
partitions' registers after one balance buffer), and the worst setup
endpoints before repair were these:

=============================================  =========  ===========
endpoint group                                 endpoints  worst slack
=============================================  =========  ===========
decision buffer slot clock-gate enables        32         -345.9 ps
decision buffer age and set order registers    216        -211.4 ps
snoop port output registers                    298        -167.6 ps
port FIFO slot clock-gate enables              32         -140.6 ps
partition request pins (each partition)        54         -90.9 to -119.3 ps
port FIFO slot registers                       185        -47.1 ps
=============================================  =========  ===========

The two clock-gate groups have the cause that the partition's input stage
had. Their enables came from the partitions' decision outputs and from the
arbiters' accepts, while the gates are clocked about 100 ps ahead of the
registers, and the RTL was changed at 782010a (enables from registers
only). The other groups follow from the placement's view of the partition:
with ideal clocks inside it, its outputs looked about 260 ps early and its
request inputs about 260 ps late, so the placer shortened the wrong paths.
The top is now placed against the routed partition's abstract from before
its ECO. With ideal clocks the timer already takes the view's clock tree path
off the partition pin's edge (``macro clock tree delay -201.0`` in its path
report), which is the lead that the tree gives the pins later. A first
placement that also set the mean register latency on the pins as a negative
latency counted it twice (-364.7 ps at a request pin) and was stopped.

Third and fourth runs
---------------------

Placed against the routed partition's abstract (top-place-7), the top met
setup with ideal clocks. Its tree stage (top-cts-3) then warned that 248
``clk_mesh`` registers had no clock arrival, slot 0 of each port FIFO:

.. code-block:: text

   [WARNING FLW-0936] 248 clk_mesh registers have no clock arrival, {g_port[0].u_fifo/slot_bank[0]$_DFFE_PP_/CLK} ...

The head slot's new clock gate had its enable tied high, and the timer passes
no edge through a gate whose enable is held at 1. The head slot takes the
ungated clock since c82cb2f, and the run was stopped.

The fourth run (top-place-8, at c82cb2f) met setup after placement at
+0.4 ps, from -109.1 ps over 2,272 endpoints before the repair that follows
detailed placement. Its tree stage balanced the two sides within 5 ps:

.. code-block:: text

   [INFO FLW-0931] top registers 738.5 ps, partition pins 368.4 ps, partition registers 631.1 ps, gap 107.4 ps
   [INFO FLW-0931] top registers 709.6 ps, partition pins 451.8 ps, partition registers 714.5 ps, gap -4.9 ps
   [INFO FLW-0933] 3 balance buffers on the partitions' side
   worst slack max -104.1
   worst slack min -144.1

Before repair, setup missed by 104.1 ps and hold by 144.1 ps, where the
first pass's tree had left -284.1 ps and -193.0 ps. The tree stage's setup
repair worked through 2,379 endpoints, slowly on a loaded machine, and stood
at -76.1 ps after 90 iterations when the pass ended. Global and detailed
routing of this top were not reached. The top's registers now
sit at 710 ps mean arrival, over the 595 ps cap: the trunk reaches the
spine's centre in 232 ps, and the tree builder's tree from there takes about
480 ps, 53 of its buffers inserted to delay the ungated registers to the gated
ones. The partitions' registers follow at the same mean. Meeting the cap needs
a faster tree across the spine, which this pass does not have.

Not checked
-----------

The trials measured arrival at the slow corner with placement parasitics
only. Hold was -211 ps before repair, from the partitions' decision outputs
(130 ps clock to output in the abstract) into the top's decision buffers,
whose gated clocks arrive late in the top's tree; that was left to the
tree's hold repair.
