=====================================
Revision B: the ECO on the routed top
=====================================

``make revision-b`` moves the sector pins on revision A's routed top, routes
the signal nets again, repairs and finishes the layout. We ran it on three
builds of revision A, each in a build folder of its own: A repaired at its own
budgets, and two builds of A repaired against B's budgets on the sector return
and writeback ports.

Routing
=======

The first version routed only the 573 sector nets and kept every other wire of
A. Its detailed route did not close::

    Violations left: 43 Short on M6, 32 Lef58EolKeepOut on M6, 30 Lef58EolKeepOut on M4, ...
    [WARNING DRT-9910] 178 violations are left after 33 rounds; this call does not close the route.

All 178 lay between x = 80 and 95 um, below y = 40 um, where every sector
wire turns into the fence past the last west line buffer macro. A second call
left 282. Moving the west pairs 12 um off the fence, as the east pairs stand,
made it worse (3,897, above the west pairs). Routed again from a new global
route, with only the clock nets' wires kept, the same layout closed with no
violation in 80 s of detailed route, and the ECO now does that.

Timing
======

With limits repaired alone, B's sector return missed setup by 38.4 ps and hold
by 2.9 ps on A at its own budgets. The ECO now also repairs setup and hold on
the extracted routes. With the pins in A's order, B still missed by 18.7 ps on
A at B's budgets, at ``sret_tag[5]``, 83 um from the fence. The pins now stand
as the mirror image of A's row.

.. list-table::
   :header-rows: 1

   * - Run, on A at
     - Pin order
     - Repair
     - ``sret_*`` setup
     - ``sret_*`` hold
     - Cells added
     - DRC
   * - own budgets
     - A's
     - limits
     - -38.4
     - -2.9
     - 1
     - 0
   * - B's budgets
     - A's
     - limits, timing on the sector nets alone
     - -43.5
     - 16.1
     - 231
     - 0
   * - B's budgets
     - A's
     - limits, timing
     - -18.7
     - 10.3
     - 185
     - 0
   * - B's budgets
     - mirrored
     - limits, timing
     - 12.3
     - 11.2
     - 96
     - 0
   * - own budgets
     - mirrored
     - limits, timing
     - 1.7
     - 22.2
     - 60
     - 0
   * - B's budgets, a later build
     - mirrored
     - limits, timing
     - 26.0
     - 23.0
     - 97
     - 0
   * - B's budgets, from a clean checkout of commit ``e6032a3``
     - mirrored
     - limits, timing
     - 10.4
     - 13.9
     - 94
     - 0
   * - B's budgets, A repaired on its routes to 25 ps
     - mirrored
     - limits, timing to 10 ps
     - 11.0
     - not kept
     - 172
     - 0
   * - the same
     - mirrored
     - limits, timing to 25 ps, A's cells held
     - 11.0
     - not kept
     - not kept
     - 0
   * - B's budgets, the same A (final)
     - mirrored
     - limits, A's return padding sized, timing to 25 ps
     - 22.8
     - 41.9
     - 80, 5 resized
     - 0
   * - B's budgets, release 1.1's A, the ECO unchanged
     - mirrored
     - limits, A's return padding sized, timing to 25 ps
     - 56.9
     - not read
     - 133, 1 resized
     - 0
   * - B's budgets, release 1.2's A, the ECO unchanged
     - mirrored
     - limits, A's return padding sized, timing to 25 ps
     - 56.0
     - not read
     - 76, 1 resized
     - 0

Slacks are the flow's, in ps, setup at the slow corner and hold at the fast
one, with B's budgets. The second run also left two pins of other nets over
the slew limit, since its repair could not touch them.

Checks
======

B's routed netlist is equal to A's on the last three runs (``make
eq-revision-b``), and a copy with two scan inputs swapped fails. Sign-off's
frozen, placement and goals checks on the run on A at its own budgets::

    PASS  frozen       9 of 9 items passed, 266 s
    pass changed_cells_pct: 0.11808 (at most 3)
    figures: cells_added=60 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=24671 ...

The goals check failed only on the bench figures, which that partial run does
not measure. The early run of B passed lock, sdc, constrained and exceptions.

On the top built from a clean checkout of commit ``e6032a3``, A's sector return
paths had 3.5 ps with B's budgets before the move and 10.4 ps after it, and
the ECO added 94 cells (0.19% of A's 49,978). B's whole sign-off run is the
one that ``make signoff`` made on that commit, given in the README.

On the top of release 1.1 (chains ordered on the tree, tie cells shared, hold
repaired to 0 ps on estimated wires), B's unchanged ECO script added 133 cells
and sized one of A's hold cells down: 134 changed cells, 0.29% of A's 45,956.
A's sector return paths had 57.6 ps with B's budgets before the move and
56.9 ps after it, and B's worst path anywhere 27.1 ps of setup and 13.8 ps of
hold, by the flow's timing. Sign-off's figures for B are in the release record.

On the top of release 1.2, whose RTL drops returns ahead of their request, B's
unchanged ECO script added 76 cells and sized one of A's hold cells: 77
changed cells, 0.16% of A's 47,943. A's sector return paths had 64.1 ps with
B's budgets before the move and 56.0 ps after it, and B's worst path anywhere
44.9 ps of setup and 12.5 ps of hold, by the flow's timing.

On the top of release 1.3, whose placement keeps none of its own buffering, B's
unchanged ECO script added 128 cells and sized three of A's port buffers on
the sector return paths, which hold repair had made delay cells (HB2xp67),
back to BUFx2: 131 changed cells, 0.29% of A's 45,487.
A's sector return paths had 67.7 ps with B's budgets before the move and
58.2 ps after it, and B's worst path anywhere 39.0 ps of setup and 11.6 ps of
hold, by the flow's timing.

Release 1.0's final top, rebuilt from a clean checkout of commit ``2f25d56`` equal to
the working build, A's sector return paths had 53.5 ps with B's budgets
before the move and B 22.8 ps after it, by the flow's timing. Five of A's hold
cells on those paths became buffers of the same or smaller width
(``build/pnr/lrc_top_b/reports/2_buffer_sized.txt``), and the ECO added 80
cells: 85 changed cells, 0.16% of A's 52,406. With A's cells held, the repair
had stopped at +11.0 ps, which sign-off's slack check read as -1.0 ps.
