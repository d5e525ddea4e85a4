=====================================
Partition: IR drop at the SRAM row
=====================================

The partition's first whole sign-off run read 1.46% of static drop on VDD and
1.34% on VSS, against its share of 0.5%. Three layouts followed, each judged by
``signoff run signoff/lrc_part.toml --only power,ir``. The power was 68.0 mW in
every run.

Cause
=====

The worst point was the assembly SRAM ``u_asm5``. The power run gives each
register file 6.6 mW, nearly ten times the plan's 0.7 mW, and the solver puts
that current into the macro's eleven M4 rails of each supply. With straps at a
4.32 um pitch, only one or two M5 straps cross a 6.08 um wide macro, so each
rail's 0.85 mA went through a single two-cut V4 via (5.9 ohm) and along about a
micron of rail. The solver's current file shows 0.85 mA in each rail segment
next to the strap.

Fixes
=====

1. After the grid is built, the partition's PDN script adds short M5 strap
   pairs over each SRAM (46 pairs, at 0.864 um, 1 um clear of the pin edge)
   with a via on every rail they cross. A macro grid with its own straps was
   tried first. It cut the core straps at each macro, and ``check_power_grid``
   then found nine islands, so the straps are drawn into the core grid
   instead. Every M5 strap is made a supply pin (84 shapes a supply), since
   the top's M6 straps cross each of them at a 10.8 um pitch. A quick solver
   run with only the SRAMs' current went from 1.63% to 0.25%.
2. The drop then moved to the SRAM clock buffers (``BUFx16f``, 35 uW each),
   which the clock tree stage had put beside each macro's clock pin. Rows there
   end in the macro's halo, short of the next strap, and the 18 nm rails are
   about 28 ohm/um. Moving each buffer 2 um above or below its SRAM was not
   enough, because the metadata SRAMs stand 2 um apart. Each buffer now goes
   onto the nearest long VDD strap at a point 3 um clear of every macro.

Results
=======

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD
     - VSS
     - Worst point
   * - First whole run, one or two straps a macro
     - 1.46%
     - 1.34%
     - ``u_asm5`` (65.3, 106.6)
   * - SRAM straps, clock buffers beside the pins
     - 0.59%
     - under 0.5%
     - ``u_asm4_u_macro_clock_buffer`` (59.1, 113.7)
   * - Clock buffers 2 um off their SRAM
     - 0.69%
     - 0.71%
     - ``u_meta1_u_macro_clock_buffer`` (61.0, 41.0)
   * - Clock buffers on a strap, 3 um clear
     - 0.40%
     - 0.35%
     - ``clkbuf_2_1_0_clk`` (32.8, 108.8)

The last layout kept its timing: +21.0 ps of setup at the slow corner and
+8.1 ps of hold at the fast one, against +24.7 and +8.2 before, with 0 DRC
markers. The macros' power rests on their typical-only Liberty, so the drop is
an estimate, as sign-off notes.

The check was fed at the partition's pin shapes, as sign-off does for a block.
The strap length between the top's M6 crossings, up to 5.4 um of M5, is left to
the top's own run, which carries the partitions' current.
