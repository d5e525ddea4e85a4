===========
Release 1.2
===========

Release 1.2 mends the top's return path: a return that names a sector whose
request is not yet at the ``sreq_*`` pins is now dropped, as the interface
specification asks (run record "Returns ahead of their request"). The RTL of
the top changes by three compares on registers. The partition's RTL, netlist,
layout and views, the constraints, the flow, the pins and edges and every
limit are those of release 1.1. Revision A's top was laid out again by the
unchanged flow, and revision B made by its unchanged ECO script on it.

Sign-off runs
=============

``make signoff`` ran from a clean checkout of commit ``21c7d71``, with an empty
build folder and ``SIGNOFF_JOBS="-j 6"``, in 67 min 50 s (00:54 to 02:02). The
checkout stood where the sign-off command finds the locked limits, so the
``lock`` check ran and passed in every run. The release runs are the three
commands of ``make release``, each started on the same checkout after its
level's recorded run had ended, the partition's beside the tops' recorded runs
and the tops' once ``make signoff`` had ended.

.. list-table::
   :header-rows: 1

   * - Level
     - Recorded run
     - Release run
     - Setup (slow)
     - Hold (fast)
     - Power
     - IR drop (VDD, VSS)
   * - ``lrc_part``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks, 12 min 52 s
     - +40.8 ps
     - +8.5 ps
     - 61.78 mW
     - 0.46%, 0.42%
   * - ``lrc_top``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks, 50 min 36 s
     - +62.7 ps
     - +12.5 ps
     - 309.05 mW
     - 2.27%, 2.18%
   * - ``lrc_top_b``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 32 checks, 44 min 55 s
     - +42.7 ps
     - +12.1 ps
     - 309.17 mW
     - 2.27%, 2.19%

The partition's recorded figures equal those of release 1.1 to the last digit.
The own checks that ``make signoff`` runs after the three recorded runs all
passed: flat timing of A (+49.3 ps setup, +11.2 ps hold, skew 65.2 ps and
insertion 411.9 ps at the slow corner) and of B (+44.9 ps, +11.2 ps, 66.3 ps,
412.0 ps), the target checks, the scan shift (16 of 16 chains in the
partition, 88 of 88 at the top in A and B), the four-state reset (2 of 2, 4 of
4 in A and B), the fault cases of each (9 of 9, 10 of 10, 2 of 2, 1 of 1), the
feed check at both levels and B's equivalence with A.

The bench passes every run at both levels, ``credits`` with its early return
step among them. Mutants stand at 29 of 30 and 18 of 20 in the partition, as
before, and at 27 of 30 and 19 of 20 at the top, whose draw changed with its
RTL (run record on mutant survivors).

Release 1.1 against 1.2
=======================

Sign-off figures are those of the recorded runs (``runs/signoff.csv``), flat
figures those of ``make flat-timing`` and ``make flat-timing-b``, and cell
counts those of ``scripts/cell_count.py``. Release 1.1's figures come from the
clean checkout of commit ``cedff6e``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Run
   * - Placed cells, top (A)
     - 45,956
     - 47,943
     - sign-off ``size``, ``scripts/cell_count.py``
   * - Placed cells, top (B)
     - 46,089
     - 48,019
     - sign-off ``size``
   * - Placed cells, unit (A)
     - 137,572
     - 139,559
     - sum of the levels
   * - Cell area, top (A)
     - 6,361.6 um2
     - 6,561.2 um2
     - sign-off ``figures``
   * - Power, top A and B (four partitions included)
     - 309.01 and 309.10 mW
     - 309.05 and 309.17 mW
     - sign-off ``power``
   * - Power of the top's own cells (A)
     - 14.82 mW
     - 14.84 mW
     - sign-off ``power``, less ``macro_power_mw``
   * - Setup and hold, top A
     - +46.6, +13.6 ps
     - +62.7, +12.5 ps
     - sign-off ``slack``
   * - Setup and hold, top B
     - +31.2, +13.2 ps
     - +42.7, +12.1 ps
     - sign-off ``slack``
   * - Setup and hold, flat A
     - +33.0, +11.2 ps
     - +49.3, +11.2 ps
     - ``make flat-timing``
   * - Setup and hold, flat B
     - +30.6, +11.2 ps
     - +44.9, +11.2 ps
     - ``make flat-timing-b``
   * - Skew and insertion, flat A, slow corner
     - 73.5, 404.0 ps
     - 65.2, 411.9 ps
     - ``make flat-timing``
   * - Skew and insertion, flat A, fast corner
     - 35.5, 203.5 ps
     - 36.4, 216.1 ps
     - ``make flat-timing``
   * - Skew and insertion, flat B, slow corner
     - 78.0, 407.4 ps
     - 66.3, 412.0 ps
     - ``make flat-timing-b``
   * - IR drop, top A (VDD, VSS)
     - 2.27%, 2.19%
     - 2.27%, 2.18%
     - sign-off ``ir``
   * - Revision B's changed cells
     - 0.29% (133 added, 1 resized)
     - 0.16% (76 added, 1 resized)
     - sign-off ``goals``, ``frozen``

The top places 1,987 cells more, 2,304 of them setup repair, because the new
placement met the entry line lookup at -72.2 ps where release 1.1's met it at
+14.1 ps. The new compares are not on that path. The run record "Returns ahead
of their request" gives the paths and the placement, and the count stays open.

Time
====

``make signoff`` took 68 minutes here against 3 h 5 min for release 1.1 on the
same kind of machine, and the release runs 13, 51 and 45 minutes against 32, 88
and 83. The runs' reports do not say why, and the difference was not looked
into.
