==================================================
Load return and coalescing unit: design review
==================================================

The plan was reviewed before any design work against the statement of work
alone, by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across the boundaries and corners, the clock and power
plans, and the design's own hazards. Each finding below came with a failing
case, and the plan was changed for every one of them. A later change of the
architecture is recorded in the same way, and finding 11 is one. Findings 12
to 15 came from a second pass over the plan. The design already held against
12, 13 and 15, and 14 changed the interface's wording and the bench. Each was
checked on the built design with a directed test that also fails on a copy of
the design or bench with the fault put in. The specification describes the
design as fixed. Findings R1 to R5 came from the review of the plan for
recovering cells and power in release 1.1, and each is covered by a layout or
sign-off run.

Each finding is covered by bench runs, named by their ``+test`` argument and
described in the specification, section Verification, or by a layout run. The
bench is built at 48 lines unless a row says otherwise. Every bench run passed
at both levels in sign-off's bench check. The extra benches at 24 and 32 lines
passed in the simulator and as the reference runs of sign-off's mutation check,
but have not yet run in its bench check. The layout runs are those of the first
full pass, recorded in the run records.

.. list-table::
   :header-rows: 1
   :widths: 4 28 10 26 20 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - At 24 lines, one load with lane i at address 128*i. Leaders 0 to 23
       take every entry, lane 0's line merges and frees entry 0, and leader 24
       gets entry 0. The task for lane 24's line also matches lane 0, whose
       metadata still names entry 0, and overwrites it. Also, load B reuses
       load A's slot with lane 3 inactive and returns A's data in lane 3.
     - serious, wrong data
     - Lane flops per slot in each partition: active and fault bits written
       when the warp takes the slot, and a pending bit per lane and window set
       by the metadata write and cleared by the merging task. Tasks write only
       pending lanes, and writeback zeroes inactive lanes.
     - ``stride`` (caps of 1 and 2 reuse entries within one load at any
       ``LINES``, then slots with other lane masks), ``stride`` at 24 lines,
       ``mixed``
     - passed
   * - 2
     - Load A needs both windows of line X. Window 0 returns, A merges it and
       its slot is released while window 1 is still out. Load B then hits X
       needing window 0, which still reads as requested and arrived but is no
       longer held. No request or task follows, and B never retires.
     - serious, hang
     - Releasing a window slot clears the window's requested and arrived
       state, so a later hit requests it again.
     - ``release``, ``hits``
     - passed
   * - 3
     - One free entry and two free slots. Leader N is broadcast and allocates a
       cycle later, while leader N+1 is picked on the old counts, and its lanes
       are marked served before it finds nothing free. Also, with credits
       withheld for ten cycles, five coalesced misses queue ten requests into
       a short queue.
     - serious, lost requests and hang
     - Entry, slots and cap are reserved at the pick, counting the leader
       still in tracking. Unsent requests are a bit per slot and sector,
       picked round robin, which cannot overflow.
     - ``full``, ``credits``, the tracking models in the section Line tracking
       protocol of the specification
     - passed, models without error
   * - 4
     - At 48 lines, entry and window need 7 bits, but ``sreq_tag`` and
       ``sret_tag`` have 6.
     - serious, wrong data in the accepted range
     - The tag is the line buffer's window slot, 6 bits at any ``LINES``, with
       a table from slot to entry and window.
     - every run at 48 lines, ``full`` (hits on windows in the upper half of
       the slots) and ``mixed`` (returns in random order), extra benches at 24
       and 32 lines
     - passed
   * - 5
     - A load slot held from accept to writeback, about the latency plus 22 to
       26 cycles, runs out near 40 cycles of latency at one load per two
       cycles, before the line entries do.
     - serious, throughput
     - A warp takes its slot when it becomes the current warp and frees it at
       the assembly read.
     - ``workload`` at 40 cycles (cycles per load held to 2.0 by the locked
       goal), ``latency48`` at 48 cycles
     - passed
   * - 6
     - A ring write that changes the cap from 16 to 15 lands in the core's first
       cycle after reset, the unsynchronized capture at reset end takes 0, and
       no leader is ever broadcast. Also, a ring reset alone flips the toggle
       only after an odd number of writes.
     - serious, hang and wrong settings
     - The core captures the settings only on a synchronized toggle edge. The
       ring stop flips the toggle after each write, after its own reset and on
       a resend request at the end of a core reset. ``ld_ready`` stays low
       until the first capture, and the cap is clamped to 1 to ``LINES``.
     - ``core_reset``, ``ring_reset``, ``first_write``, ``settings``, the
       crossing check of sign-off
     - bench runs passed, crossing check passed at both levels
   * - 7
     - Sign-off wants a buffer at each switching port. With revision A's 573
       sector port buffers beside the centre-third pins, revision B must move
       them all, against a limit of about 570 cells (3% of the top as
       planned).
     - serious, revision B misses its limit
     - The sector port buffers and registers are placed and fixed at the
       boundary of the west and centre thirds in revision A, so B only
       reroutes.
     - the trial pin move on revision A's placed top, with cells added and
       moved counted by the frozen check
     - trial run: 127 cells added and none moved, by the trial's own count;
       the frozen check waits for revision B's configuration
   * - 8
     - The eight 64x64 macros draw 12.8 mW in about 110 x 55 um, about
       2.1 W/mm2. Point-fed bumps give an estimated 3.6% of drop and pad-fed
       ones 1.7%, over the top's earlier 2.0% share, while a partition's own
       drop is near 0.2%.
     - serious, IR target
     - The 3% is split as 2.5% for the top and 0.5% for a partition. Each bump
       is fed over its pad's strap points, and M8 and M9 are widened over the
       line buffer.
     - sign-off ir at both levels, with the feed points stated in each
       configuration
     - the split is in the limits; the partition's ir passed (0.40%), the
       top's missed (4.24% on VDD, worst at the line buffer); both runs are
       fed over their whole supply pins, not yet at the planned points
   * - 9
     - The 512-bit window bus can only run east and west on M6 (M7 is
       vertical), taking a band of about 55 um of M6 over the partitions, where
       the top's M6 straps must feed the partitions' M5 stripes. A partition's
       own IR run, fed along whole stripes, would not see the starved band.
     - serious, IR and routing
     - M6 supply straps are interleaved through the bus, part of the bus runs
       in the top band on M4 and M6, and a partition's own IR run is fed at
       the top's M6 crossings.
     - the top's global-route congestion map, sign-off ir of the partition
       with those feed points
     - the top routed with 0 DRC markers; the partition's ir passed (0.40%)
       fed over its whole pins, not yet at the M6 crossings
   * - 10
     - A partition of 75 x 105 um also holds its nine SRAMs, so at about
       3,700 um2 of cells its utilization is 54 to 59%, not 48%.
     - moderate, floorplan size
     - Utilization is counted over the core less the macros, and the
       partition grows to 70.4 x 123.1 um and the die to 184.7 um tall.
     - the floorplan check in CI, reporting utilization by that count
     - passes on the placed partition
   * - 11
     - The line buffer pairs stand above the sector pins in the centre third.
       The return data runs west from its pins to the fenced sector registers
       and back east to the macros, so the band east of the fence carries it
       twice. A trial global route overflowed on 4,584 gcell edges with a
       stand-in netlist and did not finish with the real one.
     - serious, routing
     - The four pairs are centred on the boundary of the west and centre
       thirds, two on each side of the fence, and the top's M6 keeps back 10%
       of its tracks instead of 25%.
     - the top's global-route congestion report
     - at placement only: 1,765 edges over after the move, 168 with M6 at
       10%, 45 at 48 lines
   * - 12
     - A core reset alone while load A's request for line X is outstanding in
       window slot 0. After the reset load B takes slot 0 for line Y, and A's
       return, which the memory side still owes, names slot 0 and would be
       written as B's data.
     - serious, wrong data
     - The memory side treats the reset as the loss of its credits and
       delivers or drops every return owed from before it ahead of its first
       new credit. The unit writes only sectors that have been sent, and
       nothing is sent before that credit.
     - ``core_reset`` (returns owed at the reset, with data no later request
       can have, delivered 0 to 30 cycles after B holds slot 0), the bench's
       own check that no such return follows a new credit
     - passed. Fails when the unit also writes sectors not yet sent, and when
       the bench delivers the returns after its first credit
   * - 13
     - A load takes slot 4 after one that left lane 3's metadata at entry 7,
       window 0. Its lane 0 gets entry 7 again (line A), lanes 1 and 2 lines
       of their own, and lane 3 entry 9 (line B). If the merge for line A reads row 4 at the edge at which line
       B's leader writes lane 3, the read returns the old row while lane 3's
       pending bit is set, and lane 3 takes line A's bytes.
     - serious, wrong data
     - The merge samples the pending bits at the edge that reads the row,
       before that edge's updates, so lane 3 waits for line B's own task.
     - ``stride`` (the return of line A swept, as a miss 1 to 12 cycles after
       its request and as a hit 4 to 19 cycles after the load is taken, the
       meetings counted at the ports), ``stride`` at 24 lines
     - passed, 8 and 12 meetings. Fails with the pending bits sampled a
       cycle late
   * - 14
     - The interface gave the credit count after reset, the limit of 64 and
       the first cycle of a new grant, but left the cost of a two-sector
       request implicit, and the bench granted a credit in the fifth cycle
       after ``rst_n`` rises. When the reset synchronizer resolves a cycle late
       the unit loses that credit, and the memory side's count stays one
       ahead of the unit's.
     - moderate, lost credit
     - The interface counts the first grant edge by edge, from the sixth cycle
       after ``rst_n`` rises, and states that a request takes one credit
       whether it carries one sector or two. The bench grants from that cycle
       and counts requests against the credits received five cycles earlier.
     - ``credits`` (credits during a reset, then exactly 3, 1, 5 and 7
       credits for as many requests), ``core_reset``, the credit check in
       every run
     - passed. Fails when a two-sector request takes two credits
   * - 15
     - The ring stop's toggle stands at 1 and a core reset alone clears the
       core side. If the core's copy of the last toggle seen were reset to 0,
       it would take the standing 1 for an edge at the end of reset and
       capture the settings bus at a time unrelated to the ring, while a ring
       write may be changing it.
     - serious, wrong settings
     - The toggle synchronizer and the last toggle seen are left out of the
       core reset and follow the toggle through it, so only a change after the
       reset captures.
     - ``first_write`` (the sweep again with the toggle at 0 and at 1), the
       bench's check of the first ``ld_ready`` after every core reset
     - passed. Fails with the last toggle seen reset to 0
   * - 16
     - The top's IR drop run sees each partition only as a block whose timing
       view carries no power. The four partitions, with 36 of the 44 SRAMs,
       would then draw nothing from the top's grid, the top would pass on its
       own cells and line buffer alone, and the partitions' own runs, fed at
       their pins, never see the top's share.
     - serious, IR target
     - The top's configuration loads each partition with the power that its
       own sign-off run measured (67.97 mW, cells and macros), and the top's
       run reports the total.
     - sign-off power and ir of the top
     - the first top run drew 74.4 mW in all; with the partitions loaded,
       347 mW and 4.24% of drop on VDD, a miss that stays open
   * - 17
     - Revision A's routed top, built at A's 422 ps and timed with B's 515 ps
       on the sector return. A's hold repair put four hold cells (157 ps)
       ahead of the port buffer of ``sret_tag[1]``, whose path to
       ``u_line_table.return_lower[4]`` then misses setup by 10.4 ps before
       any pin moves, and the ECO may neither remove nor resize A's cells.
     - serious, revision B misses timing
     - Revision A's layout flow repairs the ``sret_*`` and ``wb_*`` ports
       against B's budgets, and sign-off times A at its own. B repairs setup,
       hold and slew on its extracted routes.
     - the first stage of the ECO, which times A's routed top with B's
       budgets, and sign-off slack of B
     - flow only: on the latest A built so, +34.1 ps before the move and
       +26.0 ps in B; A at its own budgets gave B +1.7 ps
   * - 18
     - The sector pins moved to the west third in revision A's order. The
       return's valid, tag and sector pins, whose paths have logic ahead of
       their registers, then stand 83 um from the sector port fence instead of
       3 um, and ``sret_tag[5]`` to ``u_line_table.return_upper[0]``, whose
       register is clocked 47 ps ahead of the mean, misses setup by 18.7 ps
       after B's repair.
     - serious, revision B misses timing
     - The pins stand as the mirror image of A's row about the fence, so that
       each is about as far from the fence as in A and its wire about as long.
     - the pin stage, which fails on a pin out of that order, and B's report
       of the sector ports' slack
     - flow only: +12.3 ps in the mirrored order on the same build of A
   * - 19
     - The ECO routes only the 573 sector nets and keeps every other wire of
       A. All sector wires turn into the fence through the 2 um between the
       last west line buffer macro's halo and the fence, since M1 to M4 are
       blocked over the macros, and the detailed route ends with 178
       violations between x = 80 and 95 um, and 282 after a second call.
     - serious, revision B does not route
     - Every signal net but the clock tree's is routed again from a new global
       route, and the clock nets keep A's wires.
     - the ECO's route and finishing stages, which fail on a DRC violation,
       and sign-off routing and drc of B
     - flow only: no violation on three builds of A, in 2 to 3 minutes of
       detailed route
   * - 20
     - A repair of slew, load and fanout alone on B's new routes. On A built
       at its own budgets, hold at ``u_line_buffer.return_data[408]`` from
       ``sret_data[408]`` fails by 2.9 ps at the fast corner. On A built
       against B's budgets, with the repair held to the sector nets, two pins
       of other nets end 9% and 14% over the slew limit (``hold10547/A``).
     - serious, hold and slew
     - Setup, hold and slew are repaired on the extracted routes on any net
       but the clock tree's, once in the functional mode and once with the
       scan controls free, with every cell of A locked and dont_touch.
     - the ECO's report at the finishing stage, sign-off slack and electrical
       of B
     - flow only: hold +11.0 ps or more and no limit broken, on three
       builds of A
   * - 21
     - The 3% has no agreed base. Finding 7 took about 570 cells (3% of the
       planned 19,000), the specification about 1,000 (3% of the synthesized
       top), and the routed top has 50,811 placed cells, so the same ECO
       passes or fails by the count chosen. Nor does the plan say whether a
       resized or removed cell counts.
     - moderate, revision B's limit
     - Every added, removed, resized or moved cell counts against A's placed
       cells at the same level, as sign-off's frozen and placement figures
       give them. B's configuration holds this to 3% as the goal
       ``changed_cells_pct``, and the ECO's last stage fails above it.
     - sign-off frozen, placement and goals of B, and the ECO's own count
     - passed on A built at its own budgets: 60 cells added, none moved,
       0.12%
   * - 22
     - Sign-off's equiv and rtl checks hold ``scan_en`` and ``scan_mode`` at 0
       (the ``[[inserted]]`` entry), so an ECO that broke or reordered a scan
       chain would pass both.
     - serious, scan
     - B's routed netlist is proved equal to A's, register by register with
       the scan controls free.
     - ``make eq-revision-b``
     - passed on three builds of A; a copy of B with the scan inputs of two
       flops swapped fails
   * - 23
     - Sign-off's ``pins`` and ``pin_order`` items cannot be kept in B's
       ``[frozen]`` table, because the sector pins move and ``clk`` and
       ``rst_n`` change their rank among the south edge's pins. Nothing would
       then notice another pin moved, or a sector pin out of its order.
     - moderate, pins
     - The ECO's pin stage compares every other pin's shapes with A's and the
       sector pins' order and place, and fails on any difference.
     - the pin stage
     - passed: 573 pins moved, no fault
   * - 24
     - B's configuration cannot include A's locked limits, whose 375 ps and
       422 ps port entries would bind first, so B's limits stand outside the
       lock. Sign-off's lock check then passes on B with only a note that its
       limits are its own, and a later edit of them would go unseen.
     - moderate, revision B's sign-off
     - B has its own limits file, A's with B's two budgets, to be locked
       beside A's.
     - sign-off lock of B
     - closed: B's limits file is now among the locked files, equal to the
       project's copy, and sign-off's lock check compares it on every run
       of B
   * - 25
     - Revision B's sector return data on the top of commit ``9cd1346``:
       sign-off read -21.0 ps at 17 endpoints, each behind four or five hold
       cells and a port buffer sized as one (``sret_data[139]``: 303 ps of
       them at the slow corner). At the
       fast corner those paths had 108 ps to 111 ps of hold to spare, so the
       padding was not needed. The routed top's repair had run only with the
       scan controls free, where setup reads about -4 ns on paths that no
       mode times, so it never repaired setup and never took back padding
       that the global routes' estimate had laid (their clock arrivals ran to
       455 ps, against 402 ps once extracted). The same cause left A 1.5 ps
       short on ``ld_valid``.
     - serious, both tops miss timing
     - The routed repair runs a second pass in the functional mode, which
       repairs setup to 25 ps on A and in B's ECO, keeping hold, and B's ECO
       sizes A's padding on the sector return paths down in place where its
       longer wires left hold to spare (five cells). Clocking
       the return registers at the mean, the earlier plan, was not needed:
       they lie 37 ps from the mean reference's arrival at the slow corner
       and the other way at the fast one, which is mostly the 5% derate on
       each side.
     - B's finishing stage and sign-off slack of A and B
     - closed by sign-off's slack check: A +29.0 ps setup, +10.0 ps hold;
       B +17.7 ps, +11.1 ps (without the sizing, -1.0 ps); the whole runs
       are in the run record "Closing both levels to sign-off"
   * - R1
     - Cutting the top's setup margin to the 12 ps that flow and sign-off
       differed by on ``sret_data[489]``. B's pin move takes up to 44 ps from
       the sector return paths and its ECO can only add and resize cells. A
       repaired to 10 ps gave B -4.0 ps in sign-off, and A at 25 ps gave B
       +17.7 ps, so 13 ps less leaves about +5 ps against a spread of 17 ps
       between builds.
     - serious, revision B fails sign-off
     - The 25 ps margin stays on the top. Every cure is judged with B's ECO
       and B's sign-off as well as A's.
     - B's ECO and sign-off on the new A, with B's worst sector return slack
       in the run record "Release 1.1"
     - closed: the margins stay (run record "Setup margins judged again")
   * - R2
     - Dropping the hold repair on the global routes. After the tree stage's
       hold repair, 120 sector return ends missed hold by up to 15.8 ps on
       the global routes, the setup repair there (+44.9 ps) was undone to
       protect hold, and the stage ended at -57.1 ps, past the 47 ps allowed
       into detailed routing.
     - serious, top flow stops
     - Hold is still repaired on the global routes ahead of their setup
       repair, to 0 ps, and the repair on the extracted routes keeps the
       margin that sign-off needs.
     - the top's global route stage report
     - closed: the new top's global routes end at +2.9 ps setup, +3.8 ps
       hold and 16 gcell edges over the adjusted capacity, none short of
       tracks (run record "Hold repair margins")
   * - R3
     - Taking out port buffers. A top port wired straight to a partition pin
       has no buffer or pad and fails the top's electrical check (the top
       already needed 64 buffers on the partitions' scan outputs), the
       partition's own check needs its buffers, and many are hold cells
       already.
     - moderate, no gain
     - Counted as no gain. They stay unless a run shows sign-off accepting
       less.
     - sign-off's electrical check at each level
     - closed: no port buffer removed (run record "Port buffers")
   * - R4
     - The plan called the 44,200 cells that the layout adds about 20% of the
       estimate of 127,000. They are 35%, and the excess over the estimate is
       25,500. With the port buffers kept, hold, setup, tree and tie cells
       (36,400) would have to lose 70% to reach it, while scan padding is
       8,800 of them.
     - moderate, aim out of reach
     - The figures are corrected, each cure has an expected gain, and the
       cell count stays listed as a miss with its measured figure and cause.
     - cells by origin before and after each cure, and the pending list
     - closed: counts in the run records of each cure and "Cells by origin";
       the cell count stays in the pending list
   * - R5
     - Crediting a shorter tree with about 10 ps of hold per 100 ps of tree.
       Hold binds at the fast corner, where the same tree is 194 ps against
       398 ps slow, so the gain is about 5 ps per 100 ps, under the flow's
       10 ps hold margin.
     - minor, gain overstated
     - Hold gains from the tree are credited to lower skew between
       registers, and measured.
     - flat timing's skew and insertion at both corners, with hold padding
       counted by origin
     - closed: three tries at a tree with lower skew gained nothing (run
       record "Clock tree skew and hold, three tries")
