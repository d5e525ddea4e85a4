===========
Release 1.1
===========

Release 1.1 takes out cells that no limit needs, each at its cause, and keeps
the RTL, ``LINES`` = 48, the testbench, the pins and edges and every limit of
release 1.0. Three cures gained cells: the scan chains are ordered again once
the clock tree is built, hold is repaired to 0 ps on estimated wires, and tie
cells are shared. The clock tree, the setup margins, the port buffers and the
partition's outline stay as they were, for the reasons in their run records.
Revision B is made by its unchanged ECO script on the new revision A.

Sign-off runs
=============

``make signoff`` ran from a clean checkout of commit ``cedff6e`` with
``SIGNOFF_JOBS="-j 6"`` in 3 h 5 min (184 min 34 s, 13:07 to 16:12). The
commits after ``7f9c13c``, on whose build the cures were judged, change only
documents, pictures, records, CI's step order and the placement guards' fault
runs; the rebuilt layouts gave the same figures to the last digit as the
recorded runs on a clean checkout of ``7f9c13c``, and sign-off's ``rebuilt``
check found the rebuilt views equal to the committed ones. That checkout did
not stand where the sign-off command looks for the locked limits, so the
``lock`` check was not applicable in the three recorded runs. The limits were
then made reachable from the checkout's folder; a ``--only lock`` run passed at
each level, and so did the ``lock`` check of each release run.

The release runs are the three commands of ``make release``, each started on
the same checkout as soon as its level's recorded run had ended, the partition
and revision B beside the last 20 minutes of ``make signoff``.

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
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks, 31 min 42 s
     - +40.8 ps
     - +8.5 ps
     - 61.78 mW
     - 0.46%, 0.42%
   * - ``lrc_top``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 31 checks, 87 min 55 s
     - +46.6 ps
     - +13.6 ps
     - 309.01 mW
     - 2.27%, 2.19%
   * - ``lrc_top_b``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 32 checks, 82 min 47 s
     - +31.2 ps
     - +13.2 ps
     - 309.10 mW
     - 2.27%, 2.19%

The own checks that ``make signoff`` runs after the three recorded runs all
passed: flat timing of A (+33.0 ps setup, +11.2 ps hold, skew 73.5 ps and
insertion 404.0 ps at the slow corner) and of B (+30.6 ps, +11.2 ps, 78.0 ps,
407.4 ps), the target checks, the scan shift (16 of 16 chains in the
partition, 88 of 88 at the top in A and B), the four-state reset (2 of 2, 4 of
4 in A and B), the fault cases of each (9 of 9, 10 of 10, 2 of 2, 1 of 1), the
feed check at both levels and B's equivalence with A.

Revision B changed 0.29% of A's cells (133 added, 1 resized, none moved or
removed), and sign-off's frozen check passed on all 9 items. The tops now take
each partition's power from the partition's own run (61.78 mW), where release
1.0 added a fixed 61.56 mW.

Release 1.0 against 1.1
=======================

Sign-off figures are those of the recorded runs (``runs/signoff.csv``), flat
figures those of ``make flat-timing`` and ``make flat-timing-b``, and cell
counts those of ``scripts/cell_count.py``. Release 1.0's figures come from
the clean checkout of commit ``2f25d56``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Run
   * - Placed cells, partition
     - 25,034
     - 22,904
     - sign-off ``size``, ``scripts/cell_count.py``
   * - Placed cells, top (A)
     - 52,406
     - 45,956
     - sign-off ``size``, ``scripts/cell_count.py``
   * - Placed cells, top (B)
     - 52,486
     - 46,089
     - sign-off ``size``
   * - Placed cells, unit (A)
     - 152,542
     - 137,572
     - sum of the above
   * - Cell area, partition and top
     - 3,601.9 and 6,827.4 um2
     - 3,500.1 and 6,361.6 um2
     - sign-off ``figures``
   * - Utilization, partition
     - 49.0%
     - 47.7%
     - flow's final report (cells, taps and buffers over the core less macros)
   * - Die area, partition and top
     - 8,669.6 and 55,927.0 um2
     - the same
     - sign-off ``goals``
   * - Power, partition
     - 61.67 mW
     - 61.78 mW
     - sign-off ``power``
   * - Power, top A and B (four partitions included)
     - 308.26 and 308.39 mW
     - 309.01 and 309.10 mW
     - sign-off ``power``
   * - Power of the top's own cells (A)
     - 14.95 mW
     - 14.82 mW
     - sign-off ``power``, less ``macro_power_mw``
   * - Setup and hold, partition
     - +14.8, +8.6 ps
     - +40.8, +8.5 ps
     - sign-off ``slack``
   * - Setup and hold, top A
     - +29.0, +10.0 ps
     - +46.6, +13.6 ps
     - sign-off ``slack``
   * - Setup and hold, top B
     - +17.7, +11.1 ps
     - +31.2, +13.2 ps
     - sign-off ``slack``
   * - Setup and hold, flat A
     - +31.0, +8.3 ps
     - +33.0, +11.2 ps
     - ``make flat-timing``
   * - Setup and hold, flat B
     - +38.5, +8.3 ps
     - +30.6, +11.2 ps
     - ``make flat-timing-b``
   * - Skew and insertion, flat A, slow corner
     - 82.1, 402.0 ps
     - 73.5, 404.0 ps
     - ``make flat-timing``
   * - Skew and insertion, flat A, fast corner
     - 49.6, 210.7 ps
     - 35.5, 203.5 ps
     - ``make flat-timing``
   * - Skew and insertion, flat B, slow corner
     - 83.0, 402.5 ps
     - 78.0, 407.4 ps
     - ``make flat-timing-b``
   * - IR drop, partition (VDD, VSS)
     - 0.45%, 0.47%
     - 0.46%, 0.42%
     - sign-off ``ir``
   * - IR drop, top A (VDD, VSS)
     - 2.27%, 2.19%
     - 2.27%, 2.19%
     - sign-off ``ir``
   * - Revision B's changed cells
     - 0.16% (80 added, 5 resized)
     - 0.29% (133 added, 1 resized)
     - sign-off ``goals``, ``frozen``

The unit places 14,970 cells fewer, 9.8% of release 1.0's count, and stands
8.3% over the requirements' estimate of about 127,000 (20.1% before). By
origin, hold repair fell from 23,788 to 10,791 cells, setup repair from 10,203
to 8,576 and tie cells from 721 to 101, while port buffers (8,951 and 8,970)
and the clock trees (1,743 and 1,709) hardly moved.

Power fell at the top's own cells by 0.13 mW and rose in each partition by
0.11 mW. The top's figure also rose by 0.88 mW because it now counts each
partition at 61.78 mW instead of the fixed 61.56 mW, so 0.44 mW of its rise is
that correction. The partition's rise comes with its 5.5% longer wire, which
the run record on scan order traces to the new chain order. The register files
draw about 53 mW of each partition's 61.78 mW, and no cure touched them.

Other checks
============

On the same layouts, flat timing of both revisions, the target checks, the
scan shift through all 16 and 88 chains in A and B, the four-state reset at
both levels and in B, the feed check, B's equivalence with A and every fault
case passed. The hand-off views were rebuilt and committed, and sign-off's
``rebuilt`` check passed at each level.

Findings R1 to R5 of the review table are closed by these runs and the run
records of the cures.
