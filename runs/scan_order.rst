==================================
Scan order on the built clock tree
==================================

Cause
=====

Release 1.0 stitched the chains on the first global placement, before the
clock tree existed. Flops that sit side by side in a chain then often hang on
different leaves of the tree, and a shift path from a leaf that is clocked
early into one that is clocked late needs hold buffers. On the layouts of
commit ``2f25d56``, 4,405 hold buffers ended at scan inputs of the top (on
2,918 of its 7,394 scan flops) and 1,105 in each partition (on 1,005 of
4,409). Along the chains the leaf changed 3,964 times at the top and 2,007
times in the partition, about once every two flops.

Change
======

The tree stage (``flow/scan_order.tcl``, called from ``flow/cts.tcl`` right
after the tree is built and before any timing repair) traces every own chain
from its scan input's buffer to its scan output's gate or buffer. It groups
the flops of each clock by clock gate and then by leaf net, with each
synchronizer's later stages kept behind its first stage, and deals the groups
out to that clock's chains in bands across the scan port edge, as the first
stitching did. Within a chain the groups go out along one half of the band and
back along the other. The chains are then stitched again, repair buffers and
inverters that only fed the old order are removed, and the new order is
written to ``scan_chains_cts.txt``, which the scan shift simulations and the
floorplan check follow.

A first version kept every chain's own flops and only reordered them. Leaves
that straddle two bands then split between chains, and the top still changed
leaf 1,769 times. Dealing whole groups to the chains brought that to 358 at
the top and 199 in the partition, with chain lengths of 236 to 302 flops in
the partition and up to 344 at the top, all within the 400 allowed.

Results
=======

Cells by origin at the tree stage (``scripts/cell_count.py`` on
``7_cts.def``), with tie cells already shared (the record on tie sharing):

.. list-table::
   :header-rows: 1

   * - Level and order
     - Hold repair cells
     - of them at scan inputs
     - Placed cells
   * - Partition, release 1.0
     - 2,639
     - 828 on 826 pins
     - 23,787
   * - Partition, each chain reordered alone
     - 1,969
     - 184 on 184 pins
     - 22,971
   * - Partition, groups dealt to chains
     - 1,826
     - 66 on 66 pins
     - 22,842
   * - Top, release 1.0
     - 3,062
     - 1,664 on 1,644 pins
     - 46,282
   * - Top, groups dealt to chains
     - 1,317
     - 110 on 97 pins
     - 43,717

On the finished layouts, with the hold margins of the next record as well,
scan inputs keep 110 hold buffers in the partition (on 100 pins) and 302 at the
top (on 240 pins). Setup and hold in the flow, skew, insertion and overflow of
the finished layouts are in the release record, since this cure was not
finished on its own. Power was measured only on the final layouts.

Cost
====

The new order lengthens the nets that carry the scan path, which are also the
flops' functional output nets. Counted as half the perimeter of each net's
pins on the finished layouts, these nets grew from 54,166 to 65,758 um in the
partition and from 79,269 to 109,811 um at the top, while all nets together
grew from 172,557 to 179,881 um in the partition and fell from 1,046,376 to
1,026,133 um at the top. The partition's routed wire grew by 5.5% and its power
on the workload by 0.11 mW, to 61.78 mW in sign-off's power check. The flops
drew 0.06 mW more and the clock tree 0.05 mW more, while the other logic drew
0.01 mW less. The flops' share fits their longer output nets, and the clock
tree's was not traced. Within a group the flops are
taken in the order of one coordinate, and the groups follow their centres, so
a nearest-neighbour order within and between groups should give back part of
that wire. It was not tried in this release.

The scan shift simulations (``make scan-shift``, ``make scan-shift-b``) shift
through every chain in the new order at both levels and in revision B, and the
floorplan check traces the chains in the placed netlist, so neither can pass
on a chain that the reorder broke or left longer than 400 flops.
