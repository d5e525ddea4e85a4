====================
Hold repair margins
====================

Cause
=====

Release 1.0 padded hold to 10 ps at the tree stage and twice on the global
routes, each time on estimated wires, and the top once more on its extracted
routes. The global routes' clock estimate ran up to 53 ps later than the
extracted clock, so paths were padded that the routed clock does not need
padded. At a hold margin of exactly 0 the repair still pads ends that meet
hold narrowly, which it did for 927 ends on the partition's tree in a first
trial of this cure (260 cells).

Change
======

``flow/flow.mk`` sets the hold margin of the tree stage and of both repairs on
the global routes to -0.01 ps (``ESTIMATED_HOLD``), which repairs every miss to
0 ps and pads nothing beyond it. Hold is still repaired on the global routes
ahead of their setup repair, since without it 120 sector return ends of
release 1.0's top missed hold by up to 15.8 ps and the setup repair was undone
(design review, finding R2). The extracted routes then get the margin that the
measured difference between flow and sign-off needs:

.. list-table::
   :header-rows: 1

   * - Level
     - Worst hold, flow (release 1.0)
     - Worst hold, sign-off (release 1.0)
     - Margin on extracted routes
   * - Partition
     - +8.3 ps
     - +8.6 ps
     - 5 ps
   * - Top
     - +10.6 ps
     - +10.0 ps
     - 10 ps

Padding is not taken out after routing. Instead the estimated stages lay only
what 0 ps needs, and the repair on the extracted routes adds what is still
missing there.

The partition, which had no repair on its extracted routes, now runs the same
two passes as the top (scan controls free for hold, then the functional mode
for setup, to 0 ps of setup there). Its 5 ps covers the 0.6 ps seen at the
worst ends with room for ends that the two extractions read further apart. The
top keeps 10 ps, because an input port's hold path once read +4.8 ps in the
flow and -1.1 ps in sign-off (5.9 ps apart), and revision B's ECO keeps its own
settings.

Results
=======

Both runs below have the chains ordered on the tree and the tie cells shared.

.. list-table::
   :header-rows: 1

   * - Level
     - Hold repair cells, 10 ps
     - Hold repair cells, 0 ps and routed
     - Placed cells
     - Worst hold in the flow
     - Worst setup in the flow
   * - Partition
     - 2,202
     - 1,883
     - 23,219 to 22,904
     - +10.0 to +11.2 ps
     - +37.8 to +28.1 ps
   * - Top
     - 3,436
     - 3,259
     - 46,233 to 45,956
     - +12.9 to +14.3 ps
     - +26.4 to +27.6 ps

The partition gains 315 cells, four times over. The top gains 177 cells net
because the partition's views now ask for more hold at its inputs: hold buffers
ending at partition pins rose from 706 (on 706 pins) to 1,357 (on 1,088 pins),
while those ending at register data fell from 1,025 to 874. Overflow on the
top's global routes went from 10 to 16 gcell edges over the adjusted capacity,
with no edge short of tracks. Power was measured only on the final layouts.
