===============
Cells by origin
===============

Release 1.3 places 137,103 cells: 22,904 in each partition and 45,487 at the
top, from 108,622 that synthesis gives. Its top keeps none of the placer's own
buffering (run record "The placer's own buffering (top)"). Release 1.2 placed
139,559 (47,943 at the top) from the same netlists, and release 1.1 137,572
(45,956 at the top) from 108,297. Release 1.2's top differs from 1.1's by its
RTL change, which drops returns ahead of their request, and by the new
placement and repair that came with it (run record "Returns ahead of their
request"). Release 1.0 (commit
``2f25d56``) placed 152,542 (4 x 25,034 + 52,406). Taps, fill and macros are
left out, as in sign-off's count of placed cells. The sections after the table
describe the study of release 1.0's layouts (the baseline rebuild of commit
``bc77a71``), which showed where the cells came from. The run records on scan
order, hold repair margins, tie sharing and the clock tree give the cures.

``scripts/cell_count.py`` sorts the cells of a level's final DEF by the names
that synthesis and each stage of the flow give them, and takes the synthesized
count from the level's netlist::

  python3 scripts/cell_count.py --def build/pnr/lrc_part/final.def --netlist build/synth/lrc_part.v
  python3 scripts/cell_count.py --def build/pnr/lrc_top/final.def --netlist build/synth/lrc_top.v

Origins
=======

.. list-table::
   :header-rows: 1

   * - Origin
     - Instance names
     - Partition, 1.0
     - Partition, 1.1 to 1.3
     - Top, 1.0
     - Top, 1.1
     - Top, 1.2
     - Top, 1.3
   * - Synthesized logic, scan flops included
     - as in the synthesized netlist
     - 18,421
     - 18,468
     - 33,047
     - 33,321
     - 33,130
     - 33,682
   * - Scan output gates
     - ``scan_out_N_gate``
     - 0
     - 0
     - 24
     - 24
     - 24
     - 24
   * - Clock tree
     - ``clkbuf_*``, ``*_clock_buffer``, ``u_partN_clock_delayN_buffer``
     - 254
     - 215
     - 727
     - 849
     - 711
     - 517
   * - Hold repair
     - ``holdN``
     - 3,900
     - 1,883
     - 8,188
     - 3,259
     - 3,213
     - 2,615
   * - Setup repair
     - ``rebufferN``, ``remapN``
     - 1,030
     - 950
     - 6,083
     - 4,776
     - 7,080
     - 3,753
   * - Slew, load and length repair
     - ``load_slewN``
     - 3
     - 5
     - 369
     - 188
     - 258
     - 1,334
   * - Port buffers
     - ``inputN``, ``outputN``, ``scan_in_N_buffer``, ``*port_buffer``
     - 1,374
     - 1,374
     - 3,455
     - 3,474
     - 3,462
     - 3,497
   * - Tie cells
     - any name, by their masters ``TIEHI`` and ``TIELO``
     - 52
     - 9
     - 513
     - 65
     - 65
     - 65
   * - Placed cells
     -
     - 25,034
     - 22,904
     - 52,406
     - 45,956
     - 47,943
     - 45,487

In release 1.1, hold buffers end at scan inputs on 240 of the top's 7,394
scan flops (302 buffers) and on 100 of each partition's 4,409 (110 buffers),
against 2,918 (4,405) and 1,005 (1,105) in release 1.0. At the top of release
1.1, 1,357 hold buffers end at partition pins (on 1,088 pins), against 394 in
release 1.0, since the partition's views ask for more hold at its inputs now
that the partition pads less inside. Revision B adds 133 cells to the top of
release 1.1 and resizes 1, and 80 and 5 to that of release 1.0. In release
1.2, hold buffers at the top end at scan inputs on 244 pins (317 buffers) and
at partition pins on 1,116 pins (1,117), and revision B adds 76 cells and
resizes 1. In release 1.3 they end at scan inputs on 136 pins (156 buffers) and
at partition pins on 856 pins (967), and revision B adds 128 cells and
resizes 3.

The scan swap replaces each flop with its scan twin under the same name, so
scan flops count as synthesized logic. It would also put an inverter
(``*_d_inverter``) in front of each DFFHQx4, but synthesis uses none, and the
baseline's scan stitching gates no scan output (``scan_out_N_gate``). Every cell
at both levels was attributed. The script also knows repair names that these
layouts do not contain (``clkload``, ``split``, ``clone``, ``wire``,
``max_cap``, ``max_length``, ``fanout``), and it lists any other name as not
attributed rather than guessing.

Of the synthesized cells, 122 in the partition and 697 at the top are gone.
Timing-driven placement drops inner buffers, and setup repair removes buffers
and rebuilds cones of logic, whose new cells are the ``remapN`` ones.

Where the added cells come from
===============================

The partition places 5,696 cells that synthesis did not give it, and the top
places 17,511. Hold repair accounts for 52% of the partition's added cells and
42% of the top's. Port buffers and setup repair come next, and the clock tree is
a small share at both levels.

Hold at the fast corner
-----------------------

Every hold repair in the flow keeps 10 ps at the fast corner. The scan controls
are left free during these repairs, so the shift paths are padded too. The
partition's hold buffers come from the clock tree stage (2,361) and from the
global routes (597). The top adds a third pass on its extracted routes
(``Inserted 1204 hold buffers`` in ``9_drt.log``), for the reason given in the
record "Top: misses of the first sign-off runs". The script follows each chain
of hold buffers to the pin where it ends:

.. list-table::
   :header-rows: 1

   * - Chain ends at
     - Partition: buffers (pins)
     - Top: buffers (pins)
   * - Register data
     - 1,568 (971)
     - 1,490 (591)
   * - Scan input
     - 840 (782)
     - 4,655 (3,040)
   * - Register file input
     - 492 (371)
     - 758 (478)
   * - Partition pin
     -
     - 101 (99)
   * - Output port
     -
     - 70 (62)
   * - Other logic, or other logic and a scan input
     - 58 (56)
     - 356 (277)

The chains join neighbouring flops with no logic between them, so a link is
padded wherever the capturing flop's clock arrives late enough to use up the
launching flop's clock-to-output delay and the 10 ps margin. The register files
need 50 ps of hold time at their inputs. Note that at the top, 3,040 of the
7,394 scan flops have a padded scan input, against 782 of 4,409 in the
partition.

Hold repair also resizes existing buffers into the delay cells HB1xp67 to
HB4xp67, and these cells keep their original origin in the table. This applies
to 693 of the partition's port buffers and 871 of the top's, plus 19 cells at
the top that came from other repairs.

Clock tree
----------

The tree builder adds 290 buffers in the partition and 710 at the top. Each
register file gets its own BUFx16f (9 in the partition and 8 at the top). The
top also puts 5 delay buffers in front of partition clock pins whose registers
would otherwise run ahead of the top's own. These cells serve sign-off's clock
check, which requires a built tree and a limit on clock pin slew, and the
flow's own limits of 100 ps skew and 595 ps insertion delay.

Port buffers
------------

Sign-off's electrical check requires a buffer or a pad at every port that
switches. The floorplan buffers the ports (1,005 inputs and 352 outputs in the
partition, and 2,253 inputs and 1,134 outputs at the top, after placement
dropped 25). Scan stitching adds a buffer to each scan input (16 and 24). The
top's floorplan also adds the 64 buffers on the partitions' scan outputs, which
``buffer_ports`` leaves out because they are constant in the functional mode.

Slew and load limits
--------------------

The partition needs a single buffer for slew (``load_slew1``). At the top, 227
of the 403 buffers that placement's repair inserted remain. The repair on the
global routes adds 18, keeping 10% of each slew limit in hand, and the repair
on the extracted routes adds 1. Placement's repair also splits a tie cell that
holds too many pins or too much wire. This added 50 tie cells in the partition
and 511 at the top, each named after the register file whose input it ties.
Synthesis gave each level 2 tie cells.

Setup at the slow corner
------------------------

Setup repair accounts for the rest. Timing-driven placement and the later setup
repairs give their buffers the same ``rebufferN`` names, so the table cannot
tell them apart. Compared by name, the placed checkpoint (``6_place.def``)
already holds 718 of the partition's 905 and 2,737 of the top's 4,341.

Open points
===========

Nothing was padded to change the count, and nothing was removed that a limit
needs. The top padded more than twice the partition's share of scan inputs in
release 1.0 because its chains, ordered before the tree existed, crossed from
leaf to leaf at almost every second flop, as the run record on scan order
shows. The split of the ``rebufferN`` cells by stage can be off by the few
names that a later repair reuses after an earlier one removed them.
