================================
The placer's own buffering (top)
================================

Release 1.2's top placed 47,943 cells, 1,987 more than release 1.1's 45,956,
and 2,304 of them setup repair (run record "Returns ahead of their request").
Its RTL change is three 6-bit compares, and the top's synthesized logic as
placed was smaller than before, so the growth came from the layout. The aim
was to bring the unit back to release 1.1's 137,572 placed cells or fewer,
with the mend, the latency and every other target as they were.

What the layout showed
======================

On the build of release 1.2, the worst path at placement ran from
``u_requests.picked_window[6]`` at x = 190 um through three buffers along the
band to the select decode at x = 41 um, then through a buffer at y = 164 um and
one at y = 139 um, in the channel between ``u_part0`` and ``u_part1``, and back
down to the entries' AND-OR tree at y = 40 to 54 um: -72.2 ps. No partition pin
faces a channel, yet 3,010 of the top's cells stood beside the partitions: 773
in the west channel, 1,896 in the centre one, 298 in the east one and 43 in
the strips at the die's edges.

Timing-driven placement buffers and sizes the netlist twice while it spreads
the cells (at overflows of 0.3 and 0.18), and keeps what it made. The buffer
at y = 164 um was one of those rounds' (``rebuffer6063``), the one at
y = 139 um a slew buffer of the repair after placement. Release 1.2's placement
kept 3,299 such setup buffers, and the repair after it added 453 slew buffers;
setup repair then grew to 5,025 cells after the tree and to 7,080 at global
route, where 238 endpoints missed the 30 ps margin at the start (none in
release 1.1).

Attempts
========

Each attempt ran the unchanged flow from the top's floorplan on, with the
partition's layout and views of release 1.2, at four threads. Figures are the
flow's own reports and ``scripts/cell_count.py`` on each final DEF.

1. **Soft blockages over the channels** and the strips beside the outer
   partitions, from the band up to the strip above the partitions, so that
   global placement keeps the top's logic in the band. The channels and strips
   emptied to 511 cells, 323 of them slew buffers legalized there, but the placer moved
   logic into the strip above the partitions instead:
   ``u_leader_select.lead_line[25]`` stood at y = 181 um, and its path went
   down to the band, back up through the west channel into the strip and down
   to the band again. Placement read
   -234.7 ps, and the tree stage stopped on 143.9 ps of ``clk`` skew against
   its limit of 100 ps. Not kept.

2. **No buffering kept by placement** (``PLACE_KEEP_REPAIR=0``, that is
   ``global_placement -keep_resize_below_overflow 0``). Placement then leaves
   the netlist alone, and the repairs after the tree buffer on settled places.
   45,487 placed cells. Kept at the top.

3. **Slack given back for area** (``set_opt_config -spend_slack 1`` before
   placement, which has timing-driven placement and setup repair trade slack
   beyond their targets for area). Alone it gave 46,200 placed cells, with
   attempt 2 45,685: more than attempt 2 alone. Not kept.

Attempt 2 in the partition as well gave 22,912 placed cells against 22,904,
with +30.9 ps of setup and +11.0 ps of hold at the flow's final report against
+28.1 ps and +11.2 ps. The partition keeps the placer's rounds, and its layout
and views are unchanged (their checksums equal release 1.2's).

.. list-table::
   :header-rows: 1

   * - Stage, top A
     - Release 1.2
     - Attempt 1
     - Attempt 2 (kept)
     - Attempt 3
     - Attempts 2 and 3
   * - Placement, worst setup (estimated wires, ideal clocks)
     - -72.2 ps
     - -234.7 ps
     - -122.7 ps
     - -27.2 ps
     - -80.7 ps
   * - Clock tree, setup and hold
     - +13.1 ps, +6.1 ps
     - stopped (skew 143.9 ps)
     - +4.0 ps, +6.0 ps
     - +16.9 ps, +5.7 ps
     - +23.4 ps, +6.7 ps
   * - Global route, setup and hold; overflow
     - +33.2 ps, +2.0 ps; 136 edges
     -
     - +19.7 ps, +0.2 ps; 22 edges
     - +17.6 ps, -1.4 ps; 18 edges
     - +17.0 ps, +5.8 ps; 39 edges
   * - Final, setup (slow) and hold (fast); DRC
     - +34.1 ps, +12.6 ps; 0
     -
     - +37.7 ps, +13.0 ps; 0
     - +31.8 ps, +12.6 ps; 0
     - +38.6 ps, +12.3 ps; 0
   * - Cell area (taps and buffers included)
     - 6,777 um2
     -
     - 6,567 um2
     - 6,618 um2
     - 6,567 um2
   * - Placed cells
     - 47,943
     -
     - 45,487
     - 46,200
     - 45,685

.. list-table::
   :header-rows: 1

   * - Origin, top A
     - Release 1.1
     - Release 1.2
     - Attempt 2 (kept)
   * - Synthesized logic, scan flops included
     - 33,321
     - 33,130
     - 33,682
   * - Clock tree
     - 849
     - 711
     - 517
   * - Hold repair
     - 3,259
     - 3,213
     - 2,615
   * - Setup repair
     - 4,776
     - 7,080
     - 3,753
   * - Slew, load and length repair
     - 188
     - 258
     - 1,334
   * - Port buffers
     - 3,474
     - 3,462
     - 3,497
   * - Placed cells
     - 45,956
     - 47,943
     - 45,487

Setup repair falls by 3,327 cells. Slew and load repair takes 1,076 more, since
the long nets that the placer's rounds had buffered now get their buffers from
``repair_design`` after placement. Hold repair falls by 598: the hold buffers
at the partitions' pins fall from 1,117 to 967, on register data from 1,083
to 871 and at scan inputs from 317 to 156. The synthesized logic keeps 552
more of its cells, which setup repair had rebuilt or removed before. The unit
places 137,103 cells (4 x 22,904 + 45,487), 469 fewer than release 1.1 and
2,456 fewer than release 1.2, and still 8.0% over the requirements' about
127,000, which stays a listed miss.

The entry line lookup, which ended at +99.3 ps in release 1.2's final report
after its repair, ends at +139.7 ps (``u_requests.lookup_addr``), and its pick
stage at +63.6 ps against +84.7 ps (``u_requests.picked_window``). Beside the
partitions stand 2,062 of the top's cells at placement and 2,126 in the final
layout, 35 of them hold buffers: the channels keep the logic that they held.

Revision B's unchanged ECO on this top adds 128 cells and resizes 3 of A's
(0.29% of A's 45,487, against 76 and 1 on release 1.2's top) and routes with no
DRC violation; the flow reads B at +39.0 ps of setup and +11.6 ps of hold.
Sign-off's figures of both revisions are in the run record "Release 1.3".
