===================================================
Load return and coalescing unit: specification
===================================================

The load return and coalescing unit sits in each of the 12 shader cores of the
laptop processor's integrated GPU. It takes a warp load of 32 lane addresses,
merges lanes that fall in the same 128-byte line into one line request, fetches
the 64-byte windows of those lines from the L1 return path as sector pairs in any
order, and writes each lane's element, aligned and extended, back to the register
file on a 1024-bit port. It runs on the core clock ``clk`` at 1.067 GHz (period
0.937 ns), one eighth of the LPDDR5X-8533 data rate, in ASAP7.

What the unit shows at its ports and registers is specified in the interface
specification, which also holds the element rules. This document explains how
the unit works, how it is built and how its sizes were chosen.

Levels
======

The unit is four identical hardened partitions and a top. Each partition serves
eight lanes. The top owns the line tracking, the memory ports and the line
buffer.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Own cells (estimate)
     - SRAMs
   * - Partition
     - ``lrc_part``
     - ``u_part0`` to ``u_part3``
     - 27,000
     - 3 metadata and 6 assembly, ``fakeregfile_32x46``
   * - Top
     - ``lrc_top``
     - 1
     - 19,000 at 32 lines
     - 8 line buffer, ``fakeregfile_64x64``

Partition k serves lanes 8k to 8k+7. The top parameter ``LINES`` is the number
of in-flight line entries. It is 32, and any value from 24 to 48 is accepted.
It sizes the line CAM, the line table and the scoreboard, and moves the top's
size more than anything else. Entry numbers are 6 bits, load slots 5 bits and
window slots 6 bits at any ``LINES``, and no interface width depends on it.

Function
========

A load passes through seven steps: accept, lane checks, coalescing, tracking,
request and return, merge and writeback. Each is described below for normal
operation first.

Accept
------

Each partition registers its lane slice (``ld_addr``, ``ld_size``,
``ld_signed`` and ``ld_mask`` of its eight lanes) at its north edge in each
cycle, whether or not a load is offered. The top decides the handshake from
``ld_valid`` and its own ``ld_ready`` register and tells the partitions one
cycle later with ``acc_valid``. We do it this way so that no pin drives a wide
enable in the cycle in which it arrives.

On ``acc_valid`` each partition pushes the slice register into its warp queue.
The queue holds two accepted warps (Q0 and Q1) in flops behind the current warp
C, the one being coalesced. At the push the partition computes each lane's fault
bit and the warp's first candidate line, because the top has no time to wait
for it when the warp moves up. The top lowers ``ld_ready`` early enough that
the queue never overflows, counting a load still in the ``acc_valid``
pipeline.

A warp takes one of 32 load slots when it becomes the current warp and gives it
back when its assembly row has been read. The slot numbers its metadata and
assembly rows. When a warp takes a slot, each partition writes the lane flops of
that slot: an active and a fault bit per lane, and a pending bit per lane and
window, cleared.

Lane checks
-----------

A lane is eligible for coalescing when it is active and not faulted. A lane is
faulted when its size code is 3 or its element runs past the end of its line.
It is not fetched, it returns zero and its ``wb_fault`` bit is set. An
inactive lane returns zero with no fault. The exact rules are in the interface
specification, section Element rules.

Coalescing and the leader loop
------------------------------

The top picks one leader line every two cycles and broadcasts it to all four
partitions (``lead_*``). The loop has exactly two register stages, and no
register sits at either boundary.

1. In the first cycle each partition compares the leader with the line of each
   unserved eligible lane of its current warp, marks the matches served, and
   registers its next candidate (the line of its lowest-numbered unserved lane),
   its queued warp's first candidate and the line sectors that its matches
   touch (``cand_*``, ``qcand_*`` and ``match_sectors``).
2. In the second cycle the top takes the candidate of the lowest-numbered
   partition that has one. When no partition has one, the current warp is done
   and the top advances to the queued warp (``lead_adv``), taking the queued
   candidate of the lowest-numbered partition as the leader. It registers the
   next leader at the end of this cycle.

For example, a fully coalesced 32-bit load with lane i at address
``0x4000 + 4*i`` has a single line. Its first leader matches all 32 lanes,
all four ``cand_valid`` fall, and two cycles later the top
advances to the next warp.

A leader is only broadcast when a line entry and two window slots can be
reserved for it, counting the leader still in tracking, and while the number of
lines in flight with that reservation does not exceed the in-flight cap. A
match therefore cannot be refused later. When the leader turns out to hit a
line already in flight, the part of the reservation that it does not use is
returned. A warp whose lanes are all inactive or faulted is advanced with
``lead_adv`` alone, without a leader.

Tracking
--------

In the cycle after the broadcast the top looks the leader up in its 32-entry
line CAM. A miss allocates an entry and marks a request for each sector that
the matches need. A hit marks only the sectors that are not yet requested. One
cycle later the entry number goes to the partitions (``meta_*``), which write
line entry, offset, size and sign of the matched lanes into the load's metadata
row with a lane mask, and set the lane's pending bit for each window that its
element touches. The top's scoreboard records, for each load slot, the sectors
of each entry that the load still waits for.

A window slot is released when all loads that need the window have merged it.
The window's requested and arrived state is cleared with it, and a later hit
therefore requests the window again. An entry is freed when both its windows are released
(a window that was never requested counts as released). Because entries are
freed as soon as their windows are merged, a load that touches more lines than
``LINES`` still completes. Its later leaders wait until entries free up.

Two ordering rules hold where tracking events meet. A hit in the cycle in which
a window arrives sees the arrival. A hit in the cycle in which an entry is
released keeps the entry. The messages and the pipeline of the tracking were
model-checked before its RTL was written, and the decisions that this took are
recorded in the section Line tracking protocol of the specification.

Request and return
------------------

Unsent requests are held as one bit per window slot and sector and are picked
round robin, one request per cycle while the credit count is above zero. A
request names the window (``sreq_addr``, address bits 47:6), the sectors of
the pair that it needs, and the window slot as ``sreq_tag``. The top keeps a
table from slot to entry and window. Because the unsent requests are bits and
not a queue, nothing can overflow while the memory side withholds credits.

The 64 window slots are the 64 rows of the line buffer. A slot is taken from a
free list when a window is first requested. At 32 lines each window has a
slot. Above 32 lines a leader can also wait for slots.

Returns arrive at up to one a cycle with no back-pressure and in any order.
Each is written into the line buffer row of its tag with a mask of the sectors
that ``sret_sectors`` marks and that are outstanding. Other sectors, including
those of requests made before a core reset, are dropped.

Merge
-----

A merge task is one load and one window whose sectors for that load have all
arrived. Tasks come from arrivals and from hits on windows already present. The
merge sequencer issues one task per cycle. The top reads the window from the
line buffer and broadcasts it with the task (``task_*`` and ``win_data``).

Each partition reads the load's metadata row and takes each lane that is
pending on this window and whose metadata names the task's entry. It steers the
bytes of each such lane through the byte crossbar, writes them into the load's
assembly row with a byte mask, and clears the lane's pending bit. The task that
carries an element's last byte also writes its sign or zero extension, and the
assembly row is therefore final when the load's last task has run.

Special cases follow from the pending bits.

* An element that straddles the two windows of its line is completed by two
  tasks, one for each window.
* A lane that was merged before its entry was freed and reused by the same load
  is not written again, because its pending bit is already clear. This is
  what keeps a load with more lines than ``LINES`` correct (see the review
  table in the design review).
* A task never reads a metadata row before the write of the leader that created
  it, because the top holds the first task of a leader until the metadata write
  has taken effect.

Writeback
---------

When a load's last task has been written, the top sends a read of its assembly
row (``rd_*``) and drives ``wb_valid`` and ``wb_tag`` in the cycle in which the
partitions drive their ``wb_data`` and ``wb_fault`` slices. Each partition
zeroes the lanes that are not active or are faulted and drives ``wb_fault``
from its lane flops. Loads retire in the order in which they complete. A load
with no task (all lanes inactive or faulted) is written back through the same
path, with all lanes zeroed. The slot is free for the next warp two cycles
after its read.

Path of a load
==============

The accept side runs as follows when the queue is empty and the current warp is
done. Cycle a is the one with the load at the pins.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Accept to metadata
   * - a
     - load at the pins, slice registered at each partition's north edge
   * - a+1
     - ``acc_valid``, warp pushed into the queue with its faults and first
       candidate
   * - a+2
     - top sees ``qcand_*``, picks the leader and reserves entry, slots and cap
   * - a+3
     - ``lead_adv`` and ``lead_valid``, warp takes its slot, lanes compared
   * - a+4
     - CAM lookup, entry allocated on a miss, requests marked unsent
   * - a+5
     - ``meta_valid``, metadata written and pending bits set
   * - a+6
     - earliest task for this leader, when its window is already present

The return side sets the latency of the unit. The row is from the return of
the load's last sector, with no other task or read in the way.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Return to writeback
   * - 0
     - ``sret_*`` at the pins, taken into the sector registers
   * - 1
     - line buffer write, scoreboard update, task selected
   * - 2
     - line buffer read address, task sent to the partitions
   * - 3
     - window registered at the top, metadata row read in each partition
   * - 4
     - window registered at each partition, lane selects registered
   * - 5
     - crossbar, output registered
   * - 6
     - assembly write, ``rd_valid`` sent
   * - 7
     - assembly read address
   * - 8
     - read data registered at the north edge
   * - 9
     - ``wb_*`` at the pins

Memories
========

All memories are two-port masked SRAMs of the kit, each used at its full size.
Each takes at most one read and one write per cycle.

.. list-table::
   :header-rows: 1

   * - Memory
     - Level
     - Row
     - Organisation
     - Macros
   * - Metadata
     - partition
     - load slot
     - 32 x 8 lanes x 17 bits
     - 3 x 32x46 (136 of 138 bits used)
   * - Assembly
     - partition
     - load slot
     - 32 x 8 lanes x 32 bits
     - 6 x 32x46 (256 of 276 bits used)
   * - Line buffer
     - top
     - window slot
     - 64 x 512 bits, sector-masked writes
     - 8 x 64x64, sector 0 in macros 0 to 3

The metadata is written once per leader and read once per task. The assembly is
written once per task and read once per load. The line buffer is written once
per return and read once per task. Lane l of a metadata row sits at bits
``17*l+16:17*l`` as ``{active, sign, size[1:0], offset[6:0], entry[5:0]}``, and
lane l of an assembly row at bits ``32*l+31:32*l``.

A read and a write of the same row at one edge return the old row. Our
wrappers' models behave so, and the pipeline relies on nothing else. The kit's
``fakeregfile`` Verilog models have the wrong ports, so each wrapper comes with
our own model of the two-port masked macro. The kit's Liberty for these macros
is characterized at the typical point only. Timing figures at SRAM pins at the
slow and fast corners are therefore estimates.

Partition interface
===================

Each signal from the top to a partition comes straight from a top register,
and each signal from a partition to the top straight from a partition
register. The leader loop follows the same rule, with its two register stages
being the top's leader register and the partition's candidate register.

.. list-table::
   :header-rows: 1
   :widths: 30 8 14 48

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's distribution register, registered
       once more inside
   * - ``cg_enable``
     - in
     - 1
     - clock gating enable (0 lets every gate pass the clock)
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - ``scan_mode`` drives the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - the partition's chains
   * - ``ld_addr``, ``ld_size``, ``ld_signed``, ``ld_mask``
     - in
     - 384, 16, 8, 8
     - lane slice, straight from the top's pins
   * - ``wb_data``, ``wb_fault``
     - out
     - 256, 8
     - writeback slice, straight to the top's pins
   * - ``acc_valid``
     - in
     - 1
     - push the slice register into the queue
   * - ``lead_valid``, ``lead_adv``
     - in
     - 1, 1
     - leader broadcast, advance to the queued warp
   * - ``lead_slot``, ``lead_line``
     - in
     - 5, 41
     - slot of the advancing warp, leader line
   * - ``cand_valid``, ``cand_line``
     - out
     - 1, 41
     - next candidate of the current warp
   * - ``qcand_valid``, ``qcand_line``
     - out
     - 1, 41
     - first candidate of the queued warp
   * - ``match_sectors``
     - out
     - 4
     - line sectors touched by the last leader's matches
   * - ``meta_valid``, ``meta_entry``
     - in
     - 1, 6
     - entry of the leader two cycles earlier
   * - ``task_valid``, ``task_load``, ``task_entry``, ``task_window``
     - in
     - 1, 5, 6, 1
     - merge task
   * - ``win_data``
     - in
     - 512
     - the task's window, two cycles after the task
   * - ``rd_valid``, ``rd_load``
     - in
     - 1, 5
     - assembly read for writeback

The partition's cycle timing follows. A cycle is named t, and "end of t" is the
rising edge that ends it.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Transfer
     - Top drives
     - Partition does
   * - Lane slice
     - the pins, each cycle
     - registers its slice at the end of each cycle
   * - Accept
     - ``acc_valid`` in t, for the pins of t-1
     - pushes the slice register into the queue at the end of t, with each
       lane's fault bit and the warp's first candidate
   * - Advance
     - ``lead_adv`` and ``lead_slot`` in t
     - at the end of t moves Q0 into C (its eligible lanes unserved), shifts
       the queue, and sets the slot's lane flops (active and fault from Q0,
       pending 0)
   * - Leader
     - ``lead_valid`` and ``lead_line`` in t
     - matches unserved lanes of C after the same cycle's advance, marks them
       served at the end of t, registers ``match_sectors`` (0 without a
       leader)
   * - Candidates
     -
     - registers ``cand_*`` and ``qcand_*`` at the end of each cycle from the
       state after that cycle's match, advance and push
   * - Metadata
     - ``meta_valid`` and ``meta_entry`` in t+2 for a leader of t
     - masked metadata write and pending bits, in effect by the end of t+3
   * - Task
     - ``task_*`` in c, ``win_data`` in c+2
     - merges lanes pending on ``task_window`` whose entry is ``task_entry``,
       assembly write in effect by the end of c+4, pending bits cleared
   * - Read
     - ``rd_valid`` and ``rd_load`` in r
     - reads the row (address in r+1), keeps the slot's active and fault bits
       by the end of r+1, drives ``wb_data`` and ``wb_fault`` from registers
       in r+3 (0 in cycles without a read)

The top keeps the following rules, which the partition relies on.

* ``lead_valid`` is never 1 in two cycles in a row, and neither is
  ``lead_adv``.
* The queue never overflows.
* The first task for a leader of cycle t comes in t+3 or later, and there is at
  most one task per cycle.
* ``rd_valid`` for a load comes in c+4 or later after its last task c, with
  ``wb_valid`` and ``wb_tag`` driven by the top in r+3.
* The slot is given to a new warp in r+2 or later.

Settings ring
=============

A daisy-chained register ring on its own clock ``ring_clk`` (100 MHz,
asynchronous) carries the unit enable, the clock-gating enable and the in-flight
cap. The ring stop sits at the top's east end and is the only logic on
``ring_clk``. It forwards or consumes each 16-bit word as the interface
specification, section Ring, describes. The word format and the register map
are:

.. include:: interface.rst
   :start-after: .. ring register map
   :end-before: .. end of ring register map

Settings crossing
-----------------

The ring stop holds the settings as a 10-bit bus (``unit_enable``,
``cg_enable`` and ``cap[7:0]``) and a toggle. It flips the toggle one ring cycle
after each write to register 0 or 1, in its first cycle after a ring reset, and
when the core asks for a resend. The core synchronizes the toggle with a
two-register synchronizer and captures the whole bus on each edge of the
synchronized toggle. It never samples the bus at any other time.

The bus is held for at least one ring cycle (10 ns) after a change, and the core
captures it about three core cycles (2.8 ns) after the toggle flips. The bus is
therefore stable around each capture. The bus paths from the ring stop to the
core's capture registers are constrained with a maximum delay of one core
period, datapath only, in place of a false path. That keeps their skew far
below the synchronizer's delay. This is the only timing exception of the
crossing.

At the end of a core reset the core raises a resend request, which reaches the
ring stop through a second synchronizer and is held until the core's first
capture. The core holds ``ld_ready`` at 0 until that capture and while
``unit_enable`` is 0. It clamps the captured cap to 1 at least and ``LINES`` at
most.

Resets
======

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins. The
core reset passes a two-register synchronizer at the top, then a distribution
register for the top's own logic and one for each partition's ``rst_n`` pin,
then one more register in each level, which resets all registers of that
level. All core registers of both levels therefore enter and leaves reset at
the same edge. The ring reset passes its own synchronizer and one local stage.
All registers use synchronous resets, because ASAP7 has no scan flop with an
asynchronous reset. The edge counts and each port's behaviour in reset are
given in the interface specification, section Reset.

No port takes a transfer while the logic behind it is in reset. The load port
holds ``ld_ready`` at 0, the writeback and request ports drive 0, and returns
and credits are ignored.

Core reset alone
----------------

All core registers of both levels are reset. Loads in flight, unsent requests,
credits and tracking state are lost. The SRAMs are not cleared, but
nothing refers to their old contents after reset. The ring keeps running. A
ring write during the core reset is held by the ring stop. At the end of the
core reset the core asks for a resend, captures the current settings and then
raises ``ld_ready``. Returns of requests made before the reset are dropped
because no sector is outstanding. The memory side must grant credits afresh
and must not let such a return arrive once it has granted the first new
credit, since the slot may by then carry a new request.

Ring reset alone
----------------

The ring stop's registers return to their reset values (unit enabled, clock
gating on, cap 0xFF), ``ring_out_valid`` stays 0 and ``ring_in`` is ignored. A
word in the stop during the reset is lost. In the stop's first cycle after the
reset it flips the toggle, and the core captures the reset values. The core
keeps running throughout. Settings that were programmed before are lost and
must be written again.

Scan and clock gating
=====================

All registers are scan flops. Chains hold at most 400 flops, never mix
clocks, and never end on a synchronizer's first stage, to keep a possibly
metastable value off ``scan_out``. A partition has 16 chains (up to 6,400
flops). The top has 24 chains of its own, 23 on ``clk`` (up to 9,200 flops)
and one, chain 87, on ``ring_clk``. Partition k's chains appear at the top as
chains 16k to 16k+15, and the top's scan ports are 88 bits wide. Chains are
stitched by location after the first global placement.

The ``shift`` mode runs both clocks at 10 ns with ``scan_en`` and
``scan_mode`` at 1. The ``func`` mode has both at 0.

Clock gates are the kit's ``ICGx1`` integrated clock gates behind our wrapper,
with ``scan_mode`` on their test enable, and all gated registers shift in test
mode. The gating enable ``cg_enable`` from ring register 0 makes all gates pass
the clock when it is 0. Gating changes nothing that is seen at the ports.

Throughput and latency
======================

A fully coalesced 32-bit load reads 128 bytes of one aligned line. It needs one
leader, two requests (one per window), two returns, two merge tasks and one
writeback.

.. list-table::
   :header-rows: 1

   * - Resource
     - Rate
     - Use per load
     - Cycles per load
   * - Leader loop
     - one leader per 2 cycles
     - 1
     - 2
   * - Sector request port
     - one per cycle
     - 2
     - 2
   * - Sector return port
     - one per cycle
     - 2
     - 2
   * - Merge sequencer and line buffer read
     - one per cycle
     - 2
     - 2
   * - Assembly write, read
     - one each per cycle
     - 2, 1
     - 2
   * - Load and writeback ports
     - one per cycle
     - 1
     - 1

Each stage therefore runs at one load per two cycles, and the leader loop, the
request and return ports and the merge sequencer are all fully used at that
rate. Any load that is not fully coalesced runs slower.

The pools of slots and entries must also last. By the pipeline, a line entry is
held for about the return latency L plus 12 cycles and a load slot for about
L plus 19 (both estimates). At one load per two cycles the pools need:

* load slots (L+19)/2, within 32 up to L = 45;
* line entries (L+12)/2, within ``LINES`` up to L = 52 at 32 lines, 36 at 24
  lines and beyond the slot bound at 48;
* window slots L+12, within 64 up to L = 52.

The 32 load slots bind first, and full rate holds to about 45 cycles of return
latency. The workload runs at 40 cycles and prints ``FIGURE cycles_per_load``
over its steady state, which the locked goal holds to 2.0. At 48 cycles the
slot bound gives about 32/(48+19) loads a cycle, 2.1 cycles per load, and a
bench run reports it.

The latency from the last needed sector at the pins to the writeback at the
pins is 9 cycles by the cycle table in Path of a load, against the bound of 12
that the register file's reserved slot sets. The three spare cycles can take
repeater registers if the layout needs them, without changing the design. The
workload prints ``FIGURE return_latency_cycles`` from isolated loads.

Sizes and margins
=================

These figures are estimates made before the first synthesis, which replaces
them.

Partition
---------

27,000 cells at ASAP7's mean cell size in logic of this kind (about 0.137 um2)
take about 3,700 um2. Utilization is counted as the standard cells' area (taps,
clock tree and repair buffers included, fill and decap not) over the core less
the macros. At 48% the cells need about 7,700 um2 of free core. The nine 32x46
macros are 6.08 x 16.8 um each, 920 um2 in all.

The width is set by the 680 pins of the north edge, 416 for the lane slice and
264 for the writeback slice. On every second M5 track (96 nm) they take 65 um,
and the M5 supply stripes take the rest of 75 um. The south edge carries 712
pins (136 of the leader loop, 539 of the other top signals and 37 of clock,
reset, settings and scan), which take 68 um at the same spacing. The height
then follows from the area: 8,850 um2 over 75 um is 118 um. That gives
3,700 / (8,850 - 920), or 47% utilization, which is the 48% target within the
accuracy of the cell estimate.

Die and channels
----------------

Four partitions of 75 um and three channels of at most 8 um make 324 um, and
with the core margins the die is about 330 um wide. Its height is 118 um of
partitions, a strip of about 5 um above them for the top's pin wires and port
buffers, and a band of about 55 um for the top, about 180 um in all. The band is 18,150 um2.
The line buffer takes 1,870 um2 of it, and the top's 19,000 cells about
2,600 um2. The band's size therefore comes from the line buffer, the window bus and pin
access, not from the top's cells.

Pins by edge
------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - North
     - 32 lane slices (1,664) and writeback slices (1,056) above their
       partitions, load and writeback control (19) over the centre channel
     - 2,739
   * - South
     - sector request (52) and return (521) in the centre third (revision B
       the west third), ``clk`` and ``rst_n`` at the centre
     - 575
   * - East
     - ring ports (34), ``ring_clk`` and ``ring_rst_n``, test ports (178)
       below the ring
     - 214
   * - West
     - none
     - 0

Partition port budgets
----------------------

The partitions are timed alone with budgets derived from the top's. The top's
budgets are 422 ps of external delay on inputs and on the sector request
outputs, 375 ps on the writeback outputs (469 ps in revision B) and 4 ns on the
ring, as the integration notes list in section Port timing. The registers of
both levels see the same clock insertion delay, and a budget at a partition pin
is therefore the top's budget plus the top's own part of the path, or a share of the
period for paths inside the unit. The usable period is 0.937 ns less 28 ps of
setup uncertainty, 909 ps.

.. list-table::
   :header-rows: 1
   :widths: 32 10 10 48

   * - Partition ports
     - Kind
     - Budget
     - Derivation
   * - ``ld_addr``, ``ld_size``, ``ld_signed``, ``ld_mask``
     - input
     - 0.462 ns
     - the top's 422 ps plus 40 ps for its port buffer and pin wire,
       leaving 447 ps to the slice register
   * - ``wb_data``, ``wb_fault``
     - output
     - 0.509 ns
     - revision B's 469 ps plus 40 ps, because one partition serves both
       revisions, leaving 400 ps from the register
   * - ``lead_*``
     - input
     - 0.250 ns
     - the top's leader register and up to 90 um of wire to the inner corner
       of partitions 0 and 3, leaving 659 ps for compare and priority
   * - ``cand_*``, ``qcand_*``, ``match_sectors``
     - output
     - 0.650 ns
     - the wire back and the top's select and reservation, leaving 259 ps for
       the partition's register and output buffer
   * - ``acc_valid``, ``meta_*``, ``task_*``, ``win_data``, ``rd_*``,
       ``rst_n``, ``cg_enable``
     - input
     - 0.550 ns
     - a top register and up to about 200 um of repeated wire, leaving 359 ps
       to a partition input register
   * - ``scan_*`` in the shift mode
     - both
     - 4.0 ns
     - as at the top

Flat timing across the levels checks that the split holds.

IR drop and power
-----------------

Static IR drop is limited to 3% per rail, and since the drops of the two levels
add, it is split as 2.5% for the top and 0.5% inside a partition. We
budget 1.6 mW per 64x64 and 0.7 mW per 32x46 macro. The eight line buffer
macros draw 12.8 mW in about 110 x 55 um, about 2.1 W/mm2, which makes the top's
share the hard one. Our estimate for the top is about 1.7% with each bump fed
over its pad's strap points, against about 3.6% with point feeds. The top is therefore
fed at the pads' strap points and its M8 and M9 straps are widened over the
line buffer. A partition's own drop is estimated near 0.2% (6.3 mW of macros).

Vt mix
------

LVT cells are the default. SLVT cells are placed only by synthesis and timing
repair, and are held to 28% of the cells at each level, about 7,500 in a
partition and 5,300 at the top. We expect them on the leader loop's compare
and select and in the crossbar.

Floorplan
=========

.. code-block:: text

      north: lane and writeback slices above their partitions,
             load and writeback control over the centre channel
   +---------+--+---------+--+---------+--+---------+
   | u_part0 |  | u_part1 |  | u_part2 |  | u_part3 |  118 um
   |   R0    |  |   R0    |  |   MY    |  |   MY    |
   +---------+--+---------+--+---------+--+---------+
   |           window bus on M6, east and west      |
   |                 CAM and leader                 |
   |            scoreboard, merge sequencer  ring   |   55 um
   |     |ports|   line buffer, 4 pairs      stop   |
   +----------------+----------------+--------------+
      west third       centre third     east third
      (B pins)         (A pins)

The four partitions sit in a row along the north edge, with channels of at most
8 um. Partitions 0 and 1 are placed R0 and partitions 2 and 3 mirrored (MY), so
that each partition's leader-loop pins sit at its south corner nearest the
centre line.

Inside a partition data flows from south to north. The window pins and
registers are at the south edge, then the crossbar as eight bit-slices (slice b
takes bit b of all 64 window bytes, so each slice's inputs arrive under it),
then the six assembly SRAMs in a row under a band of writeback registers at the
north edge. The lane queue, the comparators and the three metadata SRAMs sit by
the inner south corner.

The top's band holds the line buffer in four facing pairs north of the sector
pins, the CAM and leader logic under the centre channel, the scoreboard and the
merge sequencer between them, and the ring stop at the east end. The 512-bit
window bus runs east and west on M6 (M7 is vertical) over the partitions' south
edges, and partly in the top band on M4 and M6. The top's M6 supply straps are
interleaved through the bus to keep all partition stripes fed.

Partitions route on M1 to M5, with their supply pins on M5. The top routes on
M1 to M7, and M8 and M9 carry only power, fed from bumps in each rail at a
50 um pitch. A partition's own IR run is fed where the top's M6 straps cross
its M5 stripes, not along the whole stripe.

Clocking
========

The core clock enters at the south centre, and the top's tree reaches the
partitions' clock pins at the middle of their south edges. The targets are
100 ps of skew and at most 595 ps of insertion delay, measured to all
registers of both levels. The top's tree is built against each partition's
clock pin with the partition's own insertion delay (about 250 ps, an estimate)
as the pin's latency, so that registers of both levels land together. SRAM
clock pins may be clocked up to 50 ps early to cover the macros' hold time,
within the skew budget.

``ring_clk`` enters on the east edge and clocks only the ring stop. Its only
crossings into and out of the core are the toggle, the resend request and the
settings bus described in Settings crossing.

Revision B
==========

The L1 return path is moving for the next stepping, and both revisions ship.
Revision B moves the 573 sector pins to the west third of the south edge, with
the clock tree and all macro and partition placement frozen, at most 3% of
cells per level added or moved, new flops joining existing clock leaves and
scan chains, and RTL and latency unchanged. Its budgets are 515 ps on the
sector return inputs and 469 ps on the writeback outputs.

Revision A is built to take that move.

* The west third of the south edge holds no other pin.
* The sector port buffers and registers are placed and fixed at the boundary
  of the west and centre thirds, so the same cells reach either pin set within
  about 110 um, and B only reroutes. 3% of the top is about 570 cells, fewer
  than the 573 port buffers, so moving them would not fit.
* The top's horizontal routing in the band is kept below half its capacity.
* A's sector inputs and writeback outputs keep the slack that B's budgets take
  away, 93 ps and 94 ps.

Revision B is a script on revision A's routed database, proved equivalent to it
and signed off again. The pin move is tried on A's placed database early.

Verification
============

This specification and the reference model come before the RTL. The
self-checking testbench is written from them by someone other than the RTL's
author, and its sustained workload measures the throughput and gives the
activity for power. The tracking protocol is model-checked as described in the
section Line tracking protocol of the specification. Each finding of the
design review has a test or run, listed in the design review.
