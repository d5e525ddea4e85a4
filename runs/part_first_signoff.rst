===================================
Partition: first whole sign-off run
===================================

The sign-off command was run whole on the partition's routed database of
20 December 01:39 (``signoff run signoff/lrc_part.toml -j 4``, 30 minutes).
The verdict was FAIL. Twenty-one checks passed, and every real miss is of the
layout's supply or of the GDS:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - slack, corners, clocks, electrical, sdc, constrained, exceptions
     - pass
     - setup +62.6 ps, hold +7.4 ps
   * - bench, mutants, coverage, gatesim
     - pass
     - mutants 28 of 30 and 16 of 20
   * - equiv, rtl, structure, crossings, size
     - pass
     - 18,575 cells synthesized
   * - placement, macros, grid, routing, parasitics
     - pass
     - 194,870 um of signal wire
   * - power
     - pass
     - 67.9 mW on the workload
   * - ir
     - miss
     - 1.46% on VDD, 1.34% on VSS against 0.5%
   * - drc, lvs
     - not judged
     - the GDS was older than the database
   * - record
     - miss
     - no row in runs/signoff.csv yet

Coverage, gatesim and power failed only because rows in the pending list named
them while nothing under them failed; those rows were removed.

IR drop
=======

The worst point is the assembly SRAM ``u_asm5`` at (65.3, 106.6) um, with
10.2 mV of drop on VDD and 9.4 mV on VSS. The run fed each supply over its 19
pin shapes on M5. The assembly SRAMs sit in a row under the north band, where
the M5 stripes that reach them are few, and each macro takes 0.7 mW. The grid
over that row needs more M5 stripes or straps joined to the top's M6 before the
0.5% share can be met. Nothing was changed yet.

GDS
===

The drc and lvs checks found 270,448 wires and 10,824 cells of the database
missing from the GDS. The database had been rebuilt at 01:39 through the
partition's views, which do not need the GDS, so the GDS of 23:29 was stale.
``make flow-part`` rebuilds both. The deck itself found only markers of the 9
rules that stock blocks also break (12,386 in 36 of 104 windows).

Decks on the rebuilt GDS
========================

After ``make flow`` rebuilt the partition's database and GDS together (03:15),
``signoff run signoff/lrc_part.toml --only drc,lvs`` passed both decks: lvs traced
every wire and via of the database to the cells' pins (8 of 8 items, with the
SRAMs as black boxes), and drc found only the 12,424 markers of the 9 rules that
stock blocks break too, in 36 of 104 windows. Both failed only on their pending
rows, which were then removed. IR drop is the partition's one remaining miss.
