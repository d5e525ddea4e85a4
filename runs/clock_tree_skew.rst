=====================================
Clock tree skew and hold, three tries
=====================================

Cause
=====

Hold binds at the fast corner, where the top's tree is about half as long as
at the slow corner, so a shorter tree gains little hold by itself (design
review, finding R5). What removes hold padding on data paths is lower skew
between registers that talk to each other. The tries below were each judged
at the global route of the top or on the finished partition, with cells
counted by origin, against the same flow without them (chains ordered on the
tree, tie cells shared, hold margins of the record on hold repair).

Measured without a new tree
===========================

The tree itself is built as in release 1.0, with the builder's default cluster
size and its default skew limit. Between release 1.0 and now the partition's
skew fell from 43.6 to 29.2 ps at the slow corner and from 32.4 to 20.9 ps at
the fast corner (insertion 226.6 to 216.7 ps). The tree was built on a placement
without the 43 extra tie cells and then repaired differently, and the cause of
the lower skew was not traced further. Hold buffers ending at register data in the
partition fell from 1,694 to 1,243 with it, though the hold margins changed at
the same time, so the two gains cannot be told apart. At the top the skew went
from 67.9 to 57.7 ps (slow) and 44.4 to 31.1 ps (fast), insertion 402.0 to
404.0 ps, in the flow's own figures of the finished layouts.

Tries
=====

.. list-table::
   :header-rows: 1

   * - Try
     - Skew slow / fast
     - Insertion
     - Hold repair cells
     - Setup repair cells
     - Placed cells
     - Result
   * - Top, tree as built (global route)
     - 73.5 / 44.0 ps
     - 446.5 ps
     - 1,454
     - 4,776
     - 44,149
     - baseline
   * - Top, skew limit 30 ps, clusters of 24 sinks within 40 um (global route)
     - 78.6 / 49.8 ps
     - 448.6 ps
     - 1,430
     - 5,190
     - 44,606
     - 457 cells more, dropped
   * - Partition, tree as built (finished)
     - 29.2 / 20.9 ps
     - 216.7 ps
     - 1,883
     - 950
     - 22,904
     - baseline
   * - Partition, SRAM clock buffers three levels above their leaf, not two
     - 40.0 / 30.0 ps
     - 227.7 ps
     - 2,331
     - 895
     - 23,313
     - 409 cells more, dropped
   * - Partition, skew limit 15 ps, clusters of 20 sinks within 30 um
     - 34.0 / 23.9 ps
     - 241.7 ps
     - 2,167
     - 1,016
     - 23,465
     - 561 cells more, dropped

The tighter limit at the top cut the tree stage's own skew from 54.5 to
43.8 ps and its insertion from 411.1 to 368.2 ps, but the global routes gave
that back, and the setup repair spent 414 cells more. Clocking the SRAMs
earlier (-40.8 to -14.1 ps from the registers' mean, against -9.3 to +13.7 ps)
raised the register skew, and hold buffers at register data rose from 1,243 to
1,683 while those at the SRAM pins did not fall. Small clusters doubled the
partition's tree (455 cells against 215) and raised its skew.

Three different tries gained nothing, so the tree stays as built, and the best
figure is that of the tree as built. A trunk laid by hand from the clock pin
to the partitions and the band's regions, and clock gates placed by their
flops, were not tried. All trees met the 100 ps skew and 595 ps insertion
targets.
