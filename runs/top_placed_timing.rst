===============================
Top: placed timing at 48 lines
===============================

At 48 lines the top placed at -62.4 ps of setup slack at the slow corner (TNS
-1,051 ps), and the trial global route after placement did not finish: 10,652
gcell edges were over capacity and one was short of tracks. The top now places
at +18.2 ps with no failing endpoint, and the trial route finishes with 45 edges
one track over. Slack here is that of the placed database with ideal clocks, 5%
OCV and 28 ps of setup uncertainty, as the placement stage reports it.

Failing paths
=============

The worst paths fell into four groups, each a structure of the RTL rather than a
single long wire:

.. list-table::
   :header-rows: 1

   * - Path
     - Worst slack
     - Cause
   * - Scoreboard set registers to the line table's entry count and the CAM's
       valid bits
     - -62.4
     - The slot release was masked with the 64-bit row decode of the scoreboard's
       set registers, then reduced to one bit, then fed the entry release and a
       six-bit add and subtract. About 30 levels.
   * - Partition 0's ``lead_line`` pins
     - -52.5
     - One register fed all four partitions and the 48 CAM entries, and
       partition 0's pins lie about 90 um west of it.
   * - Merge sequencer's next row and pointer
     - -39.8
     - The round-robin picks were written as priority loops, which synthesis
       built as chains of 16 complex gates.
   * - Scoreboard row read to the merge sequencer's task registers
     - -35.0 (-48.6 from the return's slot in another run)
     - The row's six-bit number, for a return the slot from the port fence, was
       decoded in front of a 64-way mux of the scoreboard's rows, whose output was
       then searched for its lowest load, all in one cycle.

Placement made the rest worse. Global placement put the CAM at the east end and
the line table at the west end, or the scoreboard in the middle of the band, so
that the request's line lookup (48 lines of 41 bits) ran from the CAM to the
request registers in the fence across 150 um (-106 ps in one run), and the wires
between the tracking blocks crossed the fence's east edge. That edge already
carries the return data into the fence, the return data back out to the east
pairs, and the window bus, whose repeaters global placement put there. The
report of the stopped route put most crowded edges at x = 100 to 160 um.

RTL changes
===========

The cycle of every signal at the partition pins and at the top's ports is
unchanged, and so is the order of the tracking rules: the trace of a simulation
of the whole unit (see Verification) is identical, cycle by cycle, to the one of
the RTL before these changes.

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - Line table
     - Keeps its own copy of the scoreboard's set registers and compares slot
       numbers in place of the 64-bit row decode. The release of a slot is
       decided in the cycle of its last task, from that cycle's sets and the ones
       that stage 2 makes, and registered. The entry release takes the other
       window's held bit, stage 2's take and stage 1's hit of the released entry
       directly. The entry and window counts are picked from sums formed early.
       The return tag is also registered predecoded (two groups of eight, the
       upper one gated by the valid), which gives the slot's state and the
       merge sequencer's row a one-hot read behind one AND gate.
   * - Merge sequencer
     - The lowest-bit searches are trees in groups of eight (``lrc_lowest``), the
       next row is kept one-hot beside its number, the scoreboard's row and the
       window are read with one-hot selects, and whether loads are left after a
       task comes from a tree of pairs. Whether a load joins the row being
       drained is a compare with the set registers.
   * - Scoreboard
     - The row read takes a one-hot select; the row decode output is gone.
   * - Requests
     - Round-robin search as trees. The slot's window is read with the pick, the
       line in the next cycle into a register beside the CAM, and the request
       registers take it a cycle later, so the request leaves at the same cycle
       as before with a whole cycle for the wire into the fence.
   * - Leader select
     - A copy of the leader line register for each partition; the first copy
       stays with the CAM.

Synthesis now gives 34,009 cells (7,394 registers, 6,669 um2) against 34,263
(7,150 registers, 6,701 um2).

Floorplan changes
=================

These are in the top's macro stage:

* The sector port fence ends 16 um below the partitions. It keeps 50% density,
  so it is 13.1 um wide (94.4 to 107.5 um). The band above it is left to the
  wires that cross the boundary.
* The east pairs of the line buffer stand 12 um off the fence instead of 2 um,
  so that the full height of the band is open beside the fence. Over a macro only
  M6 runs east and west. The line buffer spans 44.9 to 167.0 um.
* Soft blockages cover the band over the fence, the channel east of it and the
  band over the first east pair, so that global placement puts no cells there.
* Two line registers of each CAM entry are fixed west of the fence over the west
  pairs, and the scoreboard's 64 row gates at the east end. The rest of each
  block, and the line table and merge sequencer between them, follow.

With the new RTL in the old floorplan the slack was met but the route still did
not finish, and the old RTL in the new floorplan routed but missed by 50 ps, so
both changes are needed. With these blockages, trial placements with channels of
10, 12, 14, 16, 18 and 22 um east of the fence all met setup (0.1 to 57 ps) and
left 27 to 96 edges over, on the partition's earlier views. Without the blockage
over the first east pair the count ranged from 11 to 306.

Results
=======

All runs below use the partition's views as rebuilt from the committed partition
constraints. The first row's run with the earlier views had -99.1 ps, TNS
-2,860 ps, and a stopped route with 10,886 edges over.

.. list-table::
   :header-rows: 1

   * - RTL
     - Floorplan
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
     - Congested edges
     - Placed cells
     - Cell area (um2)
   * - Before
     - Before
     - -62.4
     - -1,050.9
     - ``u_line_table.entries_used`` from ``u_scoreboard.set_valid_q``
     - 10,652, route stopped, 1 short of tracks
     - 51,510
     - 7,094
   * - After
     - Before
     - 11.2
     - 0
     - ``u_part3/acc_valid`` from ``u_accept.acc_valid``
     - 9,144, route stopped, 218 short of tracks
     - 49,882
     - 6,975
   * - Before
     - After
     - -49.9
     - -290.9
     - ``u_cam`` line register from ``u_cam.hit``
     - 131
     - 51,062
     - 7,048
   * - After
     - After
     - 18.2
     - 0
     - ``u_merge_seq.task_last`` from ``u_merge_seq.next_valid``
     - 45
     - 49,251
     - 6,916

Edges of a stopped route are those of the congestion report, the others the
router's own count. Placed cells are standard cells without taps. The worst path
of the final run, from the flow's report::

   u_merge_seq.next_valid$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_L)      54.9
   ...
   u_merge_seq.task_last$_SDFF_PP0_/D                             862.5   data arrival time
                                                                  880.7   data required time
                                                                   18.2   slack (MET)

It runs from the next-row flag through the one-hot select and the scoreboard's
row read to the task registers. The partition pins keep at least 110 ps (their
``acc_valid`` and ``lead_slot``), the return inputs 305 ps and the writeback
outputs 290 ps, so revision B's budgets (93 and 94 ps) still hold.

Verification
============

An uncommitted smoke simulation of the whole unit against the reference model
(643 loads with random return order, withheld credits and cap changes) passed at
24, 32 and 48 lines with no error, and its trace matched the one of the RTL
before the changes line for line. Its probes of the release (``release_onehot``,
``row_setting``) were moved to the new signals. Sign-off's lock, design and bench
checks passed, with a return latency of 9 cycles and 2 cycles a load. The search
in ``lrc_lowest`` was compared with a loop over 200,000 vectors of 32 and 64 bits
without a mismatch. Lint passed.

Not checked
===========

The top was only placed. Its clock tree and routing stages are still to come,
and hold was not looked at. The 160 fixed cells (96 CAM registers and 64 clock
gates) are not moved by detailed placement or repair. Revision B's pin move was
not tried on this floorplan. No equivalence check exists for the top, so the RTL
changes rest on the simulations above. The 24- and 32-line configurations were
simulated but not placed.
