===========
Tie sharing
===========

Cause
=====

Synthesis gives each level one tie-high and one tie-low cell. The placement
repair then gives every constant pin a tie cell of its own, 513 at the top and
52 in each partition, and nearly all of them hold unused write mask and write
data bits of the register files at 0. Their pins sit a fraction of a micron
apart on the macros' edges, so one tie cell per pin buys nothing.

Change
======

``flow/place.tcl`` collects the constant pins after the placement repair,
sorts them by polarity, owner and place, and lets pins of one polarity share a
tie cell while the group spans at most 10 um of wire (half the perimeter of
its pins' box) and holds at most 8 pins (``TIE_FANOUT``, ``TIE_SPAN`` in
``flow/flow.mk``). The tie cells no longer needed are removed, and the shared
nets are marked dont_touch, because the later repairs split every shared tie
net again into one tie cell per pin (seen in a trial on the partition's
placement: 52 tie cells, 7 after sharing, 52 again after one more repair).

The first version sorted the pins with their y coordinate as the first key,
so that groups broke at every change of polarity, and the top kept 257 tie
cells. Sorted by polarity, owner and place, the top keeps 65.

Results
=======

.. list-table::
   :header-rows: 1

   * - Level
     - Tie cells, release 1.0
     - Tie cells now
   * - Partition
     - 52
     - 9
   * - Top
     - 513
     - 65

That is 791 cells less in all (4 x 43 + 448). Tie cells carry no timing arc
and have no load limit in the kit's Liberty, and sign-off's electrical check
judges the shared nets with all the others.
