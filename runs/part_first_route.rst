=======================================
Partition: clock tree and first route
=======================================

The partition was taken from its placement (33.9 ps of setup slack at the slow
corner, ideal clock) through the clock tree, global and detailed routing, fill,
extraction, the GDS and its views. Three things had to change on the way: how
the SRAMs get their clock, which cells pad hold paths, and the width of the
channel between the facing assembly SRAMs.

SRAM clocks
===========

The SRAM clock pins are taken off the clock net before the tree is built and put
back afterwards, so that the tree builder does not give them a macro tree of
their own. In the first run each pin went straight onto the leaf net whose
registers stood nearest. Each pin is 25 fF, so every leaf that took an SRAM got
50 fF more and its registers were clocked up to 70 ps late::

  registers: clock arrival 200.9 to 279.5 ps (mean 210.6), skew 78.6 ps late at slow
  SRAM clock pins: 31.4 to 83.6 ps from the registers' mean

The late registers (``u_leader.cand_line`` beside the metadata SRAMs) then missed
their output budget by 15 ps. Each SRAM now gets a BUFx16f of its own, driven
from two levels above that leaf. The SRAMs are then clocked slightly before the
registers, which also covers part of their 50 ps hold time, and the tree stays
balanced::

  registers: clock arrival 198.9 to 220.4 ps (mean 206.2), skew 21.5 ps late at slow
  SRAM clock pins: -25.0 to -2.5 ps from the registers' mean

Hold repair
===========

Every input has a minimum delay of 0 at the mean clock arrival, and the scan
chains join neighbouring flops with no logic between them, so hold repair has
much to pad. With buffers alone it stopped at its cap of about 4,500 cells and
took utilization to 50.9%. The delay cells HB1xp67 to HB4xp67 are now let in for
hold repair alone, which halved the count (2,287 at the tree) and brought
utilization to 47.6%. Anywhere else they would be taken for buffers: a trial
that freed them in general put HB1xp67 on every port. The paths from
``scan_en`` and ``scan_mode`` themselves get no hold repair, since both are
constants in each of sign-off's modes.

Channel between facing SRAMs
============================

The first global route left 23 gcell edges over the capacity less the 25% layer
adjustment, by a track or two each. Every one sat where the wires of a facing
pair leave its 6 um channel, at the channel's north end (y = 102 um).
A pair has about 300 signal pins in its channel, and the macros close M1 to M4
on both sides, so every wire leaves the channel northward or southward on M3 or
M5. The channel is now 8 um wide, which halved these edges. Smaller adjustments
(0.20 and 0.15) left 16 and 2 of them, and would have cut the margin of the
whole block. The 11 edges left all have free tracks, and detailed routing ended
with no violation.

Results
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow / fast (ps)
     - Hold WNS slow / fast (ps)
     - Skew (ps)
     - Latest arrival (ps)
     - Utilization
   * - Clock tree
     - 21.3 / 105.5
     - 22.5 / 10.0
     - 21.5
     - 220.4
     - 47.6%
   * - Global route
     - 19.8 / 99.7
     - 26.4 / 10.0
     - 30.0
     - 231.6
     - 48.0%
   * - Extracted
     - 30.6 / 114.9
     - 24.5 / 7.5
     - 20.8
     - 210.6
     - 48.0%

Skew and arrival are read at the register clock pins, late at the slow corner
with the 5% derate. The finished layout has no DRC marker, no antenna
violation and every row filled.

Sign-off's checks of slack, electrical limits, clocks, placement, macros, grid
and routing passed on it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - Setup slack, functional mode, SS
     - 49.4 ps
   * - Hold slack, FF (both modes)
     - 7.0 ps
   * - Clock latency (mean, SS)
     - 180 ps
   * - Clock skew
     - 20 ps
   * - Port register skew
     - 12 ps
   * - Clock slew, typical
     - 29.7 ps

The flow's own figure for setup at the slow corner is 19 ps more pessimistic
than sign-off's, and its hold figure agrees within 0.5 ps.

Not checked
===========

DRC and LVS by sign-off's decks, power and IR drop, and the views in the top's
timing were not run. The hold margin of 10 ps shrank to 7 ps after extraction.
The SRAMs have a typical view only, so the figures of their paths are estimates.
