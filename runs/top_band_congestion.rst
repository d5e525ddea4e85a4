=================================
Top: congestion in the band
=================================

The band under the partitions (55 um tall) holds the line buffer, eight 64x64
macros in four facing pairs, and the sector port registers with their port
buffers, fenced at the boundary of the west and centre thirds (x = 96 to
106 um). In revision A the sector pins lie in the centre third, and in revision
B they move to the west third.

Line buffer placement
=====================

The line buffer pairs first stood over the return pins, in the centre third
(x = 110 to 200 um). The return data then ran west from its pins to the fenced
registers and back east to the macros above those pins, so the band east of the
fence carried it twice. A trial global route of a stand-in netlist (real ports,
partitions and macros, rough logic) overflowed on 4,584 gcell edges by 5,870
tracks across x = 100 to 160 um. With the real netlist (30,473 cells) the route
did not finish: 2,352 gcell edges were short of tracks, most between x = 112
and 144 um.

The four pairs now stand on the band's floor centred on the boundary, two on
each side of the fence (x = 46.8 to 155.1 um). The data of macros 0 to 3
(sector 0) runs from the pins into the fence and straight on to the west pairs.
Only the data of macros 4 to 7 (sector 1) still turns back east from the fence,
and only as far as 155 um. The route of the real top then finished, with 1,765
gcell edges over the capacity less the 25% layer adjustment, each by a track or
two, none short of tracks.

Layer use
=========

Almost all of the remaining edges lay at x = 100 to 120 um, just east of the
fence, and were horizontal. At x = 110 um about 1,550 wires cross the band:
the return pins' wires into the fence (298), the return data out to macros 4 to
7 (258), the window bus on its way to the partitions (261), and the line table's
and leader logic's own wires. That is 43% of the band's horizontal tracks, but
the router put most of the long wires on M6:

.. list-table::
   :header-rows: 1

   * - Layer
     - Tracks across the band
     - Used at x = 110 um
   * - M2
     - 1,560
     - 491 (31%)
   * - M4
     - 1,170
     - 416 (36%)
   * - M6
     - 877
     - 647 (74%)

M6 in the band reaches no pin (the cells' pins are on M1 and M2, the macros' on
M4 and the partitions' on M5), so it needs little of its capacity kept back for
detailed routing. In the top it now keeps back 10% instead of 25%. A wider fence
(35% density in place of 50%), tried with that setting, left 291 edges, so the
fence stays as it was.

Results
=======

Trial global route after placement, real netlist unless noted:

.. list-table::
   :header-rows: 1

   * - Line buffer
     - M6 kept back
     - Edges over the adjusted capacity
     - Tracks over
     - Edges short of tracks
   * - Centre third (stand-in)
     - 25%
     - 4,584
     - 5,870
     - 0
   * - Centre third
     - 25%
     - 23,322
     - 37,713
     - 2,352, route stopped
   * - On the boundary (stand-in)
     - 25%
     - 2,326
     - 2,472
     - 0
   * - On the boundary
     - 25%
     - 1,765
     - 1,846
     - 0
   * - On the boundary
     - 10%
     - 168
     - 170
     - 0

The figures of the stopped route come from a route without timing, since the
flow's own stops at the failure. The 168 edges left lie at the fence's east
edge above the macros (x = 100 to 110 um, y = 28 to 56 um), on M2 and M4, each
one track over.

Not checked
===========

The top was only placed; its clock tree and routing stages are still to come,
and they will judge the 168 edges. Revision B's pin move, which brings the
return wires into the fence from the west, was not tried. The top netlist names
its partitions ``g_part[k].u_part`` where the floorplan expects ``u_part0`` to
``u_part3``, so these runs placed a copy of it with the four instances renamed.
Placed timing at the slow corner was -151 ps (TNS -3.0 ns), on a partition's
scan output that crosses the die to the east edge, and -69 ps on the line table's
and the request logic's deep paths. With the line buffer in the centre third it
had been -99 ps (TNS -0.34 ns), so the new places cost the tracking logic some
time, which the clock tree stage's repair has yet to show.
