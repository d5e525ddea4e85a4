=========================
Top: first route to GDS
=========================

The top was taken from placement through the clock tree, global and detailed
routing, fill and the GDS with the partition's stage scripts, the four
partitions as blocks with the views of their routed layout. Three runs decided
the settings.

Clock tree report
=================

The first tree stopped the stage with a skew of 372.7 ps. The stage report
took every register into one spread, and the 35 registers on ``ring_clk``
(arrival 37.7 ps) were counted against the 7,359 on ``clk`` (350.4 to
410.4 ps). The report now gives each clock its own spread and checks each
against the 100 ps target: 60.0 ps on ``clk`` and 0.9 ps on ``ring_clk``.

Crosstalk buffers at global routing
===================================

The next run stopped at the gate into detailed routing::

    [INFO RSZ-9972] Found 10986 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 17343 buffers in 15402 nets.
    8_grt: 79254 cells, 8849 um2, utilization 47.8%
    slow: setup wns -55.5 ps tns -1268.7 ps
    Error: grt.tcl, 47 setup misses by 55.5 ps, over the 47 ps allowed into detailed routing

The design repair after global routing buffered the nets into and over the
partitions against switching neighbours, a cure that no sign-off limit asks for.
It took the top from 60,507 to 79,254 cells, filled 12% of the die beyond what
detailed routing can take (140% near the sector pins at (158.5, 6.8) um), and
lengthened the clock's mean arrival from 370 to 461 ps. Those cures are turned
off for the top once its netlist is linked (the router's setting is named in
tools/).

Results
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - Cures on
     - Cures off
     - Cures off, partition's new grid
   * - Placement: setup, utilization
     - +52.4 ps, 37.5%
     - +13.7 ps, 33.4%
     - +13.7 ps, 33.4%
   * - Clock tree: setup, hold, ``clk`` skew
     - +38.4, +10.0, 60.0 ps
     - +39.9, +10.0, 53.2 ps
     - +35.0, +10.0, 36.7 ps
   * - Global route: setup, hold
     - -55.5, +0.5 ps (stopped)
     - +6.3, +10.2 ps
     - +1.8, +10.0 ps
   * - Global route: cells, edges over adjusted capacity
     - 79,254, 2,132
     - 57,313, 245
     - 56,828, 33
   * - Final: setup (slow), hold (fast)
     -
     - +47.7, +9.9 ps
     - +34.2, +7.5 ps
   * - Final: ``clk`` skew, insertion
     -
     - 56.0, 386.4 ps
     - 45.3, 374.0 ps
   * - Router DRC markers
     -
     - 0
     - 0

The last column is the top built on the partition whose SRAM straps and clock
buffers were changed for IR drop (see the partition's IR record), which changed
the partition's views. Hold repair added 2,994 buffers after the tree and 3,459
on the global routes; the top's fast-corner hold is the tightest figure of the
layout. Detailed routing took about two minutes at four threads.
