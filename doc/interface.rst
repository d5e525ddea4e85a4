==========================================================
Load return and coalescing unit: interface specification
==========================================================

The unit takes a warp load of 32 lane addresses, fetches the 64-byte windows
that hold their elements from the memory side, and writes each lane's element
back on a 1024-bit writeback port. Everything here is seen at the ports of
``lrc_top``. All ports except the ring, the ring clock and the two resets are
synchronous to ``clk`` (1.067 GHz) and are sampled at its rising edge. The ring
ports are synchronous to ``ring_clk`` (100 MHz), which is asynchronous to
``clk``. The resets are asynchronous at the pins and synchronized inside.

A transfer on a valid port happens in a cycle in which its valid is 1 (and, on
the load port, ``ld_ready`` is 1). All outputs are driven from registers.
Payload outputs (``wb_tag``, ``wb_data``, ``wb_fault``, ``sreq_addr``,
``sreq_sectors``, ``sreq_tag`` and ``ring_out_data``) are 0 in each cycle in
which their valid is 0.

The design parameter ``LINES`` is the number of in-flight line entries. It is
48 in the delivered design, and the testbench also builds the unit at 24 and
32. No port width depends on it.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ld_valid``
     - in
     - 1
     - clk
     - a load is offered
   * - ``ld_ready``
     - out
     - 1
     - clk
     - the unit takes a load in this cycle if one is offered
   * - ``ld_tag``
     - in
     - 8
     - clk
     - returned unchanged as ``wb_tag``
   * - ``ld_addr``
     - in
     - 1536
     - clk
     - lane i at ``[48*i+47:48*i]``, byte address
   * - ``ld_size``
     - in
     - 64
     - clk
     - lane i at ``[2*i+1:2*i]``, size code
   * - ``ld_signed``
     - in
     - 32
     - clk
     - lane i is sign-extended when 1
   * - ``ld_mask``
     - in
     - 32
     - clk
     - lane i is active when 1
   * - ``wb_valid``
     - out
     - 1
     - clk
     - one cycle per load
   * - ``wb_tag``
     - out
     - 8
     - clk
     - the load's ``ld_tag``
   * - ``wb_data``
     - out
     - 1024
     - clk
     - lane i at ``[32*i+31:32*i]``
   * - ``wb_fault``
     - out
     - 32
     - clk
     - lane i was faulted
   * - ``sreq_valid``
     - out
     - 1
     - clk
     - a sector request is sent
   * - ``sreq_addr``
     - out
     - 42
     - clk
     - address bits 47:6 of the window
   * - ``sreq_sectors``
     - out
     - 2
     - clk
     - bit j requests sector j of the window
   * - ``sreq_tag``
     - out
     - 6
     - clk
     - window slot that the return must name
   * - ``sreq_credit``
     - in
     - 1
     - clk
     - one credit in each cycle in which it is 1
   * - ``sret_valid``
     - in
     - 1
     - clk
     - a return is delivered
   * - ``sret_tag``
     - in
     - 6
     - clk
     - window slot of the request
   * - ``sret_sectors``
     - in
     - 2
     - clk
     - bit j marks sector j of ``sret_data`` as carried
   * - ``sret_data``
     - in
     - 512
     - clk
     - byte b of the window at ``[8*b+7:8*b]``
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - a ring word arrives
   * - ``ring_in_data``
     - in
     - 16
     - ring_clk
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - a ring word is forwarded
   * - ``ring_out_data``
     - out
     - 16
     - ring_clk
     - forwarded ring word
   * - ``scan_en``
     - in
     - 1
     - clk, ring_clk
     - shift when 1, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - clk, ring_clk
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 88
     - clk, ring_clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 88
     - clk, ring_clk
     - scan chain outputs, all at 0 in functional mode

The setup and hold budgets of these ports are given in the integration notes,
section Port timing.

Element rules
=============

Each active lane loads one element from its byte address. The line of a lane is
``addr[47:7]`` (128 bytes), its offset in the line is ``o = addr[6:0]``, and the
element occupies line bytes ``o`` to ``o+n-1``.

.. list-table::
   :header-rows: 1

   * - ``ld_size``
     - Element
     - Bytes n
   * - 0
     - byte
     - 1
   * - 1
     - half word
     - 2
   * - 2
     - word
     - 4
   * - 3
     - illegal
     - faulted

A lane is faulted when it is active and either its size code is 3 or its last
byte lies beyond the line (``o+n-1 > 127``). A faulted lane is not fetched.
It returns 0 on ``wb_data`` with its ``wb_fault`` bit set. An inactive lane
(``ld_mask`` bit 0) returns 0 with ``wb_fault`` at 0, whatever its address and
size.

The result is little endian. Line byte ``o`` is bits 7:0 of the lane's 32-bit
result, byte ``o+1`` bits 15:8, and so on. Result bytes above the element are
filled with its sign when ``ld_signed`` is 1 (bit 7 of the element's last
byte) and with zero otherwise.

A line has two windows of 64 bytes, and window ``w`` is bit 6 of the offset. A
window has two sectors of 32 bytes. Sector ``j`` of window ``w`` is line
sector ``2w+j``, which holds line bytes ``32*(2w+j)`` to ``32*(2w+j)+31``. An
element may touch two sectors, or two windows, of its line.

For example, lane 5 with ``ld_addr`` ``0x0000_1234_5678`` (offset 0x78),
``ld_size`` 1 and ``ld_signed`` 1 reads line bytes 120 and 121 from sector 1 of
window 1. If they hold 0x34 and 0x92, ``wb_data[191:160]`` is ``0xFFFF9234``.
The same lane at offset 0x7F with ``ld_size`` 1 is faulted, and at offset 0x3F
its element straddles both windows and needs a sector of each.

Load request
============

A load is taken at a rising edge of ``clk`` at which ``ld_valid`` and
``ld_ready`` are both 1, with ``ld_tag`` and all lane slices sampled at the
same edge. ``ld_ready`` is a register output and does not depend on
``ld_valid`` in the same cycle. The unit does not require ``ld_valid`` to stay asserted
until a load is taken, and it takes no payload in a cycle without
``ld_ready``.

From idle the unit takes two loads in consecutive cycles, which fill its
two-warp queue. It sustains one fully coalesced 32-bit load every two cycles
(the specification, section Throughput and latency). ``ld_ready`` is 0 in reset,
until the first capture of the ring settings after a core reset, and while the
unit enable (ring register 0, bit 0) is 0.

The unit does not interpret ``ld_tag``. Writebacks are matched to loads only by
their tag, so a testbench that checks data should keep the tags of loads in
flight distinct.

Writeback
=========

Every load taken is written back exactly once, in a cycle with ``wb_valid`` at
1, ``wb_tag`` equal to its ``ld_tag``, ``wb_data`` holding each lane's result
by the element rules, and ``wb_fault`` holding its faulted lanes. There is no
back-pressure, because the register file reserves the slot. At most one load is
written back in a cycle.

Without contention, ``wb_valid`` of a load is at the pins 9 cycles after the
cycle in which the last sector of the windows that it needs is at the
``sret_*`` pins. That is the last sector requested on those windows, which can
be one that only another load needs. The bound of 12 cycles holds without
contention. With other loads merging or retiring at the same time the writeback
can come later, and no bound is given.

A load whose lanes are all inactive or faulted needs no sector and is written
back through the same path, with all lanes' data at 0, 11 cycles after it is
at the pins when the unit is idle.

Sector request and credits
==========================

A request names one window and one or both of its sectors. ``sreq_addr`` holds
address bits 47:6, so its bit 0 is the window bit and bits 41:1 are the line.
``sreq_sectors`` is not 0. ``sreq_tag`` is the window slot that the return
must name.

The unit keeps a credit count. It is 0 after a core reset, counts up for each
cycle in which ``sreq_credit`` is 1 and down by one for each request, whether
the request carries one sector or two. A credit at the pins in cycle t can be
spent by a request at the pins in cycle t+5 at the earliest. The number of
requests since the last reset up to cycle t therefore does not exceed the
credits received up to cycle t-5, and no request is made before the first
credit. The unit makes at most one request a cycle.

After every core reset, the one at power-up included, the memory side grants
its first credit no earlier than the sixth cycle after ``rst_n`` rises, which is
the cycle that ends at the sixth rising edge of ``clk`` with ``rst_n`` at 1. A
credit in an earlier cycle can fall inside the reset and is then lost. For
example, with ``rst_n`` rising between edges 0 and 1, a credit sampled at edge 6
is always counted and one sampled at edge 4 never is.

The memory side must never hold more than 64 credits granted and not yet
spent by the unit. The unit does not check this, and its behaviour after such a
grant is not specified. The testbench treats it as an error of the
environment.

The following also hold at this port and can be checked there.

* A sector of a slot is not requested again while it is outstanding, that is
  requested and not yet returned.
* A slot carries one window from its first request until the unit releases it.
  The slot can then be reused for another window.
* No more distinct lines have outstanding requests than the in-flight cap
  (ring register 1, clamped) allows, except while the lines of a higher cap
  drain after the cap is lowered.
* Each window requested holds an element of an active, unfaulted lane of a
  load that is in flight.
* A window can be requested again after its slot has been released, when a
  later load needs it (see Collisions and ordering below).

Sector return
=============

A return is taken in each cycle with ``sret_valid`` at 1, with no
back-pressure. It names the slot in ``sret_tag`` and carries the sectors that
``sret_sectors`` marks, sector j in ``sret_data[256*j+255:256*j]``. The memory
side may return the sectors of a request in any order relative to other
requests, together or in two returns, in any cycle after the one in which they
were requested. It must return each requested sector exactly once, unless a
core reset intervenes.

The unit writes only the marked sectors that are outstanding on that slot.
Any other marked sector is dropped without effect (see Collisions and
ordering below).

Ring
====

The ring is a daisy chain of 16-bit words through the units of the GPU, one
stop in each unit. A word is taken at a rising edge of ``ring_clk`` with
``ring_in_valid`` at 1. A word whose hop count is not 0 is forwarded on
``ring_out_valid`` and ``ring_out_data`` in the next ring cycle with its hop
count decremented. A word whose hop count is 0 is consumed and not forwarded.
The ring carries writes only, and no register can be read back.

.. ring register map

.. list-table::
   :header-rows: 1

   * - Bits of a word
     - Field
   * - 15:12
     - hop count
   * - 11:8
     - register number
   * - 7:0
     - value

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 58

   * - Register
     - Field
     - Reset
     - Effect in the core
   * - 0
     - bit 0 ``unit_enable``
     - 1
     - when 0, ``ld_ready`` is held at 0. Loads already taken complete.
   * - 0
     - bit 1 ``cg_enable``
     - 1
     - when 0, all clock gates pass the clock. No effect at the ports.
   * - 0
     - bits 7:2
     - 0
     - no effect
   * - 1
     - bits 7:0 ``cap``
     - 0xFF
     - in-flight line cap, clamped to 1 at least and ``LINES`` at most
   * - 2 to 15
     -
     -
     - the word is consumed with no effect and no capture by the core

.. end of ring register map

A write to register 0 or 1 that the stop takes at a ring edge is in force from
the fourth rising edge of ``clk`` after the next ring edge, or one edge later,
and loads picked after that use it. A lower cap does not release lines already
in flight, and no new line is started until the count has fallen under the new
cap. A cap of 0 acts as 1, and a cap above ``LINES`` acts as ``LINES``.
``ring_clk`` may stop once the core has captured its settings. The core keeps
them, and after a core reset ``ld_ready`` stays 0 until the ring runs again.

For example, the word ``0x2110`` sets the cap to 16 in the third unit of the
chain. The first unit forwards it as ``0x1110``, the second as ``0x0110``, and
the third consumes it.

Reset
=====

The core logic enters reset at the fifth rising edge of ``clk`` after
``rst_n`` falls, and leaves it at the fifth rising edge after ``rst_n`` rises,
or one edge later in both cases when the first synchronizer stage resolves
late. All core registers of both levels change at that same edge. The ring
logic likewise enters and leaves reset at the fourth rising edge of
``ring_clk`` after ``ring_rst_n`` changes, or one later. ``rst_n`` must be held
low for at least eight cycles of a running ``clk``, and ``ring_rst_n`` for at
least four cycles of a running ``ring_clk``.

No port takes a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - During a core reset
     - After a core reset
   * - ``ld_ready``
     - 0
     - 0 until the first capture of the ring settings, within six ring cycles
       and twelve core cycles of the later of the two releases, while
       ``ring_clk`` runs
   * - ``ld_*`` inputs
     - ignored
     - taken from the first cycle with ``ld_ready`` at 1
   * - ``wb_*``
     - 0. Loads in flight are lost and not written back.
     - only loads taken after reset are written back
   * - ``sreq_*`` outputs
     - 0. Unsent requests are lost.
     - only windows of loads taken after reset are requested
   * - ``sreq_credit``
     - ignored, count at 0
     - counted once the core has left reset, from the sixth cycle after
       ``rst_n`` rises at the latest
   * - ``sret_*``
     - ignored
     - returns of requests made before the reset are dropped
   * - ``ring_*``
     - unaffected
     - unaffected

A ring reset alone leaves the core ports working. During it
``ring_out_valid`` and ``ring_out_data`` are 0 and ``ring_in_*`` is ignored. At
its end both registers return to their reset values, and the core has those
values (unit enabled, clock gating on, cap ``LINES``) from the fourth rising
edge of ``clk`` after the ring edge that follows the reset's exit edge, or one
edge later. During the ring reset the core either keeps the settings it had or
already uses the reset values, and a write that the stop takes in the ring
cycle before the reset enters can be lost. A ring word in the first ring cycle
after the ring reset is taken.

A core reset alone does not disturb the ring. Words keep being forwarded and
consumed, and a write during the core reset is held by the ring stop and
captured by the core after its reset. The core's first capture after the reset
needs a change of the ring stop's toggle that the core sees after the reset,
whichever value the toggle stands at. It is the stop's answer to the resend
request, or the toggle of a write that the stop takes near the end of the reset.
The stop sees the request through two ring stages and flips the toggle in each
ring cycle in which it sees it, so it goes on flipping for up to two ring cycles
after the request drops at the core's first capture or at the start of the next
core reset. A core reset that ends within those two ring cycles can take one of
those flips as its own first capture, whether it began after the previous
reset's first capture or before it. Otherwise the answer comes two ring cycles
after the end of the reset at the earliest, and without such a write
``ld_ready`` stays 0 for at least two ring cycles after the end of a core reset.

The memory side must treat a core reset as the loss of all credits that it has
granted, and grant afresh no earlier than the cycle given in section Sector
request and credits. Its returns of requests made before the reset may still
arrive, during the reset or after it, and are dropped, but they must all have
arrived, or been discarded, before the first credit after the reset is
granted. Otherwise a stale return could name a slot that a new request has
taken, and it would be written as that request's data. A new load can take a
slot and mark its sectors for request before that first credit, and a stale
return to the slot is still dropped then, because only sectors that have been
sent are outstanding. A sector counts as sent from the cycle in which its
request is at the pins.

Collisions and ordering
=======================

The outcomes below are where requests meet on one address or resource inside
the unit. Where an order is free, the testbench must accept either.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Lanes of one load on one line
     - One leader covers them all, and each needed sector of the line is
       requested once.
   * - Two loads on one line
     - The second load hits the line entry of the first and requests only the
       sectors that are not yet requested. Both loads receive the data, and
       their writebacks come in either order. A load waits for every sector
       requested on its windows, including one that only the other load
       needs. If the window was already released when the second load looked
       it up, it is requested again.
   * - A hit in the cycle a window arrives
     - The hit sees the arrival. The window is not requested again, and the
       hitting load merges it once its metadata is written.
   * - A hit on an entry in the cycle it is released
     - The hit keeps the entry, which is not freed. The windows that the
       load needs are requested again, because their data were released with
       their slots.
   * - A load with more lines than ``LINES`` or the cap
     - It completes. Entries are freed as their windows are merged, and the
       load's later lines take them.
   * - A return for sectors of a slot
     - Marked sectors that are outstanding on that slot are written. Marked
       sectors that are not outstanding (never requested, already returned,
       or requested before a core reset) are dropped, and a return with no
       outstanding sector, or with ``sret_sectors`` at 0, has no effect.
   * - A load in a slot that an earlier load used
     - Its inactive lanes are 0 and its faulted lanes 0 with ``wb_fault`` set,
       whatever the earlier load left in the slot.
   * - A ring write during a core reset
     - It is held by the ring stop and captured by the core after the reset.
       ``ld_ready`` stays 0 until that capture.
   * - A ring write in the first core cycle after a core reset
     - The core only captures on a synchronized toggle of the ring stop. It
       ends with the written value and does not capture a settings bus in
       transition. ``ld_ready`` rises after the first capture.
   * - A ring write during a ring reset
     - Ignored.
   * - Writeback order
     - Free. Loads retire in the order in which their last merge completes,
       which need not be the order in which they were taken.
   * - Request order
     - Free among unsent requests, which are picked round robin by slot.
   * - Credits beyond 64 unused
     - Not allowed. The unit assumes that the memory side never grants them.

Scan
====

The scan ports are used only in the shift mode, with ``scan_en`` and
``scan_mode`` at 1 and both clocks at 10 ns. In functional mode both must be 0
and ``scan_in`` is ignored. All 88 bits of ``scan_out`` then read 0. Chain
``16*k+c`` (c from 0 to 15) runs through partition k, chains 64 to 86 through
the top's ``clk`` registers and chain 87 through its ``ring_clk`` registers. No
chain holds more than 400 flops.
