Line tracking protocol
======================

The top tracks every line that a leader touches in a line entry, and every window of a
line that some load needs in a window slot of the line buffer. A window slot is also the
tag of the sector requests and returns for that window. Requests go out under credits,
returns come back in any order without back-pressure, and merge tasks move each returned
window into the assembly rows of the loads that wait for it. Because the top reads this
state in one cycle and writes it a cycle or two later, the rules below were checked with
two Murphi models before the tracking RTL was written. The models are in ``model/murphi``
and ``make model`` runs them with ``model/murphi/run_models.sh`` (not in CI).

Tracking state
--------------

The models keep the following state.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Table
     - Contents
   * - Line entry
     - valid, line, and per window: held, slot, requested and arrived bit per sector
   * - Slot table
     - per window slot: free, owning entry and window, unsent bit per sector
   * - Credits
     - count of unused credits, +1 per cycle with ``sreq_credit``, -1 per request
   * - Scoreboard
     - per load slot, entry and window: the sectors that the load needs
   * - Task queue
     - per load slot, entry and window: ready bit, one task selected a cycle
   * - Partition lanes
     - per load slot and lane: metadata entry, pending bit per window

A leader either hits a valid entry of its line or allocates a free entry. Every needed
window that holds no slot takes one from the free list, and every needed sector that is
not yet requested is marked requested and unsent. The scoreboard records the sectors that
the load needs. A request carries all unsent sectors of one slot and uses one credit. A
return sets the arrived bits of its sectors. When every sector that a load needs in a
window has arrived, that load and window become a task. Sending the task clears the
load's scoreboard bits for the window, and when no other load needs the window the slot
goes back to the free list and the window's requested and arrived bits are cleared. The
entry is freed at the end of the cycle in which neither of its windows holds a slot.

Cycle rules
-----------

The numbers count from the leader's broadcast in cycle t, and from an arrival written to
the line buffer in cycle a.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Tracking step
   * - t-1
     - Leader picked. It needs one free entry and two free slots after one entry and two
       slots are set aside for a leader still in track, and the valid entries plus that
       leader plus this one must not exceed the cap.
   * - t
     - Broadcast, partitions mark the matched lanes served.
   * - t+1
     - CAM lookup on the registered entries, allocation and scoreboard update at the end
       of the cycle. A task made ready by this hit is queued, never selected in t+1.
   * - t+2
     - ``meta_valid``. Earliest selection of a task from this leader.
   * - t+3
     - Metadata and pending bits written at the end of the cycle. Earliest task send.
   * - a
     - Arrived bits and scoreboard updated, and a task made ready by this arrival may be
       selected in the same cycle.
   * - a+1
     - Task sent, line buffer read, scoreboard bits cleared, window and entry released.
   * - a+2
     - Partitions read the metadata row and pending bits and merge.

Three same-cycle cases need care:

* A hit in cycle a on a window whose sectors arrive in that cycle counts them as arrived.
  Without this bypass the load waits for an arrival that has already happened and never
  retires.
* A hit in the cycle in which its window is released sees the window as idle, takes a new
  slot and requests the window again. The release itself never depends on the CAM result.
  The entry stays valid because the hit allocates into it.
* Entries and slots freed in a cycle are not allocated in the same cycle, and two windows
  allocated in one cycle take two different slots.

Decisions
---------

The plan leaves a few choices open, and the models check them as follows.

* The pick always reserves one entry and two slots, because it cannot know whether the
  leader will hit. The cap is compared with the number of valid entries, so cap 1 keeps
  one line in flight.
* A window is released when its last task is sent and the line buffer is read, not when
  the partitions merge a cycle later. The entry may therefore be free while its last
  merge is still pending, which is safe because a new leader of that entry writes its
  metadata at least three cycles later.
* A hit on a window released in the same cycle requests the window again rather than
  cancelling the release.
* A request carries every unsent sector of its slot, and a return may carry either
  sector of a slot alone.

Models
------

Both models use two line entries, four window slots, two load slots of two lanes, two
lines and up to two credits. A lane needs line sector 0, line sectors 1 and 2 (straddling
both windows) or line sector 3 of either line, so two loads can need different sectors of
one window, one window of a line each, or the same sectors. The cap is chosen at the start
of each run as 1 or 2, and at cap 1 a load that touches two lines reuses its own entry.
Each load slot takes one load, so every run ends and a hang shows as a state with no way
forward.

``messages.m`` fires one message at a time in any order: a load, a leader (lookup,
allocation, requests and scoreboard in one step), a credit, a request, a return of any
outstanding sectors of a slot, a task with its release, and a writeback. Entries and
slots are scalarsets, so the free list may hand out any free entry or slot. A return that
its slot does not expect, a second request for an outstanding sector, a release with a
request unsent or a return outstanding, and a merge of the wrong line are errors.

``pipeline.m`` fires one rule per clock cycle with the credit and return pins as inputs.
It holds the registered state of the leader register, track stage, the two metadata
stages, the selected task and the task being merged, the return register, and every table
above, and it computes the next state from the old one. Allocation takes the lowest free
entry and slot, and requests go out from the lowest slot with unsent sectors.

Both models check these properties:

* Ownership: a held slot belongs to exactly the window that names it, a line has at most
  one entry, and the valid entries never exceed the cap.
* Data: arrived sectors hold their entry's line, a merge reads only sectors that arrived
  for the lane's own line, and no lane is merged twice.
* Order: every pending lane and every scoreboard bit names a valid entry whose window is
  held and requested, and in the pipeline a task never reaches the partitions before the
  metadata write of its leader.
* Progress: every run ends with every load written back with every lane merged (a stuck
  state in the message model, a stuttering one in the pipeline model, is a hang).

Results
-------

Measured with four threads on the shared build machine. A full ``make model``, with the
runs below and the C compiles, took about 18 minutes.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time
     - Result
   * - messages, 4 slots
     - 3,588,321
     - 165 s
     - no error
   * - messages, 3 slots
     - 1,887,399
     - 68 s
     - no error
   * - pipeline, 4 slots
     - 5,597,691
     - 234 s
     - no error

Each fix was removed once to see that the models catch its fault. A hang is shown with
the invariants removed, because they report the cause earlier.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Fix removed
     - Model
     - Result
   * - release clears the window state
     - messages
     - hang (no rule enabled), 1,459,412 states, 26 s
   * - release clears the window state
     - pipeline
     - hang (stuttering), 755,370 states, 14 s
   * - tasks write pending lanes only
     - messages
     - lane merged twice, 14,720 states
   * - tasks write pending lanes only
     - pipeline
     - lane merged twice, 42,441 states
   * - reservation counts the leader in track
     - pipeline
     - entries above the cap, 17,586 states
   * - hit sees the arrival of its cycle
     - pipeline
     - hang (stuttering), 5,776,379 states, 174 s
   * - hit keeps an entry released in its cycle
     - pipeline
     - slot held by a freed entry, 91,941 states
   * - task from a hit waits in the queue
     - pipeline
     - task before the metadata write, 518,949 states, 13 s

What the models leave out
-------------------------

The models cover only the top's tracking and the partitions' pending bits. They leave
out addresses, sector data, faulted and inactive lanes (a warp with no eligible lane
never reaches the tracking), the warp queue, the writeback timing and load slot reuse,
core and ring reset (so a dropped stale return is not modelled), and the round robin of
the request pick. At four slots every window of two entries has a slot, so the
three-slot run of the message model stands in for LINES above 32, where leaders wait for
slots. Two loads of two lanes do not reach the 24-line stride case of the design review
directly, but at cap 1 the same entry reuse by one load happens.

The RTL against the models
--------------------------

The RTL keeps the models' decisions, but its scoreboard is coarser and several
steps come later.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Step
     - Models
     - RTL
   * - Scoreboard
     - per load slot, entry and window, the sectors that the load needs
     - per window slot and load slot, one bit
   * - Task ready
     - when every sector that the load needs in the window has arrived
     - when every sector requested on the window's slot has arrived
   * - Lookup, allocation, requests
     - all in t+1
     - CAM compare in t, entry in t+1, slots and unsent sectors in t+2,
       scoreboard at the end of t+3
   * - Arrival in the hit's cycle
     - bypass into the hit's view of the window
     - no bypass needed, because tasks are made from the window's state in
       every cycle and never at the hit
   * - Earliest task from a hit
     - selected in t+2, sent in t+3
     - sent in t+5 through a return that completes the window, in t+7 when
       the window has already arrived
   * - Task selection
     - any ready task, one a cycle
     - one complete row at a time, lowest load first, the next row round robin
       a cycle ahead
   * - Release
     - in the cycle of the last task
     - in the cycle after the last task, unless a leader adds a load to the row
       in the task's cycle or the one before
   * - Slot allocation
     - lowest free slot, or any free slot
     - window 0 the lowest free slot, window 1 the highest
   * - Request and credit
     - a request sent in the cycle of its pick, a credit counted at the end of
       its own cycle
     - at the pins three cycles after the pick, and ``sreq_credit`` registered
       before it is counted

The models check the finer scheme. The RTL's coarser scoreboard and its later
steps were not modelled, and that they keep the properties above rests on the
reasoning below, not on a model run.

* Whenever the RTL finds a task ready, the models would too, because every
  sector that a load needs in a window has been requested on its slot. The RTL
  only makes tasks later. That changes no data, because a window stays held
  until its last task and the order of writebacks is free.
* A load can wait for a sector that only another load needs. A window has two
  sectors, and each requested sector returns, so the wait is at most that for
  the window's other sector and every load still retires.
* The later release keeps the models' order of release before hit. A leader
  that adds a load to the row up to the task's cycle cancels the release, and
  one whose slots are taken in the release cycle sees the window as free and
  requests it again, as in the models.
* The first task of a leader is sent in t+5 at the earliest, two cycles later
  than in the models, so it still reads the metadata row after its write.

The bench runs in the next section exercise these paths at the top's ports.

Tests from the findings
-----------------------

Each case below is covered by bench runs at the top's ports (see section
Verification). Cases 1 to 6 are the counterexamples of section Results turned
into tests. The bench checks outcomes at the ports, so the cycle cases are
reached by sweeping the time of a second load across the first one's arrival
and release.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Runs
   * - 1. Entry reused by its own load
     - ``stride`` under caps of 1 and 2, and at 24 lines with lane i at
       128*i
   * - 2. Hit on a released window
     - ``release``, a hit on window 0 while window 1 of the line is held back
   * - 3. Reservation with a leader in track, credits withheld
     - ``stride`` at cap 1, ``full`` with entries and slots full and credits
       withheld, ``credits``
   * - 4. Hit in the arrival cycle
     - ``release``, hits 20 to 59 cycles after a load, and ``hits``
   * - 5. Hit in the release cycle
     - the same runs
   * - 6. Earliest task from a hit
     - the same runs
   * - 7. Tags above 32 lines
     - every run at 48 lines, with ``full`` hitting windows in the upper half
       of the slots and ``mixed`` returning in random order
