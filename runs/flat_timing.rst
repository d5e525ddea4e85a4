============================
Flat timing of the hierarchy
============================

``make flat-timing`` links the top's routed netlist with four copies of the
partition's, reads the top's SPEF and the partition's SPEF once for each copy,
and times each mode at each corner in a session of its own, with the top's SDC.
It judges setup at the slow corner, hold at the fast one, and the skew and
insertion delay of each clock over every register of both levels.

First reading
=============

On the first routed top, the flat run failed on hold at the input ports::

    hold: worst slack -3.6 ps, total negative slack -7.1 ps, 3 violating endpoints of 55881
    Startpoint: sret_data[371] (input port clocked by clk)
    Endpoint: u_line_buffer.return_data[371]$_DFF_P_

The port budgets count from the mean clock arrival of the registers that the
SDC sees. Flat, these include the partitions' registers, which arrive earlier
than the top's, so every port path moves by about 30 ps against the top's own
run, which signs the port budgets off. Flat timing now judges the paths between
registers and macros, and reports the paths at the ports beside them. The same
layout then gave +6.1 ps of hold between registers.

Skew by level
=============

The top's tree balances each partition's clock pin by the insertion delay of
its timing view. Flat, the copies still differed, and ``u_part0`` ran 40 to
55 ps ahead of the rest; one rebuild of the top read 114.0 ps of skew. The
clock tree stage now delays a partition's clock pin, one buffer at a time,
while its registers would run more than 10 ps ahead of the top's mean. It gave
``u_part0`` two buffers and ``u_part3`` one.

.. list-table::
   :header-rows: 1

   * - Registers at the slow corner
     - First routed top
     - Top rebuilt, 114.0 ps
     - Clock pins balanced (commit 9d14d64)
   * - top (7,359)
     - 321.9 to 391.6 ps
     - 337.0 to 403.5 ps
     - 330.7 to 398.1 ps
   * - ``u_part0`` (4,409)
     - 292.7 to 331.2 ps
     - 289.5 to 329.5 ps
     - 329.4 to 369.4 ps
   * - ``u_part1``
     - 320.3 to 358.8 ps
     - 331.3 to 371.3 ps
     - 343.1 to 383.1 ps
   * - ``u_part2``
     - 318.4 to 356.9 ps
     - 330.3 to 370.3 ps
     - 345.4 to 385.4 ps
   * - ``u_part3``
     - 316.2 to 354.7 ps
     - 320.9 to 360.9 ps
     - 332.8 to 372.8 ps
   * - skew over all 24,995
     - 98.8 ps
     - 114.0 ps
     - 68.7 ps

Figures
=======

The last run, on the layouts of commit 9d14d64:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup between registers
     - Hold between registers
     - Hold at every endpoint
     - ``clk`` skew, insertion
   * - func, slow
     - +32.0 ps
     - +20.8 ps
     - +20.8 ps
     - 68.7, 398.1 ps
   * - func, fast
     - +413.1 ps
     - +8.1 ps
     - +8.1 ps
     - 29.3, 193.8 ps
   * - shift, slow
     - +651.8 ps
     - +20.8 ps
     - +20.8 ps
     - 68.7, 398.1 ps
   * - shift, fast
     - +794.0 ps
     - +8.1 ps
     - +8.1 ps
     - 29.3, 193.8 ps

After the top's repair on its extracted routes, the port paths also meet hold
flat. The SPEF files are the flow's own extraction, not sign-off's, which adds
the via resistances, so flat slack may read a little better than sign-off
would. The SRAM clock pins (322.1 to 376.4 ps) are hung early on purpose and
are reported apart from the registers.
