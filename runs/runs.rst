====
Runs
====

Each run that decided something. Slack is in ps, the worst at the slow corner for
setup and at the fast corner for hold, and TNS is that of setup. Overflow
counts gcell edges over the global router's capacity less the layer adjustment
(short of tracks only where said). Area is that of the standard cells, taps and
buffers included, fill not. The stand-in runs of the top use a netlist with the
real ports, partitions and macros and rough logic.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - Partition, SRAM clock pins on tree leaves
     - Clock tree
     - -15.3
     - -192.2
     - -19.3
     -
     -
     - 3,774
   * - Partition, SRAMs with own clock buffers
     - Clock tree
     - 35.0
     - 0
     - 6.5
     -
     -
     - 3,801
   * - Partition, delay cells for hold
     - Clock tree
     - 30.4
     - 0
     - 10.0
     -
     -
     - 3,599
   * - Partition, 6 um SRAM channels
     - Global route
     - 16.3
     - 0
     - 10.2
     - 23
     -
     - 3,619
   * - Partition, 8 um SRAM channels
     - Finished, extracted
     - 30.6
     - 0
     - 7.5
     - 11
     - 0
     - 3,584
   * - Top stand-in, line buffer in the centre third
     - Placement
     - -31.0
     - -90.4
     -
     - 4,584
     -
     - 2,863
   * - Top stand-in, line buffer on the third boundary
     - Placement
     - -58.7
     - -177.0
     -
     - 2,326
     -
     - 2,824
   * - Top stand-in, the same with the routed partition's views
     - Placement
     - -93.6
     - -153.7
     -
     - 2,717
     -
     - 2,817
   * - Top, line buffer in the centre third
     - Placement; global route stopped, 2,352 edges short of tracks
     - -99.1
     - -342.7
     -
     - 23,322
     -
     - 6,466
   * - Top, line buffer on the third boundary
     - Placement
     - -151.1
     - -3,025.8
     -
     - 1,765
     -
     - 6,478
   * - Top, the same with M6 keeping back 10%
     - Placement
     - -151.1
     - -3,025.8
     -
     - 168
     -
     - 6,478
   * - Top at 48 lines
     - Placement; global route stopped, 1 edge short of tracks
     - -62.4
     - -1,050.9
     -
     - 10,652
     -
     - 7,094
   * - Top at 48 lines, tracking RTL retimed
     - Placement; global route stopped, 218 edges short of tracks
     - 11.2
     - 0
     -
     - 9,144
     -
     - 6,975
   * - Top at 48 lines, retimed, shorter fence, east pairs 12 um off, anchors
     - Placement
     - 18.2
     - 0
     -
     - 45
     -
     - 6,916
   * - Top, the same with the centre channel at 7.92 um (it measured 8.04 um, over the 8 um limit)
     - Placement
     - 52.1
     - 0
     -
     - 95
     -
     - 6,957
   * - Partition, first whole sign-off run (routed database of 01:39)
     - Sign-off
     - 62.6
     - 0
     - 7.4
     -
     - not judged, GDS stale
     - 3,547
   * - Partition and top rebuilt after the placement guards and the SDC in every stage's stamp
     - Partition final (routed, extracted); top placement
     - 40.9 (partition), 17.9 (top)
     - 0
     - 8.1 (partition)
     - 66 (top)
     - 0 (partition, router)
     - 3,606 (partition), 6,968 (top)
   * - Partition, SRAM straps, clock buffers beside the pins
     - Finished, extracted; IR 0.59% on VDD
     - 24.7
     - 0
     - 8.2
     - 8
     - 0
     - 3,626
   * - Partition, SRAM clock buffers on a strap 3 um clear of macros
     - Finished, extracted; IR 0.40% VDD, 0.35% VSS
     - 21.0
     - 0
     - 8.1
     -
     - 0
     - 3,621
   * - Top, first clock tree and global route, crosstalk cures on
     - Global route; stopped, setup over the 47 ps allowed
     - -55.5
     - -1,268.7
     - 0.5
     - 2,132
     -
     - 8,849
   * - Top, crosstalk cures off
     - Finished, extracted, GDS
     - 47.7
     - 0
     - 9.9
     - 245
     - 0
     - 6,845
   * - Top on the partition's new grid
     - Finished, extracted, GDS
     - 34.2
     - 0
     - 7.5
     - 33
     - 0
     - 6,789
   * - Flat timing, both levels routed
     - Timed flat; skew 86.2 ps, insertion 374.0 ps
     - 34.2
     - 0
     - 8.1
     -
     -
     -
   * - Revision B pin move on the placed top
     - Placement; 145 cells added, none moved (127 on the top of commit 9d14d64, at -84.1 ps placed)
     - 13.7
     - 0
     -
     -
     -
     -
   * - Partition, whole sign-off run with --record (layout of commit 6c5eb4f)
     - Sign-off: SIGNOFF PASS, 27 checks
     - 40.7
     - 0
     - 7.9
     -
     - 0
     - 3,560
   * - Top, M8 every 6 um, partitions' clock pins balanced
     - Finished, extracted, GDS; flat skew 73.9 ps
     - 35.1
     - 0
     - 2.7
     -
     - 0
     - 6,925
   * - Top, repair on the extracted routes
     - Finished, extracted, GDS
     - 46.5
     - 0
     - 9.9
     -
     - 0
     - 7,004
   * - Top, output port buffers (layout of commit 9d14d64)
     - Finished, extracted, GDS; flat skew 68.7 ps
     - 32.0
     - 0
     - 13.0
     -
     - 0
     - 6,923
   * - Top, whole sign-off run with --record (layout of commit 9d14d64)
     - Sign-off: SIGNOFF OPEN, 28 checks passed, ir open at 4.23%
     - 45.2
     - 0
     - 12.9
     -
     - 0
     - 6,707
   * - Partition, supply pins at the top's M6 crossings, 0.12 um register file straps
     - Finished, extracted, GDS; IR 2.40% VDD, 2.59% VSS
     - 28.3
     - 0
     - 4.3
     -
     - 0
     - 3,603
   * - Partition, 0.24 um straps centred on each register file (layout of commit f81d18d)
     - Finished, extracted, GDS; IR 0.47% VDD, 0.38% VSS
     - 27.5
     - 0
     - 9.2
     -
     - 0
     - 3,602
   * - Partition, whole sign-off run (layout of commit f81d18d)
     - Sign-off: SIGNOFF PASS, 28 checks
     - 46.1
     - 0
     - 9.1
     -
     - 0
     - 3,541
   * - Top, fed at its bumps, line buffer straps, north M6 pair, built to revision B's budgets
     - Finished, extracted, GDS (setup with B's budgets)
     - -5.4
     - -10.9
     - 11.9
     -
     - 0
     - 6,977
   * - Top, the same with the rebuilt partition's views
     - Global route: stopped, the setup repair was taken back for hold
     - -57.1
     - -1,207.4
     - 10.1
     - 10
     -
     -
   * - Top, hold repaired before setup on the global routes (layout of commit f81d18d)
     - Finished, extracted, GDS; IR 2.27% VDD, 2.18% VSS
     - 34.1
     - 0
     - 10.6
     -
     - 0
     - 6,911
   * - Top, whole sign-off run (layout of commit f81d18d)
     - Sign-off: SIGNOFF FAIL, drc (424 M4.S.2 markers in the partitions), timing audit past its limit, levels
     - 39.6
     - 0
     - 10.2
     -
     - 424
     - 6,695
   * - Revision B by ECO on the top of commit f81d18d
     - Finished, extracted, GDS; 97 cells added, 0.19%
     - 26.0
     - 0
     - 11.0
     -
     - 0
     - 6,918
   * - Partition, M4 pads joined under the straps, scan_en port buffer (layout of commits 63829bb to e6032a3)
     - Finished, extracted, GDS
     - 33.2
     - 0
     - 7.8
     -
     - 0
     - 3,653
   * - Top with that partition's views, its placement left from the earlier views by stamps that missed them
     - Finished, extracted, GDS (setup with B's budgets)
     - 41.1
     - 0
     - 10.6
     -
     - 0
     - 6,917
   * - Top rebuilt from a clean checkout (layout of commit e6032a3)
     - Finished, extracted, GDS (setup with B's budgets; +40.6 ps off the sector return paths)
     - 3.5
     - 0
     - 11.9
     -
     - 0
     - 6,819
   * - Revision B by ECO on that top (layout of commit e6032a3)
     - Finished, extracted, GDS; 94 cells added, 0.19%
     - 10.4
     - 0
     - 12.1
     -
     - 0
     - 6,826
   * - Partition from a clean checkout of commit e6032a3, whole sign-off run
     - Sign-off: SIGNOFF FAIL, ir 0.59% VDD, 0.67% VSS at a tree buffer between two assembly SRAMs
     - 32.5
     - 0
     - 8.4
     -
     - 0
     - 3,592
   * - Partition, tree buffers beside macros moved onto a strap
     - Finished, extracted, GDS; IR 0.47%
     - 11.3
     - 0
     - 8.3
     -
     - 0
     - 3,663
   * - Top on that partition, sector return built to 515 ps
     - Finished, extracted, GDS (setup with B's budgets)
     - -2.5
     - -2.6
     - 12.2
     -
     - 0
     - 6,842
   * - Revision B by ECO on that top
     - Finished, extracted, GDS; 227 cells added; sector return 2.3 ps short
     - -2.3
     - -2.5
     - 12.1
     -
     - 0
     - 6,857
   * - Top, sector return built to 545 ps (layout of commit 9cd1346)
     - Finished, extracted, GDS (setup with 545 ps on the sector return, +9.2 ps at B's 515)
     - -20.8
     - -311.6
     - 10.5
     -
     - 0
     - 7,037
   * - Revision B by ECO on that top (layout of commit 9cd1346)
     - Finished, extracted, GDS; 84 cells added; sector return data 19.0 ps short behind four hold cells
     - -19.0
     - -89.4
     - 11.1
     -
     - 0
     - 7,046
   * - Top, setup repaired on the extracted routes in the functional mode to 10 ps
     - Finished, extracted, GDS (B's budgets, 545 ps on the sector return); sign-off at A's budgets +30.2 ps setup, +9.9 ps hold (slack check only)
     - 11.1
     - 0.0
     - 10.5
     -
     - 0
     - 7,042
   * - Revision B by ECO on that top, setup repaired to 10 ps
     - Finished, extracted, GDS; 172 cells added; sign-off -1.0 ps at ``sret_data[489]``
     - 11.0
     - 0.0
     - 11.5
     -
     - 0
     - 7,055
   * - Top, sector return built to 560 ps
     - Global route: stopped, setup 52.3 ps short of the 30 ps margin, over the 47 ps allowed
     - -52.3
     - -94.5
     - 10.1
     - 9
     -
     - 6,835
   * - Top, setup repaired on the extracted routes to 25 ps
     - Finished, extracted, GDS (B's budgets); sign-off at A's budgets +29.0 ps setup, +10.0 ps hold (slack check only)
     - 23.5
     - 0.0
     - 10.6
     -
     - 0
     - 7,043
   * - Revision B on that top, setup repaired to 25 ps, A's cells held
     - Finished, extracted, GDS; the repair stopped at +11.0 ps, short of its target
     - 11.0
     - 0.0
     - 11.5
     -
     - 0
     - 7,055
   * - Revision B on that top, A's return padding sized where hold allows
     - Finished, extracted, GDS; 80 cells added, 5 resized (0.16%)
     - 22.8
     - 0.0
     - 11.6
     -
     - 0
     - 7,051
   * - Release 1.1: partition, chains ordered on the tree, tie cells shared
     - Finished, extracted, GDS; 23,219 placed cells against 25,034
     - 37.8
     - 0.0
     - 10.0
     -
     - 0
     - 3,559
   * - Release 1.1: partition, hold repaired to 0 ps on estimates and to 5 ps on its extracted routes
     - Finished, extracted, GDS; 22,904 placed cells
     - 28.1
     - 0.0
     - 11.2
     - 37
     - 0
     - 3,561
   * - Release 1.1: partition, SRAM clock buffers three levels above their leaf
     - Finished; 23,313 placed cells, dropped
     - 37.0
     - 0.0
     - 11.2
     -
     - 0
     -
   * - Release 1.1: partition, tree skew limit 15 ps, clusters of 20 within 30 um
     - Finished; 23,465 placed cells, dropped
     - 36.1
     - 0.0
     - 8.1
     - 23
     - 0
     - 3,583
   * - Release 1.1: top, chains ordered on the tree, tie cells shared
     - Finished, extracted, GDS; 46,233 placed cells against 52,406
     - 26.4
     - 0.0
     - 12.9
     - 10
     - 0
     - 6,607
   * - Release 1.1: top, hold repaired to 0 ps on estimates
     - Finished, extracted, GDS; 45,956 placed cells
     - 27.6
     - 0.0
     - 14.3
     - 16
     - 0
     - 6,577
   * - Release 1.1: top, tree skew limit 30 ps, clusters of 24 within 40 um
     - Global route; 44,606 placed cells against 44,149 without, dropped
     - 43.8
     - 0.0
     - 2.0
     - 10
     -
     - 6,526
   * - Release 1.1: revision B on that top, its ECO unchanged
     - Finished, extracted, GDS; 133 cells added, 1 resized (0.29%)
     - 27.1
     - 0.0
     - 13.8
     -
     - 0
     - 6,588
   * - Release 1.2: top, returns ahead of their request dropped
     - Finished, extracted, GDS; 47,943 placed cells against 45,956
     - 34.1
     - 0.0
     - 12.6
     - 136
     - 0
     - 6,777
   * - Release 1.2: revision B on that top, its ECO unchanged
     - Finished, extracted, GDS; 76 cells added, 1 resized (0.16%)
     - 44.9
     - 0.0
     - 12.5
     -
     - 0
     - 6,783
   * - Release 1.3 try: top, soft blockages over the channels beside the partitions
     - Clock tree, stopped on 143.9 ps of skew; placement -234.7 ps
     -
     -
     -
     -
     -
     -
   * - Release 1.3 try: top, slack given back for area (``-spend_slack 1``)
     - Finished, extracted, GDS; 46,200 placed cells, dropped
     - 31.8
     - 0.0
     - 12.6
     - 18
     - 0
     - 6,618
   * - Release 1.3 try: top, no buffering kept by placement, and slack given back for area
     - Finished, extracted, GDS; 45,685 placed cells, dropped
     - 38.6
     - 0.0
     - 12.3
     - 39
     - 0
     - 6,567
   * - Release 1.3 try: partition, no buffering kept by placement
     - Finished, extracted, GDS; 22,912 placed cells against 22,904, dropped
     - 30.9
     - 0.0
     - 11.0
     -
     - 0
     -
   * - Release 1.3: top, no buffering kept by placement
     - Finished, extracted, GDS; 45,487 placed cells against 47,943
     - 37.7
     - 0.0
     - 13.0
     - 22
     - 0
     - 6,567
   * - Release 1.3: revision B on that top, its ECO unchanged
     - Finished, extracted, GDS; 128 cells added, 3 resized (0.29%)
     - 39.0
     - 0.0
     - 11.6
     -
     - 0
     - 6,577

The records beside this table explain the partition's first route, the congestion in
the top's band, the partition's IR drop, the top's first route, the top's first sign-off
misses, the sign-off runs of the first full pass, flat timing, the trial of revision B's
pin move, the IR drop at the bumps and crossings, the closing sign-off runs, the mutant
survivors, the cells by origin and revision B's ECO, and for release 1.1 the
scan order, the hold repair margins, tie sharing, the clock tree tries, the
setup margins, the port buffers and the partition's outline, for release
1.2 the returns ahead of their request, and for release 1.3 the placer's own
buffering at the top.
