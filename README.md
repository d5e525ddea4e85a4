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

Every level is **signed off**, and this is **release 1.0**. `make signoff` ran from a clean checkout of
commit `2f25d56` in 2 h 33 min: the partition, revision A's top and revision
B's top each gave SIGNOFF PASS (29, 30 and 31 checks) in runs recorded in
`runs/signoff.csv`, and flat timing of both revisions, the scan shift, the
four-state reset, the target checks, the feed check and B's equivalence with A
all passed. Every level also gave SIGNOFF PASS in a `--release` run on the same
checkout (partition 30 checks, A 31, B 32), which is release 1.0. The runs
are recorded in `runs/signoff_closure.rst`, with excerpts of their output in
`runs/signoff_runs.txt`.

The RTL is frozen at commit `67cf1a9`. A later RTL change needs a reason from a
report, a review finding or a failing test, named in its commit message.

## Targets and results

Figures come from the layouts that `make signoff` built from a clean checkout
of commit `2f25d56` and from the runs it made on them (`runs/signoff.csv`,
`runs/signoff_closure.rst`), unless the last column names another run. Later
commits change only documents, records, the layout picture, the pending list
and the script that excerpts the runs' output (`runs/signoff_runs.txt`). Revision B's figures are taken with B's budgets (sector return inputs
515 ps, writeback outputs 469 ps).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk` | 1.067 GHz (0.937 ns) | partition +14.8 ps setup (slow), +8.6 ps hold (fast); top A +29.0 ps, +10.0 ps; top B +17.7 ps, +11.1 ps; flat A +31.0 ps / +8.3 ps, flat B +38.5 ps / +8.3 ps between registers (5% OCV, 28 ps setup uncertainty) | sign-off `slack`, `make flat-timing`, `make flat-timing-b` |
| Throughput | one fully coalesced 32-bit load per 2 cycles | 2.0 cycles per load; 2.0 at 48 cycles of return latency | bench `+test=workload`, `+test=latency48` |
| Return to writeback | at most 12 cycles | 9 cycles | bench `+test=workload` |
| Cells | about 127,000 as placed | 152,542 placed (4 x 25,034 + 52,406), 20.1% over (miss, listed); 108,297 synthesized; B adds 80 and resizes 5 | `make targets`, `scripts/cell_count.py` (`runs/cell_count.rst`) |
| In-flight lines `LINES` | 32 planned, 24 to 48 accepted | 48 | synthesis at 24, 32 and 48 lines |
| Utilization | 48% per partition | 49.0% (cells and taps over the core less macros), 54.6% with the macros | `make targets` |
| Outline | partition at most 8,750 um2, top at most 56,500 um2 | 8,669.6 and 55,927.0 um2 | sign-off `goals` |
| Channels between partitions | at most 8 um | 4.32, 7.94 and 4.32 um | `make targets` |
| Clock skew, insertion | 100 ps, 595 ps, over every register of both levels | A 82.1 ps, 402.0 ps; B 83.0 ps, 402.5 ps at the slow corner (partition alone 43.6 ps) | `make flat-timing`, `make flat-timing-b` |
| SLVT share | at most 28% of cells | partition 0.1%, top 0.2% | `make targets` |
| Layers | partitions M1-M5, top M1-M7, M8-M9 power | held by sign-off's routing check and the floorplan check | sign-off `routing` |
| Scan | every chain flushed | 16 chains in the partition, 88 at the top (64 through the partitions) in A and B, all pass; the top's own scan outputs are gated with `scan_mode` | `make scan-shift`, `make scan-shift-b` |
| Reset | no control output unknown after reset | 2 of 2 at the partition, 4 of 4 at the top in A and B | `make reset-x`, `make reset-x-b` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | partition 29/30, 18/20; top 26/30, 20/20 (four survivors argued equivalent) | sign-off `mutants` (`runs/mutants.rst`) |
| Static IR drop | 3% per rail (2.5% top, 0.5% partition) | partition 0.45% VDD, 0.47% VSS (fed at the top's M6 crossings); top 2.27% VDD, 2.19% VSS in A and B (fed at 24 bumps a rail, 16 um pads); 2.74% at most in all | sign-off `ir` (`runs/ir_closure.rst`) |
| Register file power | at least 1.6 mW (64x64) and 0.7 mW (32x46), as the IR budget takes | lowest 5.877 mW (64x64) and 5.879 mW (32x46) on the workload | `make targets` |
| Power | reported | partition 61.67 mW; top 308.26 mW (A), 308.39 mW (B) with four partitions at 61.56 mW | sign-off `power` |
| Revision B | sector pins to the west third, at most 3% of cells added or moved, frozen tree and placement | 80 cells added and 5 of A's hold cells resized in place, none moved or removed (0.16%); tree, macros and partitions frozen (sign-off `frozen` 9 of 9); equal to A | `make revision-b`, `make eq-revision-b`, sign-off `frozen`, `goals` (`runs/revision_b_eco.rst`) |

## What is closed and what is open

Closed:
- Specification (`doc/spec.rst`), interface specification (`doc/interface.rst`),
  review table with 25 findings (`doc/design_review.rst`), integration notes
  of both revisions (`doc/integration.rst`), revision B's plan
  (`doc/revision_b.rst`) and the line tracking protocol models (`make model`,
  outside CI).
- RTL of both levels, frozen; the reference model and the self-checking bench,
  with coverage and mutants judged in CI (`runs/mutants.rst`).
- Every level at SIGNOFF PASS in recorded runs on the layouts of `2f25d56`:
  the partition (IR drop 0.47% against its 0.5% share, fed only where the
  top's M6 straps cross its stripes), revision A's top (IR drop 2.27% against
  its 2.5% share, fed at its bumps, `runs/ir_closure.rst`) and revision B's.
- Setup at both tops: the repair on the routed top now also runs in the
  functional mode, and revision B's ECO sizes A's hold padding on the sector
  return paths where the move left hold to spare (design review, finding 25;
  `runs/signoff_closure.rst`).
- Revision B as a scripted ECO on A's routed top (`make revision-b`), with its
  own constraints, limits and sign-off configuration, proved equal to A.
- The hand-off views of every level and revision (`make handoff`), committed
  in `views/` and held equal to the built ones by sign-off.
- Flat timing, the scan shift and four-state reset simulations and the target
  checks at both levels and in B, each seen to fail on planted faults.
- `make signoff` from a clean checkout, end to end (2 h 33 min).
- Release 1.0: `--release` runs at SIGNOFF PASS for the partition (30 checks),
  revision A's top (31) and revision B's top (32).

Open (the first also in `signoff/pending`):
- The cell count is 20.1% over the requirements' estimate; the specification
  now plans about 152,000 cells as placed (`runs/cell_count.rst`).
- Revision B's limits file stands outside the locked limits.
- Both tops read the partition's power at 61.56 mW, from an earlier run of
  it; the final partition draws 61.67 mW.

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
