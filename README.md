# Load return and coalescing unit

The load return and coalescing unit of a GPU shader core, in ASAP7 at 1.067 GHz
(0.937 ns). It takes a warp load of 32 lane addresses, merges lanes that fall in
one 128-byte line into a single line request, collects the returned sector pairs
in any order in a line buffer, and writes each lane's element, aligned and sign-
or zero-extended, back on a 1024-bit port. It is built as four identical hardened
partitions (`lrc_part`, eight lanes each, 9 SRAMs) and a top (`lrc_top`, line
tracking, memory ports, 8 SRAMs), 44 SRAMs in all.

![Routed top: four partitions on the north edge, the line buffer and the band of top logic below them](doc/img/lrc_top_routed.png)

The design is **not signed off**. Both levels are routed to GDS, each has had a
whole sign-off run, and flat timing, the scan shift, the four-state reset and
the target checks pass. SIGNOFF_SUMMARY

The RTL is frozen at commit `67cf1a9`. A later RTL change needs a reason from a
report, a review finding or a failing test, named in its commit message.

## Targets and results

Figures come from the layouts of commit `6fd8b29` and the sign-off runs on them
(`runs/signoff.csv`), unless the last column names another run. Runs are
recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk` | 1.067 GHz (0.937 ns) | TIMING_ROW | sign-off `slack`, flat timing (`runs/flat_timing.rst`) |
| Throughput | one fully coalesced 32-bit load per 2 cycles | 2.0 cycles per load; 2.0 at 48 cycles of return latency | bench `+test=workload`, `+test=latency48` |
| Return to writeback | at most 12 cycles | 9 cycles | bench `+test=workload` |
| Cells | about 127,000 as placed | 147,407 placed (4 x 24,149 + 50,811), 16.1% over; 108,345 synthesized | `make targets` |
| In-flight lines `LINES` | 32 planned, 24 to 48 accepted | 48 | synthesis at 24, 32 and 48 lines |
| Utilization | 48% per partition | 48.5% (cells and taps over the core less macros), 54.1% by sign-off's rule (macros counted) | `make targets` |
| Channels between partitions | at most 8 um | 4.32, 7.94 and 4.32 um | `make targets` |
| Clock skew, insertion | 100 ps, 595 ps, over every register of both levels | 68.7 ps, 398.1 ps at the slow corner (partition alone 40.0 ps, 231.1 ps) | flat timing |
| SLVT share | at most 28% of cells | partition 0.1%, top 0.2% | `make targets` |
| Layers | partitions M1-M5, top M1-M7, M8-M9 power | held by sign-off's routing check and the floorplan check | sign-off `routing` |
| Scan | every chain flushed | 16 chains in the partition, 88 at the top (64 through the partitions), all pass | `make scan-shift` |
| Reset | no control output unknown after reset | 2 of 2 at the partition, 4 of 4 at the top | `make reset-x` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off `coverage`, in CI |
| Mutants | 85% of 30, 70% of 20 in control | partition 28/30, 16/20; top 26/30, 20/20 | sign-off `mutants`, in CI |
| Static IR drop | 3% per rail (2.5% top, 0.5% partition) | IR_ROW | sign-off `ir` (`runs/part_supply_grid.rst`) |
| Power | reported | POWER_ROW | sign-off `power` |
| Revision B | sector pins to the west third, at most about 570 cells | trial on the placed top: 127 cells added, none moved | `make revision-b-trial` (`runs/revision_b_trial.rst`) |

## What is closed and what is open

Closed:
- Specification (`doc/spec.rst`), interface specification (`doc/interface.rst`),
  review table with sixteen findings (`doc/design_review.rst`), integration
  notes and the line tracking protocol models (`make model`, outside CI).
- RTL of both levels, frozen; the reference model and the self-checking bench,
  with coverage and mutants judged in CI.
- Constraints of both modes at both levels; floorplan, power grid, scan, clock
  tree, routing, fill and GDS at both levels; the partition's views for the top.
- Flat timing, the scan shift simulation, the four-state reset simulation and
  the target checks, each seen to fail on planted faults.
- The partition's IR drop (0.40% against 0.5%) and the trial of revision B's
  pin move.

Open (each miss with its figure is in `signoff/pending`):
OPEN_LIST

## Building and testing

Tools needed: the sign-off command `signoff` (the project's sign-off), the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys,
Verilator and KLayout, and the team's synthesis, place-and-route, simulation
and equivalence tools, whose versions and roles are in `tools/README.rst`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: lint, bench with mutants and coverage at both levels, synthesis, the partition's flow through placement with the floorplan check, its faults and the placement guards, equivalence of the placed partition with its RTL, early sign-off of both levels |
| `make synth` | synthesis of both levels |
| `make flow` | both levels to GDS, with the partition's views |
| `make flat-timing`, `make targets` | flat timing of both levels, and the targets that sign-off does not measure |
| `make scan-shift`, `make reset-x` | the gate simulations of the routed netlists |
| `make revision-b-trial` | revision B's pin move tried on revision A's placed top |
| `make model` | the protocol models (about 18 minutes) |
| `make signoff` | every level from a clean checkout, the sign-off command at both levels, then the project's own checks and their fault cases |

`build/` holds every generated file and is not committed.
