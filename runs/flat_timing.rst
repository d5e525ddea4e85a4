===========================
Flat timing of the hierarchy
===========================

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
its timing view. Flat, the copies still differ, and ``u_part0`` runs ahead of
the rest:

.. list-table::
   :header-rows: 1

   * - Registers at the slow corner
     - First routed top
     - Top on the partition's new grid
   * - top (7,359)
     - 321.9 to 391.6 ps
     - 328.7 to 374.0 ps
   * - ``u_part0`` (4,409)
     - 292.7 to 331.2 ps
     - 287.8 to 327.8 ps
   * - ``u_part1``
     - 320.3 to 358.8 ps
     - 329.8 to 369.8 ps
   * - ``u_part2``
     - 318.4 to 356.9 ps
     - 315.1 to 355.1 ps
   * - ``u_part3``
     - 316.2 to 354.7 ps
     - 319.3 to 359.3 ps
   * - skew over all 24,995
     - 98.8 ps
     - 86.2 ps

The 100 ps target is met with 13.8 ps to spare, most of it taken by the 40 ps
between ``u_part0`` and the other copies. Delaying that copy's clock pin would
recover it. This has not been tried.

Figures
=======

The last run, on the layouts of commit 6c5eb4f:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup between registers
     - Hold between registers
     - Hold at the ports, flat reference
     - ``clk`` skew, insertion
   * - func, slow
     - +34.2 ps
     - +20.8 ps
     - -14.4 ps (3 ports)
     - 86.2, 374.0 ps
   * - func, fast
     - +413.1 ps
     - +8.1 ps
     - -5.9 ps (4 ports)
     - 42.6, 187.1 ps
   * - shift, slow
     - +669.4 ps
     - +20.8 ps
     - -14.4 ps (3 ports)
     - 86.2, 374.0 ps
   * - shift, fast
     - +798.3 ps
     - +8.1 ps
     - -5.9 ps (4 ports)
     - 42.6, 187.1 ps

The SPEF files are the flow's own extraction, not sign-off's, which adds the via
resistances, so flat slack may read a little better than sign-off would. The
SRAM clock pins (280.6 to 353.5 ps) are hung early on purpose and are reported
apart from the registers.
