==========================
Setup margins judged again
==========================

The setup repair was judged again once the chains were ordered on the tree,
the tie cells shared and the hold margins lowered. It added fewer cells with
no change of its own, because fewer hold cells sat on late paths:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup repair cells, release 1.0
     - Setup repair cells now
     - Worst setup in the flow, 1.0 and now
   * - Partition
     - 1,030
     - 950
     - +11.3 and +28.1 ps
   * - Top
     - 6,083
     - 4,776
     - +23.5 and +27.6 ps

The top keeps 30 ps of setup margin on its global routes and 25 ps on its
extracted routes. Revision B's pin move takes up to 44 ps from the sector
return paths and its ECO can only add and resize cells, and in release 1.0 a
top repaired to 10 ps gave B -4.0 ps in sign-off (design review, finding R1).
The repair takes one margin for all paths of a level, so a smaller margin
elsewhere would need the flow's constraints to hold the sector return and
writeback paths a further 13 ps short. That was not tried in this release, and
the margins stay as they were. The partition repairs setup to 0 ps on its
extracted routes, where sign-off read its worst path 3.5 ps better than the
flow in release 1.0.
