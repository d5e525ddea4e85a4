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
the target checks pass. The partition's run gave SIGNOFF PASS with all 27 checks
that apply. The top's gave SIGNOFF OPEN: 28 checks passed, and static IR drop
missed (4.23% on VDD and 4.00% on VSS against 2.5%). Both runs are recorded in
`runs/signoff_first_pass.rst` and `runs/signoff.csv`.

The RTL is frozen at commit `67cf1a9`. A later RTL change needs a reason from a
report, a review finding or a failing test, named in its commit message.

## Targets and results

Figures come from the partition's layout of commit `6c5eb4f`, the top's of
commit `9d14d64` and the sign-off runs on them (`runs/signoff.csv`), unless the
last column names another run. Runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk` | 1.067 GHz (0.937 ns) | partition sign-off: +40.7 ps setup (slow), +7.9 ps hold (fast); top sign-off: +45.2 ps setup, +12.9 ps hold; flat over both levels: +32.0 ps setup, +8.1 ps hold between registers (5% OCV, 28 ps setup uncertainty) | sign-off `slack`, flat timing (`runs/flat_timing.rst`) |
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
| Static IR drop | 3% per rail (2.5% top, 0.5% partition) | partition 0.40% VDD, 0.35% VSS (pass, fed over its M5 pins); top 4.23% VDD, 4.00% VSS (miss, fed over its M9 pins, with each partition drawing 67.97 mW) | sign-off `ir` (`runs/part_supply_grid.rst`) |
| Power | reported | partition 67.97 mW; top 346.35 mW with its four partitions | sign-off `power` |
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
- The top's static IR drop (4.23% against 2.5%), worst at the line buffer's
  SRAMs, which want the partition's cure: short M5 straps over each macro,
  joined to the M6 straps above. The sign-off runs are fed over whole supply
  pins, not yet at the bump pads and M6 crossings that the plan names. Each
  register file draws its Liberty's own power with the specification's 1.6 mW
  (64x64) or 0.7 mW (32x46) added, 7.5 and 6.6 mW in the runs, where the
  specification gives those figures as the macros' whole share; the limits are
  left as they stand.
- The cell count is 16% over the specification's about 127,000 as placed.
- Revision B itself: its configuration and the ECO. The trial of its pin move
  on revision A's placed top added 127 cells and moved none.
- `make signoff` from a clean checkout has not been run end to end. Each of its
  parts (the flow, both sign-off runs, the own checks and their fault cases)
  was run on this commit's scripts.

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
