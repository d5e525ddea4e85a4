============================================================
Load return and coalescing unit: revision B
============================================================

Revision B is revision A with its 573 sector request and return pins on the
west third of the south edge instead of the centre third. The RTL, the
synthesized netlist, the four partitions and every placed cell of revision A
stay as they are. B is made by an ECO on revision A's routed top
(``build/pnr/lrc_top/final.odb``): the pins move, the signal nets are routed
again, cells are added, and revision A's hold padding on the sector return
paths is sized down in place where the move left hold to spare; no cell is
moved or removed. ``make revision-b``
builds it into ``build/pnr/lrc_top_b``, up to the merged GDS, and
``make eq-revision-b`` proves it equal to revision A.

Budgets
=======

B's budgets differ from A's on two groups of ports. Every other budget, the
drivers, the loads and the shift mode are revision A's, as listed in the
integration notes, section Port timing.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Revision A
     - Revision B
   * - ``sret_*``
     - input
     - 422 ps
     - 515 ps
   * - ``wb_*``
     - output
     - 375 ps
     - 469 ps

The constraints are ``constraints/lrc_top_b_func.sdc`` and
``constraints/lrc_top_b_shift.sdc``. The shift mode's file differs from A's
only in its title, because every port has 4 ns there in both revisions. B's
limits (``signoff/lrc_top_b.limits.toml``) are A's locked limits with these two
budgets, and B has its own sign-off configuration, ``signoff/lrc_top_b.toml``.

B's budgets take 93 ps from A's sector return paths and 94 ps from its
writeback paths. A's layout must leave that slack, and more on the return
paths, since the move itself costs some of it (see Timing below). The layout
flow therefore repairs revision A against B's budgets on these ports, with
30 ps more on the sector return (545 ps), while sign-off times A at its own.
On its extracted routes A is repaired to 25 ps of setup against those
budgets. The move then took up to 44 ps from sector return paths that carry
A's hold padding, so B's ECO sizes that padding down where its longer wires
left hold to spare (design review, finding 25).

Pins
====

The sector pins stand on M5, 0.384 um deep, spread evenly from x = 1.0 um to
99.9 um, a third of the 302.8 um die less 1 um at each end. That is a pitch of
0.173 um, one pin for every 3.6 M5 tracks. ``clk`` and ``rst_n`` stay at the
centre of the south edge, and no other pin moves.

The order is the mirror image of revision A's. The sector port fence stands
on the boundary of the west and centre thirds (x = 94.4 to 107.5 um), so each
pin is about as far from the fence in B as it was in A, and each port's wire
has about the same length. A's order, kept as it was, would put the sector
request pins and the return's valid, tag and sector pins 83 to 93 um from the
fence instead of within 5 um. The return's control pins have logic ahead of
their registers, and on the layout from A's order the worst of them
(``sret_tag[5]``) missed setup by 18.7 ps after repair.

.. list-table::
   :header-rows: 1

   * - Ports, west to east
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

In revision A the rows above read east to west, and ``clk`` and ``rst_n``
stand between ``sret_data[224]`` and ``sret_data[225]``.

Changes to the layout
=====================

Cells
-----

No cell of revision A is moved or removed. Every cell of A is locked in place
and marked dont_touch while the repairs run, and the clock nets are marked
dont_touch with them, so that a repair can only add buffers and hold cells,
and none in the clock tree. The new cells are legalized into the free sites
around A's cells, and the flow stops if any of them is a register. Two
repairs add cells:

* after global routing, the repair of slew, capacitance and fanout on the new
  routes;
* after detailed routing, the repair of setup, hold and slew on the extracted
  routes, once with the scan controls free and once in the functional mode,
  where setup is repaired to 25 ps.

Between them, A's own hold cells and port buffers on a sector return path
whose setup falls short of 25 ps are sized down, each in its own place, to a
buffer or hold cell no wider than itself, where the path keeps 20 ps of hold
at the fast corner (``size_return_padding`` in
``flow/lrc_top/revision_b_setup.tcl``). A's hold repair padded those paths for
A's pins; B's longer wires from the west third add delay at every corner, so
part of the padding is no longer needed, and with A's cells only held the
repair on the extracted routes reached -1.0 ps by sign-off's timing on
``sret_data[489]``. The resized cells are listed in
``build/pnr/lrc_top_b/reports/2_buffer_sized.txt`` and count against the 3%.

Nets
----

Every signal net except those of the clock tree is routed again, on M2
to M7 with revision A's layer adjustments (25% of each layer's tracks kept
back, 10% on M6). The clock nets keep revision A's wires, so the clock tree is
A's in cells and in wires.

The sector wires leave their pins on M5 and run east to the fence, mostly over
the west line buffer pairs. M1 to M4 are blocked over the macros, so there
they run on M6, and they turn down into the fence's cells in the 2 um between
the last west macro's halo and the fence, or above the macros. On the first
build of A (see Timing), the 573 port nets took 50.8 mm of wire in B.

.. list-table::
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Share of the sector port nets' wire
     - 8.5%
     - 3.3%
     - 18.2%
     - 18.5%
     - 37.5%
     - 14.1%

We first routed only the 573 sector nets and kept every other wire of A. The
detailed route then ended with 178 violations, all between x = 80 and 95 um,
where all the sector wires turn into the fence, and a second call ended with
282. Routed from scratch around the kept clock nets, the same layout closed
with no violation in 80 seconds.

Fill
----

Revision A's rows are full of fill, so the fill is taken out before the
repairs and put back afterwards under revision A's names, wherever no new cell
stands. The gaps beside the new cells get fill of their own (``ECO_FILLER_*``).
Only the fill under the new cells changes, which keeps B's DEF close to A's.
Sign-off's frozen check does not count fill.

Counting the 3%
===============

At most 3% of the cells of each level may be added or moved. We count every
cell that B adds, removes, resizes or moves against revision A's placed cells
at the same level, as sign-off counts them in its figures ``cells_added``,
``cells_removed``, ``cells_resized``, ``cells_moved`` and ``placed_cells``.
Fill, decap, taps, macros and partitions are left out. For example, the top of
revision A repaired at its own budgets has 50,811 placed cells, so B may
change 1,524 of them. The partition has 24,149 and B changes none, since it
uses A's partition files.

The goal ``changed_cells_pct`` in B's sign-off configuration holds the top to
3%. It takes revision A's count as B's placed cells less those added and plus
those removed. The finishing stage of the flow makes the same count against
the list of A's cells that the first stage writes, and fails above 3%.

What stays frozen
=================

.. list-table::
   :header-rows: 1

   * - Item
     - How it is checked
   * - Clock tree: cells, places and sinks
     - sign-off's frozen check (``clock_tree``), and the finishing stage, which
       fails on an added register; the clock nets keep A's wires
   * - Macro and partition placement, and every other cell of A
     - frozen check (``placement``, ``outline``), the goal
       ``changed_cells_pct`` and the flow's own count
   * - Ports and logic
     - frozen check (``ports``, ``logic``), and the equivalence of B's routed
       netlist with A's
   * - Supply grid above the signal layers
     - frozen check (``layers``: V7, M8, V8 and M9)
   * - Pins other than the sector pins, and the sector pins' order
     - the pin stage, which fails if any other pin's shapes differ from A's or
       a sector pin is out of order or outside the west third
   * - Partitions
     - B's configuration names A's partition files, and sign-off's levels
       check needs the partition's own run on that GDS
   * - RTL
     - B's files are A's synthesized netlist and RTL, checked by sign-off's
       equiv and rtl checks, and the lock

Sign-off's ``pins`` and ``pin_order`` items are left out of ``[frozen]``,
because the sector pins move and ``clk`` and ``rst_n`` change their rank among
the south edge's pins. The pin stage checks instead what they would.

Scan chains and clock leaves
============================

B adds no register, so no chain and no clock leaf changes. The equivalence
check compares B's routed netlist with A's register by register with the scan
controls free, so a chain that the ECO broke or reordered fails there. A copy
of B's netlist with two scan inputs swapped fails as it should.

If a register were ever needed, say as a repeater stage, it would take its
clock from the nearest free-running leaf net of A's tree, as the clock tree
stage hangs each SRAM on a leaf, and never from a new branch. It would be
stitched into an existing chain of its clock, between the two flops of that
chain nearest to it, with the chain kept under 400 flops and off a
synchronizer's first stage, and the chain report would be written again.
``[frozen]`` would then list the register under ``except``, with its reason,
since the clock tree check counts an added sink. The RTL and the latency are
fixed for B, which rules out such a register in practice.

Partitions
==========

The partitions are unchanged, and B keeps every view that A's top uses.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/pnr/lrc_part``
   * - Abstract
     - ``lrc_part.lef``
   * - Timing, slow, typical and fast
     - ``lrc_part_slow.lib``, ``lrc_part_typical.lib``, ``lrc_part_fast.lib``
   * - Layout
     - ``final.gds``
   * - Netlist and parasitics
     - ``final.v``, ``final.spef``

B's stages depend on these files and on A's routed top through make, so a
rebuilt partition rebuilds A's top and then B. The partition's writeback
budget already starts from B's 469 ps (specification, section Partition port
budgets).

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Script in ``flow/lrc_top``
     - Work
   * - ``1_pins``
     - ``revision_b_pins.tcl``
     - times A's routed top with B's budgets, writes the list of A's cells
       (``start_cells.txt``), moves the sector pins and checks every pin
   * - ``2_buffer``
     - ``revision_b_buffer.tcl``
     - takes out the fill, clears every signal wire but the clock nets',
       routes globally and repairs slew, capacitance and fanout
   * - ``3_route``
     - ``revision_b_route.tcl``
     - routes in detail, then repairs setup, hold and slew on the extracted
       routes
   * - ``final``
     - ``revision_b_finish.tcl``
     - puts A's fill back, checks rows, antennas and DRC, writes the
       database, DEF and netlist, extracts, reports and counts the changes
   * - ``final.gds``
     - ``flow/merge_gds.py``
     - merges the cells' and the partition's GDS as for revision A

``revision_b_setup.tcl`` holds the procedures that the stages share. The
stages are in ``flow/revision_b.mk``, and their reports in
``build/pnr/lrc_top_b/reports`` (``1_pins_before.rpt``, ``final_ports.rpt``,
``revision_b.rpt``).

Timing
======

The flow times each stage in its own sessions, with the kit's extraction
rules, setup at the slow corner and hold at the fast one. We ran the ECO on
three builds of revision A: one repaired at A's own budgets, and two repaired
against B's budgets on the sector return and writeback ports, as the flow now
builds A. The table gives the first and the latest. "Before" is A's routed
top timed with B's budgets, and "after" is B, routed and repaired. Slacks are
in ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - A at its budgets, before
     - After
     - A at B's budgets, before
     - After
   * - ``sret_*``, setup
     - -10.4
     - 1.7
     - 34.1
     - 26.0
   * - ``sret_*``, hold
     - 20.7
     - 22.2
     - 25.1
     - 23.0
   * - ``sreq_credit``, setup
     - 173.0
     - 168.1
     - 258.5
     - 259.1
   * - ``sreq_*`` outputs, setup
     - 196.0
     - 164.6
     - 228.8
     - 212.2
   * - ``wb_*``, setup
     - 156.2
     - 156.1
     - 164.2
     - 164.3
   * - ``wb_*``, hold
     - 39.3
     - 39.2
     - 34.3
     - 34.9
   * - Whole top, setup and hold
     -
     - 1.7, 12.9
     -
     - 26.0, 11.0
   * - Cells added, DRC violations
     -
     - 60, 0
     -
     - 97, 0

On the first build the worst sector path runs from ``sret_tag[1]`` through
four hold cells (157 ps) that A's hold repair put ahead of the port buffer at
A's 422 ps budget, to ``u_line_table.return_lower[4]``. It misses by 10.4 ps
before any pin moves. After the move the whole top read -46.2 ps at global
route, before the timing repair, and the repair on the extracted routes brought
the sector return to +1.7 ps. Repaired against B's budgets, A starts with
slack on that path, and the move costs B 8 ps of it on the latest build. On the
middle build, which had only 1.6 ps before the move, B ended with 12.3 ps, and
with the pins in A's own order it ended at -18.7 ps on ``sret_tag[5]``, whose
register is clocked 47 ps ahead of the mean.

B's routed netlist is equal to A's on all three builds, register by register with
the scan controls free (``make eq-revision-b``). On the first build sign-off's
frozen, placement and goals checks passed for the frozen items and
``changed_cells_pct`` (0.12%), with 60 cells added and 24,671 nets rerouted by
its count. Its early run passed the lock, sdc, constrained and exceptions
checks on B's constraints. The slacks in the table are the flow's figures;
sign-off's timing of those builds was not run.

On the layouts of release 1.3, the unchanged ECO adds 128 cells and sizes
three of A's port buffers on the sector return paths (0.29% of A's 45,487).
The flow reads B at +39.0 ps of setup and +11.6 ps of hold, with 58.2 ps left
on the sector return paths, and sign-off's slack check reads +44.3 ps and
+12.9 ps. The whole sign-off runs of both revisions are recorded in
``runs/signoff.csv`` and the run record "Release 1.3"; the ECO's figures on
earlier releases are in the run record "Revision B: the ECO on the routed
top" and in each release's run record.

Open items
==========

* B's margin rests on A being built against B's budgets, 30 ps more on the
  sector return, and on sizing A's padding: A repaired at its own budgets left
  B only 1.7 ps on the sector return.
