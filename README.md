# Load return and coalescing unit

The load return and coalescing unit of a GPU shader core, in ASAP7 at 1.067 GHz
(0.937 ns). It takes a warp load of 32 lane addresses, merges lanes that fall in
one 128-byte line into a single line request, collects the returned sector pairs
in any order in a line buffer, and writes each lane's element, aligned and sign-
or zero-extended, back on a 1024-bit port. It is built as four identical hardened
partitions (`lrc_part`, eight lanes each, 9 SRAMs) and a top (`lrc_top`, line
tracking, memory ports, 8 SRAMs), 44 SRAMs in all. Revision B, which moves the
sector request and return pins to the west third of the south edge, is made by
an ECO on revision A's routed top.

![Routed top: four partitions on the north edge, the line buffer and the band of top logic below them](doc/img/lrc_top_routed.png)

Every level is **signed off**, and this is **release 1.3**. It brings the
placed cells back under release 1.1's count: the top's placement keeps none of
its own buffering, so that the repairs after the clock tree buffer on settled
places (`runs/placement_buffering.rst`). The RTL, the constraints, the
partition and the pins are those of release 1.2. `make signoff` ran from a
clean checkout of commit `1d34888` with an empty build folder in 2 h 39 min
(`SIGNOFF_JOBS="-j 6"`): the partition, revision A's top and revision B's top
each gave SIGNOFF PASS (29, 30 and 31 checks, the lock check among them) in
runs recorded in `runs/signoff.csv`, and flat timing of both revisions, the
scan shift, the four-state reset, the target checks, the feed check and B's
equivalence with A all passed. The release runs on the same checkout, the
three commands of `make release`, each started after its level's recorded run
had ended, gave SIGNOFF PASS: the partition in 30 checks (27 min 25 s),
revision A's top in 31 (92 min 40 s) and revision B's top in 32 (90 min 19 s).
The runs are recorded in `runs/release_1_3.rst`, with excerpts of their output
in `runs/signoff_runs.txt`. Later commits change only documents, records, the
README and `signoff/pending`'s text. A repeat of `make signoff` from a clean
checkout of `132b890` took 70 min 19 s, passed in full and wrote the same
`runs/signoff.csv`.

Release 1.3 places 137,103 cells (4 x 22,904 + 45,487), 2,456 fewer than
release 1.2 and 469 fewer than release 1.1, all at the top. No ECO script or
patch was dropped by the new layout: revision B's ECO runs on it unchanged.

Release 1.2 is commit `9a8de34`, release 1.1 commit `efb09c1` and release 1.0
commit `2f25d56`. To rebuild any of them, check that commit out into a clean
folder and run `make signoff` and then `make release`, as for any release.

The RTL is frozen at commit `ed2f5da`. A later RTL change needs a reason from a
report, a review finding or a failing test, named in its commit message.

## Targets and results

Figures come from the layouts that `make signoff` built from a clean checkout
of commit `1d34888` and from the runs it made on them (`runs/signoff.csv`,
`runs/release_1_3.rst`), unless the last column names another run. Revision
B's figures are taken with B's budgets (sector return inputs 515 ps,
writeback outputs 469 ps).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk` | 1.067 GHz (0.937 ns) | partition +40.8 ps setup (slow), +8.5 ps hold (fast); top A +74.3 ps, +12.9 ps; top B +44.3 ps, +12.9 ps; flat A +63.6 ps / +11.2 ps, flat B +39.2 ps / +11.2 ps between registers (5% OCV, 28 ps setup uncertainty) | sign-off `slack`, `make flat-timing`, `make flat-timing-b` |
| Throughput | one fully coalesced 32-bit load per 2 cycles | 2.0 cycles per load; 2.0 at 48 cycles of return latency | bench `+test=workload`, `+test=latency48` |
| Return to writeback | at most 12 cycles | 9 cycles | bench `+test=workload` |
| Cells | about 127,000 as placed | 137,103 placed (4 x 22,904 + 45,487), 8.0% over (miss, listed); 108,622 synthesized; B adds 128 and resizes 3 | `make targets`, `scripts/cell_count.py` (`runs/cell_count.rst`) |
| In-flight lines `LINES` | 32 planned, 24 to 48 accepted | 48 | synthesis at 24, 32 and 48 lines |
| Utilization | 48% per partition | 47.7% (cells and taps over the core less macros), 53.4% with the macros | `make targets`, sign-off `figures` |
| Outline | partition at most 8,750 um2, top at most 56,500 um2 | 8,669.6 and 55,927.0 um2 | sign-off `goals` |
| Channels between partitions | at most 8 um | 4.32, 7.94 and 4.32 um | `make targets` |
| Clock skew, insertion | 100 ps, 595 ps, over every register of both levels | A 73.7 ps, 392.5 ps; B 76.2 ps, 393.7 ps at the slow corner (partition alone 29.2 ps) | `make flat-timing`, `make flat-timing-b` |
| SLVT share | at most 28% of cells | partition 0.2%, top 0.3% | `make targets` |
| Layers | partitions M1-M5, top M1-M7, M8-M9 power | held by sign-off's routing check and the floorplan check | sign-off `routing` |
| Scan | every chain flushed | 16 chains in the partition (236 to 302 flops), 88 at the top (64 through the partitions) in A and B, all pass; chains ordered by clock gate and leaf once the tree is built | `make scan-shift`, `make scan-shift-b` |
| Reset | no control output unknown after reset | 2 of 2 at the partition, 4 of 4 at the top in A and B | `make reset-x`, `make reset-x-b` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | partition 29/30, 18/20; top 27/30, 19/20 (four survivors argued equivalent) | sign-off `mutants` (`runs/mutants.rst`) |
| Static IR drop | 3% per rail (2.5% top, 0.5% partition) | partition 0.46% VDD, 0.42% VSS (fed at the top's M6 crossings); top 2.27% VDD, 2.19% VSS in A and in B (fed at 24 bumps a rail, 16 um pads); 2.73% at most in all | sign-off `ir` (`runs/ir_closure.rst`); B's VSS from the repeat run on `132b890` (`runs/release_1_3.rst`) |
| Register file power | at least 1.6 mW (64x64) and 0.7 mW (32x46), as the IR budget takes | lowest 5.876 mW (64x64) and 5.879 mW (32x46) on the workload | `make targets` |
| Power | reported | partition 61.78 mW; top 308.63 mW (A), 308.79 mW (B) with four partitions at their own run's 61.78 mW | sign-off `power` |
| Revision B | sector pins to the west third, at most 3% of cells added or moved, frozen tree and placement | 128 cells added and 3 of A's port buffers resized in place, none moved or removed (0.29%); tree, macros and partitions frozen (sign-off `frozen` 9 of 9); equal to A | `make revision-b`, `make eq-revision-b`, sign-off `frozen`, `goals` (`runs/revision_b_eco.rst`) |

### Releases 1.0 to 1.3

Each figure names its run; release 1.0's come from the clean checkout of
commit `2f25d56`, release 1.1's from that of `cedff6e`, release 1.2's from
that of `21c7d71` and release 1.3's from that of `1d34888`.

| Figure | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 | Run |
|---|---|---|---|---|---|
| Placed cells, partition | 25,034 | 22,904 | 22,904 | 22,904 | sign-off `size`, `scripts/cell_count.py` |
| Placed cells, top A | 52,406 | 45,956 | 47,943 | 45,487 | sign-off `size`, `scripts/cell_count.py` |
| Placed cells, unit | 152,542 | 137,572 | 139,559 | 137,103 | sum of the levels |
| Power, partition | 61.67 mW | 61.78 mW | 61.78 mW | 61.78 mW | sign-off `power` |
| Power, top A (partitions included) | 308.26 mW (partitions at 61.56 mW) | 309.01 mW (partitions at 61.78 mW) | 309.05 mW (the same) | 308.63 mW (the same) | sign-off `power` |
| Power, the top's own cells | 14.95 mW | 14.82 mW | 14.84 mW | 14.43 mW | sign-off `power` less `macro_power_mw` |
| Die area, partition and top | 8,669.6 and 55,927.0 um2 | the same | the same | the same | sign-off `goals` |
| Utilization, partition | 49.0% | 47.7% | 47.7% | 47.7% | flow's final report |
| Skew and insertion, flat A (slow) | 82.1 ps, 402.0 ps | 73.5 ps, 404.0 ps | 65.2 ps, 411.9 ps | 73.7 ps, 392.5 ps | `make flat-timing` |
| Skew and insertion, flat A (fast) | 49.6 ps, 210.7 ps | 35.5 ps, 203.5 ps | 36.4 ps, 216.1 ps | 45.8 ps, 210.2 ps | `make flat-timing` |
| Setup and hold, partition | +14.8 ps, +8.6 ps | +40.8 ps, +8.5 ps | +40.8 ps, +8.5 ps | +40.8 ps, +8.5 ps | sign-off `slack` |
| Setup and hold, top A | +29.0 ps, +10.0 ps | +46.6 ps, +13.6 ps | +62.7 ps, +12.5 ps | +74.3 ps, +12.9 ps | sign-off `slack` |
| Setup and hold, top B | +17.7 ps, +11.1 ps | +31.2 ps, +13.2 ps | +42.7 ps, +12.1 ps | +44.3 ps, +12.9 ps | sign-off `slack` |
| Setup and hold, flat A | +31.0 ps, +8.3 ps | +33.0 ps, +11.2 ps | +49.3 ps, +11.2 ps | +63.6 ps, +11.2 ps | `make flat-timing` |
| Setup and hold, flat B | +38.5 ps, +8.3 ps | +30.6 ps, +11.2 ps | +44.9 ps, +11.2 ps | +39.2 ps, +11.2 ps | `make flat-timing-b` |
| Revision B's changed cells | 0.16% (80 added, 5 resized) | 0.29% (133 added, 1 resized) | 0.16% (76 added, 1 resized) | 0.29% (128 added, 3 resized) | sign-off `goals` |
| IR drop, partition (VDD, VSS) | 0.45%, 0.47% | 0.46%, 0.42% | 0.46%, 0.42% | 0.46%, 0.42% | sign-off `ir` |
| IR drop, top A (VDD, VSS) | 2.27%, 2.19% | 2.27%, 2.19% | 2.27%, 2.18% | 2.27%, 2.19% | sign-off `ir` |

The partition draws 0.11 mW more than in release 1.0, with 5.5% more wire
from the new chain order of release 1.1. The top's own cells draw 0.41 mW less
in release 1.3 than in release 1.2, with 2,456 fewer placed cells and 3.6% less
wire. From release 1.1 on, the top counts the partitions at their own run's
figure.

## What is closed and what is open

Closed:
- Specification (`doc/spec.rst`), interface specification (`doc/interface.rst`),
  review table with 25 findings and R1 to R5 (`doc/design_review.rst`),
  integration notes of both revisions (`doc/integration.rst`), revision B's
  plan (`doc/revision_b.rst`) and the line tracking protocol models (`make
  model`, outside CI).
- RTL of both levels, frozen; the reference model and the self-checking bench,
  with coverage and mutants judged in CI (`runs/mutants.rst`). A return ahead
  of its request is dropped, and the bench's `credits` run checks it
  (`runs/early_return.rst`).
- Every level at SIGNOFF PASS in recorded runs on the layouts of `1d34888`:
  the partition (IR drop 0.46% against its 0.5% share), revision A's top
  (2.27% against 2.5%) and revision B's, which now has its limits among the
  locked ones.
- Release 1.1's cures, each judged at the tree stage or the global route and
  kept only with every level and B closing: scan order on the tree, hold
  margins, tie sharing (`runs/scan_order.rst`, `runs/hold_repair_margins.rst`,
  `runs/tie_sharing.rst`). Three clock tree tries gained nothing
  (`runs/clock_tree_skew.rst`), and the setup margins, port buffers and the
  partition's outline stay (`runs/setup_margin_review.rst`,
  `runs/port_buffers.rst`, `runs/partition_outline.rst`).
- Revision B as a scripted ECO on A's routed top (`make revision-b`), with its
  own constraints, limits and sign-off configuration, proved equal to A.
- The hand-off views of every level and revision (`make handoff`), committed
  in `views/` and held equal to the built ones by sign-off.
- Flat timing, the scan shift and four-state reset simulations and the target
  checks at both levels and in B, each seen to fail on planted faults.
- `make signoff` from a clean checkout with an empty build folder, end to end
  (2 h 39 min on `1d34888`; the partition's release run went beside the
  tops' recorded runs).
- CI in 8 to 20 minutes (908 s for the landing of `132b890` and 521 s in a
  dry run of it in a clean clone with an empty HOME, 504 s on
  `21c7d71` and 1,201 s on `cedff6e`, the last two beside a sign-off run)
  against the aim of 20 minutes: the bench runs go beside the chain from
  synthesis to early sign-off.
- Release 1.3: `--release` runs at SIGNOFF PASS of the partition (30 checks),
  revision A's top (31) and revision B's top (32) on the layouts of
  `1d34888`. Release 1.1 placed fewer cells than release 1.0 in the partition
  (22,904 against 25,034) and at the top (45,956 against 52,406), each removal
  traced to its cause in `runs/cell_count.rst` and the cures' records. Release
  1.3's top places 45,487 cells against release 1.2's 47,943, with none of the
  placer's own buffering kept; of three tries, soft blockages over the
  channels beside the partitions and slack given back for area were dropped
  (`runs/placement_buffering.rst`).

Open (the first also in `signoff/pending`):
- The cell count is 8.0% over the requirements' estimate; the specification
  plans about 138,000 cells as placed (`runs/cell_count.rst`). Hold padding
  (10,100 cells) at the register files' 50 ps hold time, on register data and
  at the partitions' pins, the port buffers that sign-off needs (9,000) and
  the setup repair under revision B's 25 ps margin (7,600) hold it there.
- The partition's power rose by 0.11 mW with the longer wires of the new chain
  order; a nearest-neighbour order within and between leaf groups was not tried.
- The setup margin elsewhere than on the sector return and writeback paths,
  and a clock trunk laid by hand with clock gates placed by their flops, were
  not tried.

## Building and testing

Tools needed: the sign-off command `signoff` (the project's sign-off), the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys,
Verilator and KLayout, and the team's synthesis, place-and-route, simulation
and equivalence tools, whose versions and roles are in `tools/README.rst`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: lint, bench with mutants and coverage at both levels, synthesis, the partition's flow through placement with the floorplan check, its faults and the placement guards, equivalence of the placed partition with its RTL, early sign-off of both levels; the two bench runs and lint go beside the chain from synthesis on, and each step's output is in `build/ci_STEP.log` |
| `make synth` | synthesis of both levels |
| `make flow` | both levels to GDS, with the partition's and the top's views |
| `make revision-b`, `make eq-revision-b` | revision B by ECO on revision A's routed top, and its equivalence with A |
| `make handoff`, `make views` | the hand-off of each level and revision in `build/handoff`, and the committed copies of the views in `views/` |
| `make power-sources`, `make power-sources-check` | the IR drop runs' feed points from the routed grids, and their check against the committed files |
| `make flat-timing`, `make flat-timing-b`, `make targets` | flat timing of both levels for each revision, and the targets that sign-off does not measure |
| `make scan-shift`, `make reset-x`, `make scan-shift-b`, `make reset-x-b` | the gate simulations of the routed netlists |
| `make model` | the protocol models (about 18 minutes) |
| `make signoff` | every level and revision B from a clean checkout, the sign-off command at each with `--record`, then the project's own checks and their fault cases |
| `make release` | the sign-off command at each level and for revision B with `--release`, after `make signoff`, each run in `build/release` |

`build/` holds every generated file and is not committed.
