=====================================
Sign-off runs of the first full pass
=====================================

Both levels were run whole with ``signoff run signoff/NAME.toml -j 4
--record``, the partition on the layouts of commit 6c5eb4f and the top on
those of commit 9d14d64, which use that partition's views. The figures that
each run records are in ``runs/signoff.csv``.

Partition
=========

The verdict line::

    SIGNOFF PASS lrc_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack, corners
     - +40.7 ps of setup at the slow corner, +7.9 ps of hold at the fast one
   * - power, ir
     - 67.97 mW; 0.40% of drop on VDD and 0.35% on VSS, fed over the 84 M5
       pin shapes of each supply
   * - bench, coverage, mutants, gatesim
     - 15 of 15 runs; lines and branches 100%; 28 of 30 and 16 of 20
       mutants killed
   * - drc, lvs
     - pass; the deck ran on 36 of the die's 104 windows, and 12,751 markers
       lie in the 10 rules that stock blocks break too

Top
===

The verdict line::

    SIGNOFF OPEN lrc_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack, corners
     - +45.2 ps of setup at the slow corner, +12.9 ps of hold at the fast one;
       the partitions timed by their views
   * - power
     - 346.35 mW, the four partitions at 67.97 mW each included
   * - ir (open)
     - ``fail drop/VDD: 4.2323 % (at most 2.5), 29.6 mV at
       u_line_buffer.g_macro[6].u_sram.u_macro (148.414, 17.184)``, and
       4.00% on VSS, fed over the 9 M9 pin shapes of each supply
   * - bench, coverage, mutants, gatesim
     - 16 of 16 runs; lines and branches 100%; 26 of 30 mutants (86.7%) and
       20 of 20 in control
   * - drc, lvs
     - pass; the deck ran on 118 of the die's 589 windows, and 128,762
       markers lie in the 14 rules that stock blocks break too. lvs traced
       the partitions to their pins.

The drc check took 94 minutes of the run's 100. A second run of drc alone
(``--only drc``, 8 jobs) also passed.

What was not run
================

The IR drop checks were fed over the whole supply pins of each level, which
sign-off does by default. The plan's feed points (the top's bump pads and a
partition's M6 crossings) are not yet given as sources. ``make signoff`` from a
clean checkout was not run end to end; its parts were run one by one.
