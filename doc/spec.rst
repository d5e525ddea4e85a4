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
     - Cells at first synthesis
     - SRAMs
   * - Partition
     - ``lrc_part``
     - ``u_part0`` to ``u_part3``
     - 18,584, of which 4,409 registers
     - 3 metadata and 6 assembly, ``fakeregfile_32x46``
   * - Top
     - ``lrc_top``
     - 1
     - 33,808 at 48 lines, 30,473 at 32 (macros and partitions counted as one
       cell each)
     - 8 line buffer, ``fakeregfile_64x64``

Partition k serves lanes 8k to 8k+7. The top parameter ``LINES`` is the number
of in-flight line entries. It is 48, and any value from 24 to 48 is accepted.
It sizes the line CAM and the entry state of the line table, and moves the
top's size more than anything else. Entry numbers are 6 bits, load slots 5 bits
and window slots 6 bits at any ``LINES``, and no interface width depends on it.
Section Sizes and margins gives the reason for 48.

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

The leader line register has one copy for each partition, so that each copy
can stand near its partition's pins. The CAM reads the first copy.

For example, a fully coalesced 32-bit load with lane i at address
``0x4000 + 4*i`` has a single line. Its first leader matches all 32 lanes,
all four ``cand_valid`` fall, and two cycles later the top
advances to the next warp.

A leader is only broadcast when a line entry and two window slots can be
reserved for it, counting a leader still in tracking, and while the number of
lines in flight with that reservation does not exceed the in-flight cap. A
match therefore cannot be refused later. When the leader turns out to hit a
line already in flight, the part of the reservation that it does not use is
returned. A warp whose lanes are all inactive or faulted is advanced with
``lead_adv`` alone, without a leader.

Tracking
--------

A leader broadcast in cycle t is compared with every entry of the line CAM in
the same cycle, straight from the leader register, and the hit is registered.
In t+1 a hit names its entry, and a miss takes the lowest free entry and writes
its line into it. The entry number goes to the partitions in t+2 (``meta_*``),
which write line entry, offset, size and sign of the matched lanes into the
load's metadata row with a lane mask, and set each matched lane's pending bit
for each window that its element touches. The write is in effect by the end of
t+3.

In t+2 the line table also takes the windows that the matches need, from the
``match_sectors`` of the four partitions. A needed window that holds no window
slot takes one, window 0 the lowest free slot and window 1 the highest, so the
two windows of one leader never share a slot. Needed sectors that are not yet
requested on the slot are marked requested and unsent. The scoreboard sets the
load's bit in the row of each needed slot at the end of t+3.

The scoreboard holds one bit per window slot and load slot, 64 rows of 32. It
records which loads still have to merge each window, not which sectors each of
them needs. A window is complete when every sector requested on its slot has
arrived, and only then are tasks made from its row. A load that needs only
sector 0 of a window therefore also waits for sector 1 when another load has
requested it. The outcome at the ports is the same, because the writeback
order is free, and the load waits at most for the window's other sector.

A window slot is released in the cycle after its last task is sent, and the
window's requested and arrived bits are cleared with it. The last task is the
one that leaves the slot's row empty, counting a load that a leader adds to the
row in the task's cycle or the cycle before. A later hit therefore requests the
window again. An entry is freed in the same cycle as its last held window,
unless a leader in tracking holds it. Because entries are freed as soon as
their windows are merged, a load that touches more lines than ``LINES`` still
completes. Its later leaders wait until entries free up.

Two ordering rules hold where tracking events meet. A hit in the cycle in which
a window arrives sees the arrival, because tasks are made from the window's
state in every cycle and never at the hit. A hit in the cycle in which an entry
is released keeps the entry. The CAM sets it valid again, and the windows that
the hit needs take new slots and are requested again. The tracking was
model-checked before its RTL was written, with a finer scoreboard than the one
built. Section Line tracking protocol gives the models and how the RTL differs
from them.

Request and return
------------------

Unsent requests are held as one bit per window slot and sector. While the credit
count is above zero, one slot with unsent sectors is picked each cycle, round
robin, and all its unsent sectors go out as one request. The slot's window is
read with the pick and its line from the CAM in the next cycle, and the request
is at the pins three cycles after the pick. It names the window (``sreq_addr``,
address bits 47:6), its sectors and the window slot as ``sreq_tag``. Because the
unsent requests are bits and not a queue, nothing can overflow while the memory
side withholds credits.

``sreq_credit`` is registered at the port before it is counted. A credit at the
pins in cycle t can therefore be spent by a pick in t+2, whose request is at the
pins in t+5.

The 64 window slots are the 64 rows of the line buffer. Above 32 lines the
windows of the entries can outnumber the slots, and a leader then also waits
for two free slots.

Returns arrive at up to one a cycle with no back-pressure and in any order.
Each is registered at the port and written in the next cycle into the line
buffer row of its tag, with a mask of the sectors that ``sret_sectors`` marks
and that are outstanding (requested, sent and not yet arrived). A sector counts
as sent from the cycle in which its request is at the pins. Other sectors,
including those of requests made before a core reset, are dropped.

Merge
-----

A merge task is one load and one window slot. The merge sequencer issues one
task per cycle. It drains one complete scoreboard row at a time, lowest load
first, and picks the next complete row round robin a cycle ahead, so a change of
row costs no cycle. A load added to a row while it is drained waits for the row
to come round again. When no row is waiting, a return that completes its window
starts that window's row in the cycle of its line buffer write, which keeps the
return-to-task path at two cycles. A task clears its scoreboard bit at the end
of its cycle. The top reads the window from the line buffer and broadcasts it
two cycles after the task (``task_*``, then ``win_data``).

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
* The pending bits are sampled at the edge that reads the metadata row, before
  that edge's own updates. A later leader of the same load may write one of its
  lanes at that very edge. The read then returns the old row, whose lane can
  still name the task's entry and window from the slot's previous load, but
  the lane's pending bit is sampled as 0 and the lane is left alone. It is
  merged by its own line's task, which reads the new row.
* A task never reads a metadata row before the write of the leader that created
  it. The scoreboard takes the leader's bits at the end of t+3, the edge at
  which the metadata write takes effect, so the first task of a leader comes in
  t+5 at the earliest (a return that completes its window written in t+4), and
  in t+7 when the window has already arrived.

Writeback
---------

A load is ready when its warp has no leader left and no scoreboard row holds
it. The top then sends a read of its assembly row (``rd_*``), four cycles after
its last task at the earliest, and drives ``wb_valid`` and ``wb_tag`` three
cycles after the read, in the cycle in which the partitions drive their
``wb_data`` and ``wb_fault`` slices. Each partition zeroes the lanes that are
not active or are faulted and drives ``wb_fault`` from its lane flops. Loads
retire in the order in which they become ready. A load with no task (all lanes
inactive or faulted) is written back through the same path, with all lanes
zeroed. The slot is free for the next warp two cycles after its read.

Path of a load
==============

The accept side runs as follows when the queue is empty, the current warp is
done and credits are waiting. Cycle a is the one with the load at the pins.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Accept to request
   * - a
     - load at the pins, slice registered at each partition's north edge
   * - a+1
     - ``acc_valid``, warp pushed into the queue with its faults and first
       candidate
   * - a+2
     - top sees ``qcand_*``, picks the leader and reserves entry, slots and cap
   * - a+3
     - ``lead_adv`` and ``lead_valid``, warp takes its slot, lanes compared in
       the partitions and the line in the CAM
   * - a+4
     - entry found, or allocated on a miss
   * - a+5
     - ``meta_valid``, window slots taken and sectors marked unsent
   * - a+6
     - metadata, pending bits and scoreboard written at the end of the cycle,
       first request picked
   * - a+9
     - first ``sreq_*`` at the pins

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
     - line buffer write, arrived bits set, task selected from the slot's row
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
* The first task for a leader of cycle t comes in t+3 or later (t+5 in this
  top, see Merge), and there is at most one task per cycle.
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
in each ring cycle in which it sees the core's resend request. The core
synchronizes the toggle with a
two-register synchronizer and captures the whole bus on each edge of the
synchronized toggle. It never samples the bus at any other time. The
synchronizer and the register that holds the last toggle value seen are left
out of the core reset and keep following the toggle during it. A toggle that
the ring left at 1 is therefore not taken for an edge when a core reset ends,
and the first capture after the reset waits for a real change (the answer to
the resend request, or a write).

The bus is held for at least one ring cycle (10 ns) after a change, and the core
captures it about three core cycles (2.8 ns) after the toggle flips. The bus is
therefore stable around each capture. Every path from ``ring_clk`` to ``clk``,
toggle and bus alike, is bounded by one core period without clock latency in
place of a false path, and hold is not checked between the two clocks. That
keeps the bus's skew far below the synchronizer's delay. The resend request
from the core to the ring stop is bounded the same way.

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
level. All core registers of both levels therefore enter and leave reset at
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
metastable value off ``scan_out``. A partition has 16 chains, of 236 to 302
flops in the routed partition. The top has 24 chains of its own, 23 on ``clk``
(up to 344 flops each) and one, chain 87, on ``ring_clk`` (35 flops).
Partition k's chains appear at the top as chains 16k to 16k+15, and the top's
scan ports are 88 bits wide. Chains are stitched by location after the first
global placement, so the RTL ties every own ``scan_out`` bit to 0. Once the
clock tree is built, the flops of each clock are grouped by clock gate and by
leaf of the tree, and the chains are stitched again group after group, so that
few shift paths cross from one leaf to another and need hold buffers.

The top gates both ends of the partitions' chains with ``scan_mode``
(``scan_in[63:0]`` on the way in, ``scan_out[63:0]`` on the way out). In
functional mode no path then runs across the die between the east-edge scan
pins and the partitions, and ``scan_out[63:0]`` reads 0. The top's own chains
(bits 64 to 87) are gated the same way at their ends. The stitching puts an
AND gate with ``scan_mode`` between each chain's last flop and its port buffer,
so all 88 scan outputs read 0 in functional mode, which is also what the RTL's
tie-off of the own bits gives.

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

The pools of slots and entries must also last. Let L be the return latency,
from a request at the pins to its return at the pins. By the cycle tables in
Path of a load, a load slot is held for about L+16 cycles (from the pick of its
first leader to two cycles after its read), a line entry for about L+9 and a
window slot for about L+8. At one load per two cycles the pools need:

* load slots (L+16)/2, within 32 up to L = 48;
* window slots L+8, within 64 up to L = 56;
* line entries (L+9)/2, within ``LINES`` up to L = 87 at 48 lines, 55 at 32
  lines and 39 at 24 lines.

At 48 lines the 32 load slots bind first, and full rate holds to about 48
cycles of return latency. The ``workload`` run streams fully coalesced loads at
40 cycles and prints ``FIGURE cycles_per_load`` over its steady state, which the
locked goal holds to 2.0. It measured 2.0, and the ``latency48`` run measured
2.0 at 48 cycles. At 24 lines the entries would bind at about 39 cycles.

The latency from the return of a load's last sector at the pins to its
writeback at the pins is 9 cycles by the cycle table in Path of a load, against
the bound of 12 that the register file's reserved slot sets. The last sector
is the last one requested on the load's windows, which may be one that only
another load needs. The three spare cycles can take repeater registers if the
layout needs them, without changing the design. The ``workload`` run prints
``FIGURE return_latency_cycles`` from isolated loads, and measured 9.

.. include:: protocol.rst

Sizes and margins
=================

The plan sized the unit from estimates of 27,000 cells for a partition and
19,000 for the top at 32 lines, 127,000 in all. The first synthesis gave the
figures in the table of section Levels, about 105,000 cells at 32 lines. We set
``LINES`` to 48, the top of the accepted range, because that brings the total
nearest the plan: about 108,000 cells, 15% under it. No function was padded or
cut to get there.

As placed, the unit has 137,103 cells (4 x 22,904 + 45,487), 8.0% over the
estimate of about 127,000, and we plan with about 138,000 from here on. The
layout adds 28,500 cells to the synthesized 108,600. Hold repair at the fast
corner adds 10,100 of them, most of them on register data, on the SRAMs' inputs
(50 ps of hold time) and at the partitions' pins, and 600 on scan inputs. Setup
repair adds 7,600, port buffers 9,000, which sign-off's electrical check needs
at every port, the clock trees 1,400, slew and load repair 1,400 and tie cells
100. Release 1.0 placed 152,542 cells. Its chains were ordered before the clock
tree existed, which padded 8,800 scan inputs, it padded hold to 10 ps on wires
whose clock estimate ran late, and it gave every constant pin its own tie cell.
The run record on cells by origin gives each level's count.

Partition
---------

The flow derives the partition's size from its pins and its cells. The south
edge carries 712 pins (136 of the leader loop, 539 of the other top signals and
37 of clock, reset, settings and scan), and the north edge 680 (416 for the
lane slice and 264 for the writeback slice). At one pin on every second M5 track
(96 nm) and 1 um clear at each corner, the south edge sets the width to
70.4 um.

The height gives 48% utilization, counted as the standard cells' area (taps,
clock tree and repair buffers included, fill and decap not) over the core less
the macros. The cells take 3,156 um2 after the scan swap, with 10% more allowed
for the clock tree and repair, and the nine 32x46 macros take 919 um2, which
makes the partition 70.4 x 123.1 um. The routed partition has 3,561 um2 of
cells, 47.7% by that count, within one point of the target, so the outline
stays.

Die and channels
----------------

Four partitions of 70.4 um, channels of 4.3, 7.9 and 4.3 um (the centre one
takes the north handshake pins down to the band) and 2.2 um at each side make
the die 302.8 um wide. Its height is 123.1 um of partitions, a strip of 5.4 um
above them for the top's pin wires and port buffers, and a band of 56.2 um for
the top, 184.7 um in all. The band's height comes from the 512-bit window bus,
which on M4 at 45% of the tracks takes 512 x 48 nm / 0.45 = 54.6 um, rounded up
to whole rows.

The band is about 17,000 um2. The line buffer takes 1,870 um2 of it, and the
routed top has 6,577 um2 of cells. The band's size therefore comes from the
line buffer, the window bus and pin access, not from the top's cells.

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

Repair margins
--------------

Setup is repaired on the top's global routes to 30 ps and on its extracted
routes to 25 ps, because revision B's pin move takes up to 44 ps from the
sector return paths and its ECO can only add and resize cells. The partition
repairs setup to 0 ps on its extracted routes, where sign-off read its worst
path 3.5 ps better than the flow in release 1.0.

Hold is repaired to 0 ps on the clock tree's estimated wires and on the global
routes, whose clock estimate ran up to 53 ps later than the extracted clock,
and then on the extracted routes to 5 ps in the partition and 10 ps at the
top. Sign-off read the worst hold path of release 1.0 within 0.6 ps of the flow
at both levels, and one input port's hold path at the top 5.9 ps apart, which
the top's larger margin covers.

Partition port budgets
----------------------

The partitions are timed alone with budgets derived from the top's, which the
integration notes list in section Port timing. Each budget is the time spent
outside the partition, from the mean clock arrival at its registers, in the
functional mode with 28 ps of setup uncertainty. Minimum delays are 0, and
every port is driven and loaded as at the top. The split follows four rules.

* Lane and writeback slices use top pins straight above the partition. The
  partition takes the top's budget plus 50 ps for the top's port buffer, a few
  microns of wire and the offset between the two levels' mean clock arrivals.
  The writeback starts from revision B's 469 ps, not A's 375 ps, because the
  partition is frozen for revision B.
* Between a top register and a partition register, the level that launches
  gets a quarter of the period (234 ps) and the level that captures the rest
  (703 ps).
* Inputs that the partition registers at its edge are broadcast by the top
  along the whole row, so the top keeps half the period for them (469 ps).
* Scan ports reach the top's east edge across the die, so they get the top's
  422 ps plus a quarter period. In the shift mode every port gets the top's
  4 ns plus up to 500 ps of top wiring.

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 12 26

   * - Partition ports
     - Kind
     - Budget
     - Left inside
     - Rule
   * - ``ld_addr``, ``ld_size``, ``ld_signed``, ``ld_mask``
     - input
     - 472 ps
     - 437 ps
     - slice, 422 + 50
   * - ``wb_data``, ``wb_fault``
     - output
     - 519 ps
     - 390 ps
     - slice, 469 + 50
   * - ``acc_valid``, ``lead_valid``, ``lead_adv``, ``lead_slot``,
       ``lead_line``
     - input
     - 234 ps
     - 675 ps
     - top launches
   * - ``cand_*``, ``qcand_*``, ``match_sectors``
     - output
     - 703 ps
     - 206 ps
     - top captures
   * - ``meta_*``, ``task_*``, ``win_data``, ``rd_*``, ``cg_enable``,
       ``rst_n``
     - input
     - 469 ps
     - 440 ps
     - broadcast
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - both
     - 656 ps
     - 253 ps
     - scan, 422 + 234
   * - every port in the shift mode
     - both
     - 4.5 ns
     -
     - shift, 4 ns + 0.5 ns

In the leader loop the partition thus has 675 ps for the eight 41-bit compares,
the lowest-lane pick and the candidate select, and the top has 703 ps for the
wire back, the pick of the lowest partition and the reservation. Flat timing
across the levels checks that the split holds.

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

Both sign-off runs count the register files at their Liberty's own power on the
workload, with nothing added, and the target checks hold each macro's power at
or above the budget above. The two runs are fed so that every segment from bump
to cell is counted in exactly one of them.

* The top is fed at its bumps. Each rail has a bump every 50 um in both
  directions, in rows centred on the die, one column over each regular M9
  strap of the rail, 24 bumps a rail. A bump's 16 um pad feeds its strap at
  points every 2 um under the pad. The partitions draw their current at their
  supply pins.
* A partition is fed only where the top's M6 straps cross its M5 stripes. Its
  supply pins are drawn there and nowhere else, since the top's run draws a
  pin's current at the middle of the pin. There is one M6 pair every 10.8 um,
  with the VSS strap centred 5.4 um above the partition's lower edge, and one
  more pair 7.2 um above the last, near the north edge.

The feed points are generated from the routed DEFs by ``make power-sources``
into ``signoff/lrc_part.sources.toml`` and ``signoff/lrc_top.sources.toml``, and
``make power-sources-check`` fails when they no longer match the layouts or a
partition's supply pin has no top strap of its net over it.

Every register file gets pairs of short M5 straps every 0.432 um over its
body, with a via on each of its M4 rails. In a partition the straps run on to
the nearest feed row of their net above and below the macro, and at the top
they are joined to every M6 strap of their net that crosses the macro.

Vt mix
------

LVT cells are the default. SLVT cells are placed only by synthesis and timing
repair, and are held to 28% of the cells at each level. We expect them on the
leader loop's compare and select and in the crossbar.

Floorplan
=========

.. code-block:: text

      north: lane and writeback slices above their partitions,
             load and writeback control over the centre channel
   +----------+--+----------+--+----------+--+----------+
   | u_part0  |  | u_part1  |  | u_part2  |  | u_part3  |  123.1 um
   |   R0     |  |   R0     |  |   MY     |  |   MY     |
   +----------+--+----------+--+----------+--+----------+
   |            window bus on M6, east and west         |
   |       CAM                line table,   scoreboard  |
   |                          merge seq.                |   56.2 um
   |       pair pair###  pair pair                ring  |
   +-----------------+-----------------+----------------+
      west third       centre third      east third
      (B pins)         (A pins)

      ###  fence of the sector port registers and buffers
      pair two facing 64x64 macros of the line buffer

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

The sector port registers and their port buffers are fenced at the boundary of
the west and centre thirds (see Revision B). The line buffer's four facing pairs
stand on the band's floor, centred on the same boundary, two pairs on each side
of the fence. The return data then runs from its pins into the fence and
straight on to the macros beside it, from the centre-third pins now and from
the west-third pins in revision B. The east pairs stand 12 um off the fence, so
that the full height of the band stays open beside it for the wires that cross
the boundary. The CAM sits over the west pairs, the scoreboard at the east end,
and the line table and merge sequencer between them. The ring stop is at the
east end, by its pins.

The pairs first stood above the sector pins in the centre third. The return
data then ran west to the fence and back east to the macros, so the band east of
the fence carried it twice. A trial global route of a stand-in netlist
overflowed on 4,584 gcell edges, and with the real netlist the route did not
finish. With the pairs on the boundary the trial route of the real top
finished with 1,765 edges over the adjusted capacity, and with 168 once the
top's M6, which reaches no pin in the band, kept back 10% of its tracks instead
of 25%. At 48 lines, with a shorter fence and the CAM and scoreboard anchored
before placement, it leaves 45 edges one track over. The run records on the
congestion in the top's band and on the top's placed timing at 48 lines give
the figures.

The 512-bit window bus runs east and west on M6 (M7 is vertical) over the
partitions' south edges, and partly in the top band on M4 and M6. The top's M6
supply straps are interleaved through the bus to keep all partition stripes
fed.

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
clock pin with the partition's own insertion delay (180 ps mean at the slow
corner in the routed partition) as the pin's latency, so that registers of both
levels land together. SRAM clock pins may be clocked up to 50 ps early to cover
the macros' hold time, within the skew budget.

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
  about 110 um, and B only reroutes. 3% of the top is about 1,000 cells at 48
  lines, fewer than the 1,163 cells in the fence, so moving them would not fit.
* The top's horizontal routing in the band is kept below half its capacity.
* A's sector inputs and writeback outputs keep the slack that B's budgets take
  away, 93 ps and 94 ps. The placed top has 305 ps and 290 ps on them.

Revision B is a script on revision A's routed database, proved equivalent to it
and signed off again. The pin move is tried on A's placed database early.

Verification
============

This specification and the reference model come before the RTL, and the
self-checking testbench is written from them and the interface specification,
not from the RTL. It drives only the top's ports and never looks inside the
design, so that it runs unchanged on a netlist. It checks every writeback
against the reference model and the port rules of the interface specification:
no more requests since a reset than credits received five cycles earlier, no
sector requested again while outstanding, no more lines in flight than the
cap, no ``ld_ready`` within two ring cycles of the end of a core reset unless a
ring write has flipped the toggle near it or the reset ended within two ring
cycles of the drop of the previous reset's resend request, at its first capture
or at the start of this reset (a case that the check does not allow for), outputs at 0 in reset and payloads
at 0 without their valid. Its memory side keeps to its own part of the
interface and fails the run when it does not: at most 64 credits unspent, the
first credit after a reset in the sixth cycle after ``rst_n`` rises or later,
and every return owed from before a core reset delivered before that credit.
Such a return carries the complement of the memory image, so that it can never
pass for fresh data. Each run is one ``+test`` argument of the bench, built at
48 lines.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Traffic
   * - ``workload``
     - 240 fully coalesced word loads at 40 cycles of return latency, then four
       isolated loads for the latency figure
   * - ``latency48``
     - the same stream at 48 cycles
   * - ``mixed``
     - random loads of up to six lines from a pool of 24, returns after 8 to
       60 cycles in random order and 30% of them split, credits in 70% of the
       cycles, random values on idle inputs and ring words for other units
   * - ``credits``
     - credits given during a core reset, which are lost, then exactly 3, 1, 5
       and 7 credits for one load of twelve two-sector and four one-sector
       requests, each count checked, then random loads on 128 lines, returns
       after 20 to 120 cycles, credits withheld for 50 of every 120 cycles.
       Last, after a core reset, one load on both sectors of window 0 of a
       line and one credit, with a return of the complement of the memory
       image to slot 0 one to four cycles after the credit, ahead of its
       request, which must be dropped
   * - ``hits``
     - random loads of up to three lines from a pool of six, returns in order
       after 4 to 30 cycles, so that most leaders hit lines in flight
   * - ``stride``
     - 32 lanes on a 128-byte stride, alone and back to back, then under caps
       of 24, 6, 1 and 2, so that a load reuses its own entries, then slots
       reused with other lane masks. Then a load takes the slot and entry 0 of
       an earlier one, with lanes 1 to 7 of each partition on lines of their
       own and the return of its first line swept from 1 to 12 cycles, so that
       the first line's merge reads the metadata row at the edge at which a
       later leader writes a lane whose old row names the same entry and
       window. The same follows with entry 1 and the first line a hit on a
       window that another load waits for, returned 4 to 19 cycles after the
       load is taken, which lets lanes 2 and 3 meet the merge too. The run
       counts these meetings at the ports and fails without one of each kind.
       Last, a load in each of the 32 load slots in turn takes one of its own
       entries again for another line, so that a pending bit left set or set
       in the wrong slot takes the other line's bytes
   * - ``release``
     - a load on both windows of a line, window 0 returned after 20 cycles and
       window 1 after 90, and a hit on window 0 0 to 63 cycles later, then hits
       20 to 59 cycles after a load, across its arrival and release
   * - ``full``
     - entries and slots filled, hits with the slots full, hits on windows
       held in the lowest slots and in the upper half (only above 32 lines), a
       miss stream with credits withheld for 50 of every 70 cycles, a cap
       one below ``LINES``, and every entry filled and then released under a
       cap of 2
   * - ``core_reset``
     - core resets in mid-traffic with stale returns, settings kept across a
       reset, the unit disabled across a reset, both resets together, a credit
       in the sixth cycle after ``rst_n`` rises, and loads offered across a
       reset. Then requests outstanding at a reset, the first in window slot 0,
       whose returns come 0 to 30 cycles after a new load has taken slot 0 for
       another line and before its first credit
   * - ``ring_reset``
     - ring resets in mid-traffic, settings back at their reset values after
       odd and even numbers of writes, and words in each of the first ring
       cycles after a reset
   * - ``settings``
     - forwarded words, writes to unused registers, every value of register
       0, loads in flight that retire after a disable, and caps of 0, 1, 5,
       ``LINES`` - 1, ``LINES`` + 1, 255 and ``LINES``, each measured as lines
       in flight
   * - ``first_write``
     - a cap write that lands from 30 cycles before to 6 cycles after the end
       of a core reset, then the same sweep again after a ring reset and one or
       two writes, so that the ring stop's toggle stands at 0 and at 1 when the
       core reset starts

The random runs also measure the most lines in flight before and after their
traffic, so that an entry that is never freed shows. The same bench runs as
extra benches at 24 lines (``stride``, ``full`` and ``mixed``) and at 32 lines
(``full`` and ``mixed``). The steps added to ``credits``, ``stride``,
``core_reset``, ``first_write`` and ``full`` also run alone as
``credit_count``, ``early_return``, ``pending_row``, ``slot_reuse``,
``stale_return``, ``toggle_reset`` and ``entry_return``, while sign-off's bench
check, which takes at most twelve runs, reaches them through the five runs.
The tracking protocol is model-checked as described
in section Line tracking protocol. Each finding of the design review has a
test or run, listed with its status in the design review.
