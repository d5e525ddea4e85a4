=====================================
Mutants: survivors at both levels
=====================================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic at each level, and runs every bench run against each one. A
mutant is caught when a run fails or hangs. The partition is judged through the
top's bench, with the mutant in all four partitions. The top also runs the
extra benches at 24 and 32 lines. The bars are 85% of the 30 and 70% of the 20.

Both levels were run with signoff 1.6d as
``signoff run signoff/lrc_{part,top}.toml -j 4 --only lock,design,bench,mutants,coverage``,
first on the committed bench and then on the bench with the two steps described
below. The RTL was the same in both runs, and so was the draw. The last column
is the recorded sign-off run of release 1.2 (commit ``21c7d71``), whose top RTL
drops returns ahead of their request. The top's draw changed with it, and the
partition's did not.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
     - Release 1.2
   * - Partition
     - all
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
   * - Partition
     - control
     - 16 of 20 (80%)
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - Top
     - all
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
     - 27 of 30 (90%)
   * - Top
     - control
     - 20 of 20 (100%)
     - 20 of 20 (100%)
     - 19 of 20 (95%)

The top's four survivors are the same mutants before and after, and all four
are argued equivalent below, so the top still stands exactly at its bar. In
release 1.2 sign-off's own proof settled top mutant 22 as equivalent, and the
draw took top mutant 101 (control), the top's copy of partition mutant 99 in
``u_part3``, which survives for the same reason. Lines
and branches stayed at 100% at both levels (217 and 84 at the partition, 742
and 250 at the top). The partition's run took 9 min before and 11 min after,
and the top's 29 min before and 31 min after, on a machine shared with layout
runs.

Survivors
=========

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - Level
     - Mutant
     - Change
     - Outcome
   * - Partition
     - 3 (all)
     - ``lrc_leader.v:152``, next value of ``record_fields`` stuck at 1
     - argued equivalent
   * - Partition
     - 22 (all)
     - ``lrc_slot_state.v:74``, pending bit of lane 0, window 1, in load slot
       15 stuck at 1
     - caught by ``stride``
   * - Partition
     - 97 (control)
     - ``lrc_slot_state.v:49``, ``set_hit`` of load slot 12 stuck at 1
     - caught by ``stride``
   * - Partition
     - 99 (control)
     - ``lrc_leader.v:172``, ``record_fields`` stuck at 1 as the load enable
       of ``record_windows``
     - argued equivalent
   * - Partition
     - 101 (control)
     - ``lrc_slot_state.v:50``, ``clear_hit`` of load slot 6 stuck at 0
     - caught by ``stride``
   * - Partition
     - 104 (control)
     - ``lrc_leader.v:172``, ``record_fields`` stuck at 1 as the load enable
       of ``record_sign``
     - argued equivalent
   * - Top
     - 6 (all)
     - ``lrc_line_cam.v:40``, ``keep_valid`` stuck at 1 in the keep term of
       entry 19
     - argued equivalent
   * - Top
     - 10 (all)
     - ``lrc_meta_write.v:48``, ``write_windows[2]`` of ``u_part0`` stuck at 1
     - argued equivalent
   * - Top
     - 22 (all)
     - ``lrc_settings.v:48``, reset value of ``cap_raw`` 9 instead of 1
     - argued equivalent
   * - Top
     - 24 (all)
     - ``lrc_retire.v:68``, reset value of ``pick_load`` 1 instead of 0
     - argued equivalent
   * - Top (1.2)
     - 101 (control)
     - ``lrc_leader.v:172``, ``record_fields`` of ``u_part3`` stuck at 1 as
       the load enable of ``record_windows``
     - argued equivalent, as partition 99

Pending bits in every load slot
===============================

Mutants 22, 97 and 101 each break the pending bits of one load slot. A pending
bit that stays set, or is set by a metadata write for another slot, changes
nothing while the lane's entry names only its own line. It shows when the same
load takes that entry again for another line, because the lane then takes the
other line's bytes (the specification, section Merge). The ``stride`` run
already made a load reuse its own entries, but only in the lowest load slots.

We added a sweep to ``stride`` that puts such a load into each of the 32 load
slots in turn. Loads on one line whose return is held fill the slots below, and
keep one entry. The load under test has every lane on line A at an offset from
61 to 63, so that each element straddles both windows, except lane 1 on line B
and lane 2 on line C. Under a cap of 3 (2 for slot 0) line C can start only
when A's entry is freed, and takes it again. The next load's leader then writes
all 32 lanes while C is still outstanding, so a write that lands in the wrong
slot's row is seen. In slot 31 the next load has no free slot until this one
retires, so that slot tests stuck bits alone. The run checks at the ports that
C was requested after A returned and before B did, and that the next load's
lines were requested before C returned, in all 32 slots. It fails otherwise. The sweep also runs alone as
``+test=slot_reuse``, and the step below as ``+test=entry_return``.

On the three mutants the sweep reported, for example::

  ERROR cycle 14122: writeback of tag 204 (accepted in cycle 14000) differs from the reference

with lanes 0, 8, 16 and 24 wrong for mutant 22.

Argued equivalent
=================

No proof was run for these. At the partition, sign-off's own proof leaves
every input of the partition free, and found differences under inputs that the
top never drives. At the top it did not finish within its time limit. The
arguments below hold for every stimulus at the top's ports.

* Partition 3, 99 and 104. ``record_fields`` is 1 in the cycle after a leader
  (t+1), and loads ``record_slot``, ``record_offset``, ``record_size``,
  ``record_sign`` and ``record_windows`` from the current warp at the edge
  that ends t+1. With the mutants these registers also load at other edges.
  Their only reader is the metadata write stage, which takes them at the edge
  that ends t+2, because the top drives ``meta_valid`` exactly two cycles after
  ``lead_valid``. At that edge they hold what was loaded at the end of t+1 in
  both designs. Loads at other edges only change them while the write stage's
  clock gate is closed and ``meta_wen`` is 0. The top's copy of mutant 99 was
  set aside by sign-off's own rule.
* Top 6. The mutated netlist forces ``keep_valid`` only in the term that sets
  the valid bit of entry 19 from ``keep_entry == 19``. ``keep_entry`` is the OR
  of the indices in the registered hit vector. That vector is non-zero only in
  the cycle after a lookup, when ``one_valid`` is 1, and then ``keep_valid`` is
  1 in the original too. When it is zero, ``keep_entry`` is 0 and the term is
  0 in both. The vector is never more than one-hot, because the CAM allocates
  only on a miss against all valid entries, leaders are at least two cycles
  apart, and a new entry is valid and written before the next compare.
* Top 10. ``write_windows[2]`` is lane 1's window-0 bit in ``set_bits`` and
  has no other reader. Stuck at 1, it sets lane 1's window-0 pending bit
  whenever lane 1 is matched. Where the element touches window 0 the bit is set
  anyway. Where it lies wholly in window 1, a window-0 task may merge the lane,
  but ``lane_write`` enables only bytes of the element, and of its extension,
  that lie in the task's window, so nothing is written and the bit is cleared.
  A take clears the row before the slot's next load.
* Top 22. ``cap_raw`` is loaded at the first capture of the settings after a
  reset. Until then ``configured`` is 0, so ``ld_ready`` is 0, no warp is
  queued and no leader can be picked. ``cap`` follows ``cap_raw`` one cycle
  after the capture, and a load taken after the capture reaches the leader
  select two cycles after it is taken.
* Top 24. ``pick_load`` is reloaded at the first edge after reset. Until then
  ``pick_valid`` is 0, so ``pick_onehot`` is 0, and the value copied into
  ``rd_load`` is read only with ``rd_valid`` (the load slots' release, the tag
  table read and the partitions' assembly read and lane keep bits).

Entries that come back
======================

While looking at top mutant 6 we also added a step to ``full``. With the cap at
its top, 50 new lines take every entry, and after they drain lines 47 down to
23 of that list come back in one load under a cap of 2, followed by two new
lines. Whichever line took the last entry meets its line again. An entry left
valid after its release would take that line as a hit that the cap does not
count, and a third line would go out. The step also fails when fewer than 24
lines were in flight at once.

New checks seen failing
=======================

Each new check was run once against a copy of the RTL, kept outside the
repository, with a fault switched in. The repository's RTL is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Fault in the copy
     - Report
   * - Leader select counts one line more than it holds against the cap
     - ``ERROR cycle 9000: a load took its own entry again in only 0 of 32 load slots``
       (sweep alone)
   * - Cap clamped to 16
     - ``ERROR cycle 686: only 16 lines in flight with every entry to fill``
       (entry step alone)
   * - Entry 0 never leaves the CAM
     - ``ERROR cycle 3380: 3 lines in flight, above the limit of 2`` (``full``)

The sweep and the entry step were also run at 24 and 32 lines (``stride`` and
``full`` at 24, ``full`` at 32), where they pass. At 48 lines ``stride`` went
from 11,529 to 17,485 cycles and ``full`` from 2,992 to 4,016, and the watchdog
of ``stride`` was raised from 15,000 to 25,000 cycles.

Not covered
===========

The seven mutants above are argued, not proved. The run table in the
specification, section Verification, does not yet list the two new steps.
