====================================
Closing both levels to sign-off
====================================

The first full pass ended with the partition at SIGNOFF PASS and the top at
SIGNOFF OPEN on static IR drop. The limits then changed: the register files
count at their Liberty's own power, with no figure added, and each level's
outline has a goal. This record takes the misses class by class, each with the
run that showed it and the fix that followed. The closing runs are those of
``make signoff`` from a clean checkout, given in the last section.

IR drop and the feed model
==========================

Both levels are now fed as the specification plans, the top at its bumps and a
partition at the top's M6 crossings, from feed points that
``scripts/power_sources.py`` writes from the routed DEFs. The run record
"Static IR drop at the bumps and crossings" gives the causes and fixes. The
top went from 4.00% (VDD) and 3.85% (VSS) on the first-pass grid to 2.27% and
2.18%, the partition from 2.40% and 2.59% with its first straps to 0.47% and
0.38%. The feed check was seen to fail on the first-pass partition, whose
supply pins ran the length of each stripe: 672 pins had no top M6 strap of
their net over them.

Timing after the grid changes
=============================

The top now repairs setup to 30 ps on its global routes, because detailed
routing had taken up to 38 ps, and it is built to revision B's budgets on the
writeback and sector return ports. With the rebuilt partition's views, the
top's global route stage stopped at -57.1 ps on leader loop and window paths
into ``u_part3``::

  [INFO RSZ-9930] The repair is taken back (WNS 44.862, TNS 0.0, area +1.9%): it cost hold slack.
  Error: grt.tcl, 47 setup misses by 57.1 ps, over the 47 ps allowed into detailed routing

The setup repair had reached +44.9 ps, but 120 sector return data ends already
missed hold by up to 15.8 ps on the global routes, and the repair takes back
every step that costs hold slack. Hold is now repaired first. The stage then
reached +17.9 ps and the finished top +34.1 ps.

Layout rules
============

The top's first whole run failed ``drc`` on 424 markers of rule M4.S.2 inside
the partitions::

  fail rule/M4.S.2: 424 of 'Min. horizontal spacing between M4 : 40nm' at (69.67, 94.46) in lrc_top ...

The two vias on each register file rail under a 0.24 um strap left their M4
pads 12 nm apart. The partition's own run had passed, because the deck runs on
a sample of the die's windows and had drawn none of these. One M4 pad now spans
both vias.

The partition rebuilt with the joined pads failed its IR drop run from a clean
checkout, 0.59% and 0.67% at two clock tree buffers in the channel between two
assembly SRAMs. Tree buffers beside a macro now go onto a supply strap, and the
partition reads 0.45% and 0.47%.

Other misses
============

* The same top run ended the timing audit (``sdc``, ``clocks``,
  ``constrained``, ``exceptions``) at its 60 minute limit, on a machine running
  three sign-off runs at once. Both tops now take ``patience = 6``.
* One rebuild of the partition left its ``scan_en`` port driving five pins and
  failed the floorplan check, because ``buffer_ports`` leaves out an input held
  by case analysis. The scan swap now puts a buffer on the port.
* Mutants: the partition went from 28 to 29 of 30 and from 16 to 18 of 20 in
  control, and the top stays at 26 of 30 with its four survivors argued
  equivalent (run record "Mutants: survivors at both levels").
* The top's own scan outputs are gated with ``scan_mode`` at the chain ends,
  so that all 88 read 0 in functional mode.
* The cell count is recorded by origin (run record "Cells by origin"). The
  specification now plans about 150,000 cells as placed.
* Revision B's sector return misses setup after the move (design review,
  finding 25): 2.3 ps on one build, and 19.0 ps on the next, where A's flow
  kept 30 ps more on those paths. The return data registers behind the return
  clock gate are clocked about 37 ps early, so hold padding at the ports fills
  the window. This stays open.

First clean run
===============

``make signoff`` ran from a clean checkout of commit ``9cd1346`` in 1 h 56 min
(6,939 s), with the sign-off runs at ``-j 7``: synthesis, both levels and
revision B to GDS, the hand-off views, the three sign-off runs with
``--record``, then the project's own checks and their fault cases. Later
commits change only documents and records.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (slow)
     - Hold (fast)
     - Power
     - IR drop (VDD, VSS)
   * - ``lrc_part``
     - SIGNOFF PASS, 29 checks
     - +14.8 ps
     - +8.6 ps
     - 61.68 mW
     - 0.45%, 0.47%
   * - ``lrc_top``
     - SIGNOFF FAIL, 29 passed, ``slack``
     - -1.5 ps at 1 endpoint
     - +9.9 ps
     - 308.24 mW
     - 2.27%, 2.19%
   * - ``lrc_top_b``
     - SIGNOFF FAIL, 30 passed, ``slack``
     - -21.0 ps at 17 endpoints
     - +10.6 ps
     - 308.29 mW
     - 2.27%, 2.19%

The top's one miss is ``ld_valid`` to ``u_accept.ld_ready``::

  fail setup/func/SS: -0.001468 ns (at least 0), ld_valid to u_accept.ld_ready$_SDFF_PP0_/D; 1 of 19547 endpoints miss

The path carries four delay cells of hold repair, and the flow's own
extraction had it as met. Revision B's misses are the sector return data of
finding 25. Every other check passed at each level, drc and the timing audit
included, and the own checks all passed: flat timing of A (+8.1 ps setup,
+8.3 ps hold between registers, 81.9 ps of skew and 401.8 ps of insertion) and
of B (+18.8 ps, +8.3 ps, 83.4 ps, 401.2 ps), the targets, the scan shift
through all 16 and 88 chains and the four-state reset at both levels and in
B, the feed check, B's equivalence with A, and every fault case. Both tops
read the partition at the 61.56 mW of an earlier run of it, 0.12 mW under the
final one.

Setup at both tops
==================

Both misses of that run had one cause. The flow's repair on the top's extracted
routes ran only with the scan controls free, so that hold is repaired on the
shift paths too. In that mode setup reads about -4 ns on paths that no mode
times, and the repair gave up on setup::

  [INFO RCX-0910] Routed: setup slack -3988.682, total -1192569.818, hold slack 9.438, pins at or over limits 62.
  [INFO RCX-0970] The rounds end short of the target (setup), since setup is too far from its target for new wires to pay.

A therefore left detailed routing at -20.7 ps against the budgets it is built
to (B's on the writeback and sector return ports), and kept hold cells that
the global routes' estimate had laid: there the clock arrivals ran to 455 ps,
against 402 ps once extracted. On sign-off's slowest sector return paths of
B, ``sret_data[139]`` and ``sret_data[85]``, five cells (the port buffer, sized
as a hold cell, and four hold cells) took 303 ps at the slow corner, while
the fast corner had 111 ps and 108 ps of hold to spare. Clocking the return
registers at the mean, the next step that finding 25 had named, was not
needed: they lie 37 ps ahead of the mean reference at the slow corner and
39 ps behind it at the fast one, most of which is the 5% derate on each side.

A second pass of the repair now runs in the functional mode and repairs setup
to its margin, keeping hold. Revision B's ECO does the same, and sizes A's
padding on the sector return paths, in place, where the move left hold to
spare. Each step was judged by sign-off's slack check (``--only slack``,
with ``electrical``; B also with ``frozen``):

.. list-table::
   :header-rows: 1

   * - Build
     - Flow, setup at B's budgets
     - Sign-off A, setup, hold
     - Sign-off B, setup, hold
   * - Commit ``9cd1346``
     - A -20.8 ps, B -19.0 ps
     - -1.5 ps, +9.9 ps
     - -21.0 ps, +10.6 ps
   * - A and B to 10 ps
     - A +11.1 ps, B -0.5 ps
     - +30.2 ps, +9.9 ps
     - -4.0 ps at 3 endpoints, hold met
   * - A to 25 ps, B to 10 ps
     - A +23.5 ps, B +11.0 ps
     - +29.0 ps, +10.0 ps
     - -1.0 ps at ``sret_data[489]``, +11.1 ps
   * - B to 25 ps, A's cells held
     - B +11.0 ps
     -
     - not run
   * - B sizes A's return padding (5 cells)
     - B +22.8 ps
     -
     - +17.7 ps, +11.1 ps, frozen 9 of 9

Building A to 560 ps on the sector return instead (45 ps over B's budget)
stopped at global route, 52.3 ps short of the 30 ps margin there, so A stays
at 545 ps. On ``sret_data[489]`` the flow and sign-off differ by 12 ps: 7.6 ps
from the reference register that each picks for the mean clock arrival, and
4.5 ps of wire delay.

Closing runs
============

``make signoff`` ran from a clean checkout of commit ``2f25d56`` in 2 h 33 min
(9,180 s), with the sign-off runs at ``-j 7`` on a machine that also ran the
test command and, for the last 30 minutes, two of the release runs below.
It rebuilt layouts equal, byte for byte, to the working build's, and every run
gave SIGNOFF PASS with ``--record``:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (slow)
     - Hold (fast)
     - Power
     - IR drop (VDD, VSS)
   * - ``lrc_part``
     - SIGNOFF PASS, 29 checks
     - +14.8 ps
     - +8.6 ps
     - 61.67 mW
     - 0.45%, 0.47%
   * - ``lrc_top``
     - SIGNOFF PASS, 30 checks
     - +29.0 ps
     - +10.0 ps
     - 308.26 mW
     - 2.27%, 2.19%
   * - ``lrc_top_b``
     - SIGNOFF PASS, 31 checks
     - +17.7 ps
     - +11.1 ps
     - 308.39 mW
     - 2.27%, 2.19%

Excerpts::

  SIGNOFF PASS lrc_part: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS lrc_top: 30 passed; not applicable: frozen, antenna, faults, record
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lrc_top_b: 31 passed; not applicable: antenna, faults, record

B's goals hold ``changed_cells_pct`` at 0.1622 (at most 3) and its frozen
check passed 9 of 9. The project's own checks then passed: flat timing of A
(+31.0 ps setup, +8.3 ps hold between registers, 82.1 ps of skew, 402.0 ps of
insertion) and of B (+38.5 ps, +8.3 ps, 83.0 ps, 402.5 ps), the targets
(register files lowest 5.877 mW and 5.879 mW, partition utilization 49.0%),
the scan shift through 16 and 88 chains in A and B, the four-state reset, the
feed check, B's equivalence with A (eqcheck, EQUIVALENT) and every fault
case. The top still reads the partition at 61.56 mW, 0.11 mW under its final
figure.

Release runs
============

The release runs use ``make release``'s command lines, each with its own
folder under ``build/release``, in the same checkout after ``make signoff``
had recorded the figures; they were started one at a time as each recorded
run ended, so that they overlapped it.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
   * - ``lrc_part``
     - SIGNOFF PASS, 30 checks (``record`` 19 of 19)
     - 2,830 s
   * - ``lrc_top``
     - SIGNOFF PASS, 31 checks (``record`` passed)
     - 6,483 s
   * - ``lrc_top_b``
     - SIGNOFF PASS, 32 checks (``record`` passed)
     - 6,163 s

Excerpts of all six runs' output are in ``signoff_runs.txt`` beside this record,
written by ``scripts/signoff_excerpt.py``.
