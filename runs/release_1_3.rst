===========
Release 1.3
===========

Release 1.3 brings the placed cells back under release 1.1's count: the top's
placement keeps none of its own buffering, and the repairs after the clock
tree buffer on settled places (run record "The placer's own buffering (top)").
The RTL, the constraints, the partition's layout and views, the pins and every
limit are those of release 1.2. Revision A's top was laid out again, and
revision B made by its unchanged ECO script on it.

Sign-off runs
=============

``make signoff`` ran from a clean checkout of commit ``1d34888``, with an empty
build folder and ``SIGNOFF_JOBS="-j 6"``, in 2 h 39 min (05:21 to 08:01). The
checkout stood where the sign-off command finds the locked limits, so the
``lock`` check ran and passed in every run. The release runs are the three
commands of ``make release``, each started on the same checkout after its
level's recorded run had ended, the partition's beside the tops' recorded runs
and the tops' once ``make signoff`` had ended. Excerpts of all six runs are in
``runs/signoff_runs.txt``.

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
     - SIGNOFF PASS, 30 checks, 27 min 25 s
     - +40.8 ps
     - +8.5 ps
     - 61.78 mW
     - 0.46%, 0.42%
   * - ``lrc_top``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks, 92 min 40 s
     - +74.3 ps
     - +12.9 ps
     - 308.63 mW
     - 2.27%, 2.19%
   * - ``lrc_top_b``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 32 checks, 90 min 19 s
     - +44.3 ps
     - +12.9 ps
     - 308.79 mW
     - 2.27%, 2.19%

The partition's recorded figures equal those of release 1.2. The VSS drop of
revision B is read from the repeat run below; the other figures are those of
the runs on ``1d34888``, and the repeat gave the same. The own checks
that ``make signoff`` runs after the three recorded runs all passed: flat
timing of A (+63.6 ps setup, +11.2 ps hold, skew 73.7 ps and insertion
392.5 ps at the slow corner, 45.8 ps and 210.2 ps at the fast one) and of B
(+39.2 ps, +11.2 ps, 76.2 ps, 393.7 ps), the target checks (137,103 placed
cells, 8.0% over about 127,000, reported), the scan shift (16 of 16 chains in
the partition, 88 of 88 at the top in A and B), the four-state reset (2 of 2,
4 of 4 in A and B), the fault cases of each (9 of 9, 10 of 10, 2 of 2, 1 of
1), the feed check at both levels and B's equivalence with A.

Repeat run
==========

``make signoff`` ran again from a clean checkout of commit ``132b890``, whose
design, constraints, flow and sign-off files equal those of ``1d34888`` (the
commits between change documents, records and ``signoff/pending``'s text),
with an empty build folder and the same job count, in 70 min 19 s. The
partition, revision A's top and revision B's top gave SIGNOFF PASS (29, 30
and 31 checks, the lock check among them), the ``runs/signoff.csv`` that the
three runs wrote equals the committed one byte for byte, and every own check
passed with the figures above (flat timing, targets, scan shift, four-state
reset, fault cases, feed check, B equal to A). Revision B's drop is 2.27% on
``VDD`` and 2.19% on ``VSS`` there (``ir`` check, 2.2686% and 2.1891%), A's
2.27% and 2.19% (2.2653% and 2.1853%). The release runs were not repeated.

Release 1.2 against 1.3
=======================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Run
   * - Placed cells, top (A)
     - 47,943
     - 45,487
     - sign-off ``size``, ``scripts/cell_count.py``
   * - Placed cells, top (B)
     - 48,019
     - 45,615
     - sign-off ``size``
   * - Placed cells, unit (A)
     - 139,559
     - 137,103
     - sum of the levels
   * - Cell area, top (A)
     - 6,561.2 um2
     - 6,351.4 um2
     - sign-off ``figures``
   * - Power, top A and B (four partitions included)
     - 309.05 and 309.17 mW
     - 308.63 and 308.79 mW
     - sign-off ``power``
   * - Power of the top's own cells (A)
     - 14.84 mW
     - 14.43 mW
     - sign-off ``power``, less ``macro_power_mw``
   * - Setup and hold, top A
     - +62.7, +12.5 ps
     - +74.3, +12.9 ps
     - sign-off ``slack``
   * - Setup and hold, top B
     - +42.7, +12.1 ps
     - +44.3, +12.9 ps
     - sign-off ``slack``
   * - Setup and hold, flat A
     - +49.3, +11.2 ps
     - +63.6, +11.2 ps
     - ``make flat-timing``
   * - Setup and hold, flat B
     - +44.9, +11.2 ps
     - +39.2, +11.2 ps
     - ``make flat-timing-b``
   * - Skew and insertion, flat A, slow corner
     - 65.2, 411.9 ps
     - 73.7, 392.5 ps
     - ``make flat-timing``
   * - Skew and insertion, flat B, slow corner
     - 66.3, 412.0 ps
     - 76.2, 393.7 ps
     - ``make flat-timing-b``
   * - Revision B's changed cells
     - 0.16% (76 added, 1 resized)
     - 0.29% (128 added, 3 resized)
     - sign-off ``goals``, ``frozen``

Time
====

``make signoff`` took 2 h 39 min on ``1d34888`` and 70 min 19 s in the
repeat, against 68 minutes for release 1.2, and the tops' release runs 93 and
90 minutes against 51 and 45, on the same kind of machine and the same job
counts. The runs' reports do not say why, and the difference was not looked
into.
