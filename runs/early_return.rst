==============================
Returns ahead of their request
==============================

A return that names a sector whose request is not yet at the ``sreq_*`` pins
must be dropped, because that sector has never been requested (interface
specification, sections Sector return and Collisions and ordering). The line
table took a sector as outstanding once it was requested, not arrived and not
unsent. The request stage clears the unsent bit at the pick, and the request
reaches the pins three cycles later, through the picked, lookup and request
registers. A return in the pick cycle or the two after it therefore found the
sector outstanding. It was written into the line buffer, marked the sector
arrived, and the load was written back with its data, while the real return
was then dropped.

The bench's ``credits`` run has a step for this: after a core reset with one
credit, one load on both sectors of window 0 takes slot 0, and a return of the
complement of the memory image names slot 0 one to four cycles after the
credit. The request is at the pins five cycles after the credit. On the RTL of
release 1.1 the top's bench check failed::

  FAIL  bench        15 of 16 items passed, 88 s
          fail run/credits: BENCH FAIL: 3 errors, after: ERROR cycle 571: writeback of tag 2 (accepted in cycle 537) differs from the reference

with the returns two, three and four cycles after the credit written as the
load's data (lane 0 expected ``00006e0f``, seen ``000091f0``). The return one
cycle after the credit was dropped, since the unsent bit was still set.

Fix
===

The request stage now gives back, for the slot of the registered return, the
sectors held in its three stages, and the line table leaves them out of the
sectors that the return may write. This costs three 6-bit compares on
registers and no new state. A registered return was at the pins in the cycle
before the request registers' content, so the request registers count too. A
return in the cycle in which the request is at the pins, or later, is written.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - Bench, top, 16 runs and extra benches
     - 15 of 16 (``credits`` fails)
     - 16 of 16
   * - Bench, partition (through the top's bench)
     - not run
     - 15 of 15
   * - Cycles per load, return latency
     - 2.0, 9 cycles
     - 2.0, 9 cycles
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%

Layout
======

The top's RTL change needs a new layout of revision A's top, made by the
unchanged flow from a new synthesis, and revision B's ECO redone on it. The
partition's netlist, layout and views are unchanged. The flow's own reports,
on the build of commit ``21c7d71``:

.. list-table::
   :header-rows: 1

   * - Stage, top A
     - Release 1.1
     - Release 1.2
   * - Placement, worst setup (estimated wires, ideal clocks)
     - +14.1 ps, TNS 0
     - -72.2 ps, TNS -2,482.8 ps
   * - Global route, setup and hold; overflow
     - +2.9 ps, +3.8 ps; 16 edges
     - +33.2 ps, +2.0 ps; 136 edges
   * - Final, setup (slow) and hold (fast); DRC
     - +27.6 ps, +14.3 ps; 0
     - +34.1 ps, +12.6 ps; 0
   * - Cell area (taps and buffers included)
     - 6,577 um2
     - 6,777 um2
   * - Placed cells (``scripts/cell_count.py``)
     - 45,956
     - 47,943

.. list-table::
   :header-rows: 1

   * - Origin, top A
     - Release 1.1
     - Release 1.2
   * - Synthesized logic, scan flops included
     - 33,321
     - 33,130
   * - Clock tree
     - 849
     - 711
   * - Hold repair
     - 3,259
     - 3,213
   * - Setup repair
     - 4,776
     - 7,080
   * - Slew, load and length repair
     - 188
     - 258
   * - Port buffers
     - 3,474
     - 3,462

The top grows by 1,987 placed cells, 2,304 of them setup repair. The new
compares are not on the failing paths. The worst path at placement is the
one from ``u_requests.picked_window`` through the lookup of the entry's line
to ``u_requests.lookup_addr``, which crosses the top's band twice: the window
registers sit by the slot windows at x = 192 um and the entries' lines around
x = 40 um. The same path was the closest one at placement in release 1.1 too
(``lookup_addr[20]`` at +14.4 ps). This time the placer put the lines further
apart in y (a spread of 35.9 um against 29.1 um) and the path met -72.2 ps,
so repair added 1,252 buffers after the tree and 1,344 more at global route,
against 1,319 and none before. Nothing was changed to win these cells back,
since the placement and its repair are otherwise those of release 1.1, and
the count stays an open item.

Revision B's unchanged ECO on the new top adds 76 cells and resizes 1 of A's
(0.16% of A's cells, against 133 added before) and routes with no DRC
violation. The flow's final report gives B +44.9 ps setup and +12.5 ps hold.
