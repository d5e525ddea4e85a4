=========================================================
Load return and coalescing unit: integration notes
=========================================================

The unit is delivered as one hardened block, ``lrc_top`` with its four
partitions inside, of 302.8 x 184.7 um. It comes in two revisions. Revision B
moves the sector request and return pins from the centre third of the south
edge to the west third, and gives the shader core more of the period on the
sector return inputs and the writeback outputs. Everything else, the partitions
included, is the same in both. These notes give what the shader core top needs
to place, connect, feed and time the block. The ports and their protocols are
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
     - south edge, x = 150.9 um
     - every register but the ring stop
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
     - 10 ns
     - east edge, y = 55.0 um
     - the ring stop only

The specification allows ``clk`` at most 595 ps of insertion delay and 100 ps
of skew inside the unit, over every register of both levels. The port budgets
below count from the mean clock arrival at the unit's registers, so the shader
core should balance its own registers on these paths to that mean. In practice
its tree takes the ``clk`` pin as a sink with the mean insertion delay below as
its latency.

Insertion delay at the pins
---------------------------

The figures below are arrival times from the clock pin, with the pin driven by
a ``BUFx4`` as in the constraints. The flat runs time the top's routed netlist
with four copies of the routed partition and both levels' parasitics
(``make flat-timing``). The top's final report counts the top's own registers
only, and the partition's final report the partition alone at its ``clk`` pin.

.. list-table::
   :header-rows: 1
   :widths: 12 8 26 14 10 8 22

   * - Clock
     - Corner
     - Sinks
     - Arrival (ps)
     - Mean (ps)
     - Skew (ps)
     - Source
   * - ``clk``
     - slow
     - all 24,995 registers of both levels
     - 318.8 to 392.5
     - 342.9
     - 73.7
     - ``build/flat/func_slow.rpt``
   * - ``clk``
     - fast
     - all 24,995 registers of both levels
     - 164.5 to 210.2
     - 177.6
     - 45.8
     - ``build/flat/func_fast.rpt``
   * - ``clk``
     - slow
     - the top's 7,359 registers
     - 332.4 to 392.5
     - 351.9
     - 60.0
     - ``build/pnr/lrc_top/reports/final.rpt``
   * - ``clk``
     - slow
     - 88 SRAM clock pins
     - 317.4 to 367.8
     -
     -
     - ``build/flat/func_slow.rpt``
   * - ``clk``
     - fast
     - 88 SRAM clock pins
     - 167.2 to 194.8
     -
     -
     - ``build/flat/func_fast.rpt``
   * - ``ring_clk``
     - slow
     - 35 registers of the ring stop
     - 36.9 to 38.3
     - 37.5
     - 1.4
     - ``build/flat/func_slow.rpt``
   * - ``ring_clk``
     - fast
     - 35 registers of the ring stop
     - 17.6 to 18.7
     - 18.1
     - 1.1
     - ``build/flat/func_fast.rpt``
   * - partition ``clk``
     - slow
     - 4,409 registers of one partition
     - 187.5 to 216.7
     - 195.5
     - 29.2
     - ``build/pnr/lrc_part/reports/final.rpt``

In the flat slow run the four partitions' means are 326.7, 336.8, 354.1 and
339.0 ps against the top's 351.9 ps. The SRAM clock pins are clocked early on
purpose, to cover the macros' hold time.

The Liberty models carry the same delay as the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of each clock pin, which a timer uses in place of
a tree inside the block. Their tables run over the input slew from 0 to about
310 ps.

.. list-table::
   :header-rows: 1

   * - Model
     - ``clk`` min (ps)
     - ``clk`` max (ps)
     - ``ring_clk`` min (ps)
     - ``ring_clk`` max (ps)
   * - ``views/lrc_top_slow.lib``
     - 263.4 to 319.5
     - 346.3 to 413.0
     - 18.3 to 61.2
     - 20.9 to 64.0
   * - ``views/lrc_top_typical.lib``
     - 200.6 to 249.1
     - 264.9 to 322.4
     - 14.2 to 52.4
     - 16.3 to 54.7
   * - ``views/lrc_top_fast.lib``
     - 165.1 to 206.2
     - 218.5 to 267.2
     - 11.9 to 44.8
     - 13.9 to 46.8
   * - ``views/lrc_part_slow.lib``
     - 144.0 to 194.0
     - 184.2 to 235.2
     -
     -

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
4. Offer loads once ``ld_ready`` rises, within six ring cycles and twelve core
   cycles of the later of the two releases, while ``ring_clk`` runs.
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
setup uncertainty is 28 ps and the hold uncertainty 8 ps. The constraint files
are ``constraints/lrc_top_func.sdc`` and ``lrc_top_shift.sdc`` for revision A
and ``constraints/lrc_top_b_func.sdc`` and ``lrc_top_b_shift.sdc`` for
revision B.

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

Revision A's layout is built to revision B's budgets on ``sret_*`` and
``wb_*``, so that B's pin move starts with the slack it needs, while sign-off
times A at its own. The partitions' budgets are derived from these in the
specification, section Partition port budgets. They are the same in both
revisions, because the partition's writeback budget already starts from B's
469 ps.

Pin placement
=============

Every signal pin is 0.024 um wide and 0.384 um deep, on M5 along the north and
south edges and on M4 along the east edge.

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
       ``wb_valid`` and ``wb_tag`` over the centre channel (x = 148.5 to
       154.1 um)
     - 2,739
   * - South
     - ``sreq_*`` and ``sret_*`` in the centre third in revision A (x = 101.1
       to 201.8 um) and the west third in revision B (x = 1.1 to 99.9 um),
       ``clk`` and ``rst_n`` at the centre (x = 150.9 and 151.9 um)
     - 575
   * - East
     - ``ring_*``, ``ring_clk`` and ``ring_rst_n`` (y = 46.3 to 55.0 um), with
       the test ports below them (y = 2.2 to 46.1 um)
     - 214
   * - West
     - none
     - 0

The west third of the south edge holds no pin in revision A, so the shader
core can plan for revision B's sector buses from the start. The sector pins of
both revisions, by name and order, are listed in section Revision B.

Layers
======

The unit routes signals on M1 to M7 over its whole area, and its partitions use
M1 to M5 inside. M8 and M9 carry only ``VDD`` and ``VSS``. No shader core
signal may route over the unit. The LEF abstract therefore closes every layer
from M1 to M9 over the whole block, and the supply pins on M9 lie inside that
obstruction. They are reached from above, through V9.

Supply
======

Supply pins
-----------

Each rail has nine M9 straps over the full height of the block (y = 1.07 to
183.61 um). Six are the regular grid, 1.6 um wide at a 50 um pitch. The other
three are 2 um wide and stand in the gaps of the regular grid over the line
buffer, which draws about 2 W/mm2. The x values below are strap centres.

.. list-table::
   :header-rows: 1

   * - Rail
     - Regular straps, 1.6 um (x in um)
     - Line buffer straps, 2 um (x in um)
   * - ``VDD``
     - 30.54, 80.54, 130.54, 180.54, 230.54, 280.54
     - 43.04, 93.04, 143.04
   * - ``VSS``
     - 5.54, 55.54, 105.54, 155.54, 205.54, 255.54
     - 18.04, 68.04, 118.04

Bumps
-----

The shader core's grid must meet the unit at its bumps. Each rail has a bump
over each of its regular straps in four rows, every 50 um in both directions,
24 bumps a rail. The rows are centred on the die, at y = 17.34, 67.34, 117.34
and 167.34 um. A ``VDD`` bump therefore stands at x = 30.54 + 50k and a
``VSS`` bump at x = 5.54 + 50k, for k = 0 to 5. Each bump has a 16 um pad,
which meets its strap at points every 2 um along the pad (nine points, from
8 um below the row to 8 um above it). The line buffer straps take no bump. The
feed points are generated from the routed DEF into
``signoff/lrc_top.sources.toml`` by ``make power-sources``.

IR drop at the pins
-------------------

The unit's static IR drop is limited to 3% of the supply per rail, 2.5% in the
top and 0.5% in a partition. The top's run takes every bump point at the full
supply, so the drop in the package and in the shader core's bumps comes on top
of the unit's share and must be budgeted by the shader core. The top's run
draws each partition's current at the partition's supply pins, and the
partition's own run takes its pins at the full supply, where the top's M6
straps cross its M5 stripes. The drops of the two levels therefore add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - Top
     - 2.5%
     - 2.27%
     - 2.19%
     - line buffer straps and north M6 pair
   * - Partition
     - 0.5%
     - 0.46%
     - 0.42%
     - 0.24 um straps centred on each macro, tree buffers on straps

The figures are those of the sign-off runs of release 1.3 (run record
"Release 1.3"), on the feed model of the run record Static IR drop at the bumps
and crossings. Together the levels reach 2.73% on ``VDD``. Both
rest on the register files' typical-only Liberty power on the workload, so
they are estimates.

Views handed off
================

``make handoff`` gathers each revision's files from the routed database into
``build/handoff/NAME`` (``lrc_part``, ``lrc_top``, and ``lrc_top_b`` once
revision B is routed), checks the views against the DEF and writes a
``SHA256SUMS`` file. ``make views`` copies the LEF and Liberty files into
``views/``, which is committed, as ``views/NAME.lef`` and
``views/NAME_CORNER.lib``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - Layout
     - ``final.odb``, ``final.def``
     - the routed database and its DEF
   * - GDS
     - ``final.gds``
     - the whole block with the cells and, for the top, the partitions merged.
       The register file macros stay empty cells, since the kit has no layout
       for them
   * - Netlist
     - ``final.v``
     - the level's routed gate-level Verilog, which instantiates
       ``lrc_part`` and the macros as cells
   * - Parasitics
     - ``final.spef``
     - one extraction with the kit's single set of rules, read at every corner
   * - Constraints
     - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - the level's two modes
   * - Abstract
     - ``lrc_top.lef``, ``lrc_part.lef``
     - outline, signal and supply pins, and obstructions over the whole block
       on every layer in use (M1 to M9 for the top, M1 to M5 for the
       partition)
   * - Timing
     - ``CELL_slow.lib``, ``CELL_typical.lib``, ``CELL_fast.lib``
     - one model per corner: slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V,
       25 C) and fast (FF, 0.77 V, 0 C)

Each timing model is written in a session with that corner alone, from the
functional constraints less their ``set_driving_cell`` lines, with the scan
controls free so that the shift arcs stay in. The models of the top read the
partition's models at the same corner.

On the current layouts the check in ``make handoff`` found the following.

.. list-table::
   :header-rows: 1

   * - View
     - ``lrc_part``
     - ``lrc_top``
   * - LEF pins against the DEF's PINS
     - 1,394 of 1,394
     - 3,530 of 3,530
   * - Liberty cell, clock pins
     - ``lrc_part``, ``clk``
     - ``lrc_top``, ``clk`` and ``ring_clk``
   * - Liberty pins (bits)
     - 1,392
     - 3,528
   * - Setup, hold and clock-to-output arcs
     - 1,023, 1,023, 736
     - 2,305, 2,303, 2,444

Known limits
============

* The kit's SRAM timing is characterized at the typical point only, so every
  timing arc in the Liberty models that passes through an SRAM pin is an
  estimate at the slow and fast corners.
* The parasitics and the models come from the flow's own extraction, which
  leaves out the via resistances that sign-off's extraction adds. Slack read
  with them may be a little better than sign-off's.
* The top's models leave out the exceptions that name an end point, which are
  the one-period bounds between ``ring_clk`` and ``clk``. Those paths lie
  inside the unit and make no arc at its pins.
* The ``area`` of each Liberty cell is not the block's outline (25,164 um2
  for the top, against 55,927 um2). Take the outline from the LEF.
* The abstracts carry no antenna figures, so the shader core's antenna check
  sees no gate behind the unit's input pins.
* The constraint files take ``at_mean_arrival`` from sign-off's
  ``/opt/signoff/sdc.tcl`` to set the port budgets against the mean clock
  arrival. A flow that reads them needs that file, or the budgets written out
  against the mean arrival above.
* The IR drop figures are estimates, as said above.

Revision B
==========

Revision B is an ECO on revision A's routed top, described in the document
Load return and coalescing unit: revision B. It differs from A as follows.

* The 573 sector pins move to the west third of the south edge, on M5 and
  0.384 um deep as before, spread evenly from x = 1.0 to 99.9 um (a pitch of
  0.173 um). Their order is the mirror image of A's, so that each pin stays
  about as far from the sector port fence (x = 94.4 to 107.5 um) as in A.
* ``sret_*`` has 515 ps and ``wb_*`` 469 ps, as in section Port timing. Every
  other budget, driver and load, and the whole shift mode, are A's.
* Every signal net but the clock nets is routed again, and cells are only
  added. The clock tree keeps A's cells and wires, and the grid from V7 up is
  A's, so the supply pins, the bumps and the feed points are the same as A's.
* The partitions are A's, with A's views and GDS.

The sector pins run as follows, west to east in B. In A the same rows read
east to west, and ``clk`` and ``rst_n`` stand between ``sret_data[224]`` and
``sret_data[225]``. B's positions are those of its plan, and B's routed DEF in
``build/pnr/lrc_top_b`` has every one of them to 0.1 um. A's are read from A's
routed DEF.

.. list-table::
   :header-rows: 1

   * - Ports, west to east in B
     - Pins
     - Revision B, x in um
     - Revision A, x in um
   * - ``sret_data[511]`` to ``sret_data[0]``
     - 512
     - 1.1 to 89.3
     - 201.8 to 111.6
   * - ``sret_sectors[1]``, ``sret_sectors[0]``
     - 2
     - 89.5, 89.7
     - 111.4, 111.2
   * - ``sret_tag[5]`` to ``sret_tag[0]``
     - 6
     - 89.8 to 90.7
     - 111.1 to 110.2
   * - ``sret_valid``
     - 1
     - 90.9
     - 110.0
   * - ``sreq_credit``
     - 1
     - 91.1
     - 109.8
   * - ``sreq_tag[5]`` to ``sreq_tag[0]``
     - 6
     - 91.2 to 92.1
     - 109.7 to 108.8
   * - ``sreq_sectors[1]``, ``sreq_sectors[0]``
     - 2
     - 92.3, 92.4
     - 108.6, 108.5
   * - ``sreq_addr[41]`` to ``sreq_addr[0]``
     - 42
     - 92.6 to 99.7
     - 108.3 to 101.2
   * - ``sreq_valid``
     - 1
     - 99.9
     - 101.1

B is built into ``build/pnr/lrc_top_b`` by ``make revision-b``. Its views are
written there by the same stage as A's, from its own functional constraints,
and ``make handoff`` builds ``build/handoff/lrc_top_b`` with the rest
(``HANDOFF_REVISION_B=`` leaves it out). ``make views`` then
copies them to ``views/lrc_top_b.lef`` and ``views/lrc_top_b_CORNER.lib``, and
the cell in them is still ``lrc_top``.

``make handoff`` checks B's views as it checks A's (``check_views.txt`` in
its folder). The committed ``views/lrc_top_b.lef`` has 3,530 pins, as A's
has. The
``max_clock_tree_path`` of ``clk`` in ``views/lrc_top_b_slow.lib`` runs from
348.8 to 415.7 ps over the input slews, against A's 346.3 to 413.0 ps. B's flat
timing over both levels (``make flat-timing-b``, release 1.3's sign-off run)
gives +39.2 ps of setup and +11.2 ps of hold between registers, 76.2 ps of
skew and 393.7 ps of insertion delay at the slow corner. Its
sign-off run is recorded with A's in ``runs/signoff.csv``, and its limits file
is among the locked limits.
