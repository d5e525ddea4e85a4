==============================================
Revision B: pin move tried on the placed top
==============================================

Revision B moves the 573 sector pins to the west third of the south edge, with
the clock tree, every macro and every partition frozen. The plan keeps the
sector port buffers and registers fixed at the boundary of the west and centre
thirds, so that the same cells serve both pin sets. ``make revision-b-trial``
tries the move on revision A's placed top (``6_place.odb``): it moves the pins
in their order, locks every placed cell, repairs slew, load and wire length,
legalizes, and counts what changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells added
     - Moved, removed, resized
     - Slack through the sector ports
   * - With setup repair as well
     - 1,076
     - 0
     - 299.6 ps before, 215.0 ps after
   * - Repair of limits only
     - 145
     - 0
     - 299.6 ps before, 215.0 ps after
   * - The same on the placed top of commit 9d14d64
     - 127
     - 0
     - 292.4 ps before, 211.6 ps after

The first run also repaired setup, which lifted the whole top from +13.7 to
+45.7 ps and counted cells on paths that the move does not touch. The trial
now repairs only the limits. The last run is on the top whose output ports all
have buffers; its placement reads -84.1 ps at the slow corner with ideal clocks
on two line table paths, which the clock tree stage closes. The buffers that
the move adds sit on the longer wires to the new pins, well under the 570 cells
(3% of the top) that revision B may add, and no cell of revision A moves. The
slack is taken with revision A's budgets. B's budgets take 93 ps from the
sector inputs and 94 ps from writeback, and the 211.6 ps that remain on the
sector paths cover the first. The count comes from the trial's own report.
Sign-off's frozen check has not been run on it, because revision B's
configuration does not exist yet.
