==========================================
Static IR drop at the bumps and crossings
==========================================

The first full pass fed both levels over their whole supply pins, and each
register file drew its Liberty's own power plus the 1.6 mW or 0.7 mW that the
specification gives as the macro's whole share. The limits now leave that
figure out, and both levels are fed as the specification plans: the top at its
bumps, a partition only where the top's M6 straps cross its M5 stripes
(``make power-sources``). Every run below is ``signoff run ... --only
power,ir``. Each register file drew 5.88 mW on the workload, the partition
61.6 mW in all and the top about 308 mW with its four partitions.

Partition
=========

With pins only at the crossings, the partition first read 2.40% on VDD and
2.59% on VSS, both at ``u_meta1``. The solver draws each macro rail's current
at the middle of the macro, and ``u_meta1`` had no straps of its own. Its short
straps reached down to the feed row below it, where ``u_meta0``'s straps already
stood, and the clearance test refused every column. The other macros read 0.38%
to 0.55%, with the drop in the M4 rail between the middle of the macro and the
nearest two-cut via.

The straps over each register file are now 0.24 um wide at a 0.624 um pitch,
with the middle pair one on each side of the macro's centre line, two vias
(four cuts) on each rail they cross, and a clearance test that lets a strap
share the column of one of its own net. The worst point moved off the macros.

Two rebuilds later the partition read 0.59% and 0.67%, at two clock tree
buffers that the tree builder had put in the channel between the assembly
SRAMs ``u_asm4`` and ``u_asm5``. The rows there are 6 um long and fed by a
single strap, and the worst buffer stood 1.7 um of 18 nm rail away from it.
The SRAMs' own clock buffers had gone onto a strap since the first full pass;
every tree buffer within 4 um of a macro now goes onto the nearest long VDD
strap clear of the macros as well (38 buffers in the partition).

Top
===

Fed at its bumps, the first-pass grid read 4.00% on VDD at the line buffer
macro ``g_macro[6]`` and 3.85% on VSS at ``u_part3``, where the partitions'
stripe ends north of the last M6 pair were fed from 10 um away. The top now
has short M5 strap pairs every 0.432 um over each line buffer macro, with a via
on every rail and on every M6 strap of their net that crosses the macro, and
one more M6 pair 7.2 um above the last regular one, where each partition has a
feed row near its north edge.

.. figure:: ../doc/img/lrc_top_ir_before.png

   First-pass grid fed at the bumps, VDD left and VSS right, blue for no drop
   and red at 2.5% (macros and partitions show as a point each)

.. figure:: ../doc/img/lrc_top_ir_after.png

   Grid with the line buffer straps and the north M6 pair

Results
=======

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD
     - VSS
     - Worst point
   * - Partition, pins at the crossings, 0.12 um straps
     - 2.40%
     - 2.59%
     - ``u_meta1.u_macro``
   * - Partition, 0.24 um straps centred on each macro
     - 0.47%
     - 0.38%
     - ``u_writeback.wb_data[121]``
   * - Partition, M4 pads joined, from a clean checkout of ``e6032a3``
     - 0.59%
     - 0.67%
     - ``clkbuf_4_1_0_clk``, ``clkbuf_3_6_0_clk``
   * - Partition, tree buffers beside macros moved onto a strap
     - 0.45%
     - 0.47%
     - ``rebuffer1446`` in the writeback band, ``_19271_`` beside ``u_meta2``
   * - Top, first-pass grid at the bumps
     - 4.00%
     - 3.85%
     - ``g_macro[6]``, ``u_part3``
   * - Top, line buffer straps and north M6 pair
     - 2.27%
     - 2.18%
     - ``g_macro[1]``, ``g_macro[2]``

The first top row comes from the baseline layouts of commit ``bc77a71``, the
partition's first row from a partition between the two, the second and the
top's second from the layouts of commit ``f81d18d``, and the partition's last
from the layouts of commit ``9cd1346`` (``--only power,ir``). The whole sign-off
runs on the final layouts are in the README.

The maps come from ``scripts/ir_map.py`` on each run's ``ir`` folder. The drop
rests on the register files' typical-only Liberty power, so it is an estimate,
as sign-off notes.
