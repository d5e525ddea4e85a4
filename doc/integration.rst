=========================================================
Load return and coalescing unit: integration notes
=========================================================

The unit is delivered as one hardened block, ``lrc_top`` with its four
partitions inside, of 302.8 x 184.7 um, in two revisions that differ only in
where the sector request and return pins sit. These notes cover what the shader
core top needs to place, connect and time it. The ports and their protocols are
specified in the interface specification.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Pin
     - Reaches
   * - ``clk``
     - 1.067 GHz (0.937 ns)
     - 10 ns
     - south edge, centre
     - every register but the ring stop
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
     - 10 ns
     - east edge
     - the ring stop only

Inside the unit ``clk`` has at most 595 ps of insertion delay and 100 ps of
skew to every register of both levels. The port budgets below assume that the
shader core's registers on these paths are clocked at the same time as the
unit's own registers.

Resets and sequencing
=====================

``rst_n`` resets the core logic and ``ring_rst_n`` the ring stop. Both are
active low and asynchronous at the pins, and each is synchronized inside, so
they may change at any time and in any order. Either can be used alone. A core
reset alone loses every load in flight and leaves the ring running. A ring reset
alone returns the ring registers to their reset values and leaves the core
running. The interface specification, section Reset, gives each port's
behaviour.

Bring-up runs as follows.

1. Start ``clk`` and ``ring_clk``, with ``scan_en`` and ``scan_mode`` at 0.
2. Hold ``rst_n`` low for at least eight ``clk`` cycles and ``ring_rst_n`` for
   at least four ``ring_clk`` cycles, then release them in either order.
3. Let the memory side grant credits from the sixth ``clk`` cycle after
   ``rst_n`` rises.
4. Offer loads once ``ld_ready`` rises, within about five ring cycles after the
   later of the two releases.
5. Program the ring registers when settings other than the reset values are
   wanted. This can be done at any time.

Ring programming
================

Each unit on the ring has one stop. A word whose hop count is 0 is consumed by
the first stop that receives it, and any other word is passed on with its hop
count decremented, one ring cycle later. To write a register of the n-th unit
down the chain (counting from 1), send hop count n-1.

.. list-table::
   :header-rows: 1

   * - Setting
     - Register
     - Reset value
     - Example word for the third unit
   * - unit enable (bit 0), clock gating enable (bit 1)
     - 0
     - 0x03
     - ``0x2003``, both enabled
   * - in-flight line cap
     - 1
     - 0xFF, read as 48
     - ``0x2110``, cap 16

The ring carries writes only. A cap outside 1 to 48 is clamped. A ring reset
restores the reset values, so any other settings must be written again after
it. The full word format and register map are in the interface specification,
section Ring.

Credit protocol
===============

The memory side grants one request credit in each cycle in which it holds
``sreq_credit`` at 1, and the unit spends one for each request. The unit holds
no credit after a core reset. The memory side must never hold more than 64
credits granted and not spent, and the unit does not check this. Returns have
no back-pressure and may come in any order, with the two sectors of a request
together or apart. Before granting the first credit after a core reset, the
memory side must have delivered or discarded every return of a request made
before that reset. The exact rules are in the interface specification, section
Sector request and credits.

Port timing
===========

The budgets below are those of the functional mode. They are the external part
of the period, as input and output delays on the unit's ports, counted from the
mean clock arrival at the unit's registers. Each port is driven by a ``BUFx4``
cell of the kit's LVT library and loaded with 5 fF. Minimum delays are 0. The
setup uncertainty is 28 ps and the hold uncertainty 8 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Revision A
     - Revision B
   * - ``ld_*``, ``sreq_credit``
     - input
     - 422 ps
     - 422 ps
   * - ``sret_*``
     - input
     - 422 ps
     - 515 ps
   * - ``ld_ready``, ``sreq_valid``, ``sreq_addr``, ``sreq_sectors``,
       ``sreq_tag``
     - output
     - 422 ps
     - 422 ps
   * - ``wb_*``
     - output
     - 375 ps
     - 469 ps
   * - ``ring_*``
     - both
     - 4 ns
     - 4 ns
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - both
     - 422 ps, 4 ns on chain 87
     - 422 ps, 4 ns on chain 87
   * - ``rst_n``, ``ring_rst_n``
     - input
     - asynchronous
     - asynchronous

In the shift mode both clocks run at 10 ns, and every port has 4 ns against the
clock of its domain. The paths from ``rst_n`` and ``ring_rst_n`` to their
synchronizers are bounded by one core period.

Pin placement
=============

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Edge
     - Ports
     - Pins
   * - North
     - each lane's ``ld_addr``, ``ld_size``, ``ld_signed``, ``ld_mask``,
       ``wb_data`` and ``wb_fault`` above the partition that serves it (lanes
       0 to 7 at the west end), ``ld_valid``, ``ld_ready``, ``ld_tag``,
       ``wb_valid`` and ``wb_tag`` over the centre channel
     - 2,739
   * - South
     - ``sreq_*`` and ``sret_*`` in the centre third in revision A and the
       west third in revision B, ``clk`` and ``rst_n`` at the centre
     - 575
   * - East
     - ``ring_*``, ``ring_clk`` and ``ring_rst_n``, with the test ports below
       them
     - 214
   * - West
     - none
     - 0

The west third of the south edge holds no pin in revision A, so the shader
core can plan for revision B's sector buses from the start.

Layers and supply
=================

The unit routes signals on M1 to M7 over its whole area, and its partitions use
M1 to M5 inside. M8 and M9 carry only ``VDD`` and ``VSS``. The unit's supply
pins are its M9 straps, which must be fed from the bumps above it in each rail
at a 50 um pitch, with each bump over its pad's strap points. No shader core
signal may route over the unit. The unit's own static IR drop is signed off at
3% of the supply per rail, 2.5% in the top and 0.5% in a partition, with
the feed at those points.

Views handed off
================

Each revision is handed off with the following views, built by the Makefile
from the routed database.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the whole block, partitions and macros merged
   * - LEF
     - abstract with pins, obstructions on M1 to M7 and supply pins on M9
   * - Liberty
     - one timing model per corner, slow (SS, 0.63 V, 100 C) and fast (FF)
   * - Netlist
     - the routed gate-level Verilog of the top and the partitions
   * - SPEF
     - parasitics per corner, for the top and each partition
   * - SDC
     - the unit's constraints for the ``func`` and ``shift`` modes

The kit's SRAM timing is characterized at the typical point only, so every
timing arc in the Liberty models that passes through an SRAM pin is an estimate
at the slow and fast corners.
