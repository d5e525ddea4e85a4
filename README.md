# Load return and coalescing unit

The load return and coalescing unit of a GPU shader core, in ASAP7 at 1.067 GHz
(0.937 ns). It takes a warp load of 32 lane addresses, merges lanes that fall in
one 128-byte line into a single line request, collects the returned sector pairs
in any order in a line buffer, and writes each lane's element, aligned and sign-
or zero-extended, back on a 1024-bit port. It is built as four identical hardened
partitions (`lrc_part`, eight lanes each, 9 SRAMs) and a top (`lrc_top`, line
tracking, memory ports, 8 SRAMs), 44 SRAMs in all.

![Placed top: four partitions on the north edge, line buffer at the west/centre boundary](doc/img/lrc_top_placed.png)

The design is **not signed off**. The RTL, testbench, constraints and the flow
through placement of both levels are in place; the partition is also routed to
GDS. Its first whole sign-off run passed 21 checks and missed on static IR drop
and on a stale GDS; drc and lvs then passed on the rebuilt GDS. The top has not
been run whole yet.

## Targets and results

Figures come from the commit that last changed the RTL, constraints or floorplan
(`3932ce2`), with the runs named in the last column; runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk` | 1.067 GHz (0.937 ns) | partition placed +41.7 ps, routed and extracted +40.9 ps setup (slow) and +8.1 ps hold (fast), sign-off +62.6 ps setup and +7.4 ps hold on the earlier route; top placed +17.9 ps, TNS 0 (slow, 5% OCV, 28 ps uncertainty), 66 gcell edges over the adjusted capacity, all with free tracks | partition flow (`runs/part_first_route.rst`), top placement (`runs/top_placed_timing.rst`) |
| Throughput | one fully coalesced 32-bit load per 2 cycles | 2.0 cycles per load (locked goal at most 2.0); 2.0 at 48 cycles of return latency | bench `+test=workload`, `+test=latency48` |
| Return to writeback | at most 12 cycles | 9 cycles (locked goal at most 12) | bench `+test=workload` |
| Cells | about 127,000, 27,000 per partition and 19,000 top | first synthesis: partition 18,584, top 34,009 at 48 lines; total 108,345, 15% under | synthesis (`make synth`) |
| In-flight lines `LINES` | 32 planned, 24 to 48 accepted | 48, the value that brings the total nearest 127,000 | synthesis at 24, 32 and 48 lines |
| Utilization | 48% per partition | 44.4% placed, 48.3% routed (cells, taps and buffers over core less macros); partition 70.4 x 123.1 um, die 302.8 x 184.7 um | partition flow |
| Channels between partitions | at most 8 um | 4.32, 7.94 and 4.32 um | floorplan check on the placed top |
| Clock skew, insertion | 100 ps, 595 ps | partition: 23.4 ps, 212 ps; top: not built yet | partition flow |
| SLVT share | at most 28% of cells | partition 1.2%, top 1.8% at synthesis | synthesis |
| Layers | partitions M1-M5, top M1-M7, M8-M9 power | held by the floorplan check at both levels | `scripts/check_floorplan.py` |
| Scan | chains of at most 400 flops, clocks never mixed | partition 16 chains of 274 to 277 flops; top 24 own chains of 35 to 320, one on `ring_clk` | floorplan check |
| Mutants | 85% of 30, 70% of 20 in control | partition 28/30, 16/20; top 26/30, 20/20 | CI (`bash .ci/run`) |
| Static IR drop | 3% per rail (2.5% top, 0.5% partition) | partition 1.46% VDD, 1.34% VSS (miss); top not run | partition's first whole sign-off (`runs/part_first_signoff.rst`) |
| Revision B | sector ports to the west third | not run | |

## What is closed and what is open

Closed:
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), review table
  (`doc/design_review.rst`), integration notes and the line tracking protocol
  models (`model/murphi/`, `make model`, outside CI).
- RTL of both levels, the reference model and the self-checking testbench; the
  bench passes in sign-off's bench check at both levels.
- Constraints for the functional and shift modes of both levels.
- Floorplan, macro placement, power grid, scan stitching and placement of both
  levels; the partition routed to GDS with 0 router DRC markers, and its views.
- The partition's first whole sign-off: timing, electrical, logic, bench,
  coverage, mutants, gate simulation, placement, routing and power pass, and
  drc and lvs pass on the rebuilt GDS.

Open (each miss with its figure is in `signoff/pending`):
- The partition's IR drop (1.46% against 0.5%); the top's whole sign-off run, flat timing, the own checks for scan
  shift and four-state reset, clock tree, routing and IR drop of the top,
  revision B.
- Coverage in CI and RTL freeze.

## Building and testing

Tools needed: the sign-off command `signoff` (the project's sign-off), the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys,
Verilator and KLayout, and the team's synthesis, place-and-route, simulation
and equivalence tools, whose versions and roles are in `tools/README.rst`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: lint, bench and mutants at both levels, synthesis, the partition's flow through placement with the floorplan check and its faults, equivalence of the placed partition with its RTL, early sign-off of both levels |
| `make synth` | synthesis of both levels |
| `make flow` | both levels through the physical flow |
| `make model` | the protocol models (about 18 minutes) |
| `make signoff` | every level from a clean checkout, then the sign-off command |

`build/` holds every generated file and is not committed.
