# Koherun-MPA

Koherun-MPA is the receive MPA out-of-order recovery engine of a 400GbE
RDMA-over-TCP NIC. It takes TCP payload from the TCP receive engine at 64 bytes
per cycle, finds the MPA markers and FPDUs of each of 2,048 connections, checks
their CRC32c, keeps segments that arrive out of order in their place in the
stream, and hands the stripped payload with a placement descriptor to the DDP
placement engine. It is built in ASAP7 at 1.0 GHz as a top level `mpa_top` with
eight copies of one hardened partition `mpa_slice`, 40 SRAMs and the core PLL
`core_pll` as a black box.

![mpa_top routed: two rows of four slices on the spine, the PLL at south centre](runs/images/top_routed.png)

**Release 1.0 is not signed off, though both levels now pass the release
bars of the sign-off command.** In RL2 the slice gives **SIGNOFF PASS** under
the release bars, and in RL3 the top, rebuilt with 12 ps of input hold margin
in its flow (commit `f645054`), gives **SIGNOFF PASS** under the release bars
with that slice. The release run itself, RL1 (`make signoff RELEASE=1` from a
clean clone of `2fea2f7`, RTL frozen again at `130dbe0`), did not reach its
end: the slice's sign-off was killed for lack of memory beside the own checks.
One own check still fails on the signed-off layouts: flat timing across both
levels misses setup by 70.9 ps at SS on the 1,000 ps bound of the PLL
controller's flags into the slices' reset clears (RL3's layout, func mode).
Two other own checks failed in RL1 on faults of their own, corrected since and
passed on RL1's layouts. `runs/RL1-release-run.rst` gives the three runs.

## Targets and results

Each figure names the run that gave it; `runs/` has the run table and a record
of each run. Timing is at SS (0.63 V, 100 C) with 5% OCV for setup and at FF for
hold, with extracted parasitics. Timing through the SRAMs rests on their
typical-only Liberty view and is an estimate. RL1 ran on the sources of
`2fea2f7`, CL5 to CL7 on those of `305fb86` to `2fea2f7`, whose slice layout
RL1 rebuilt byte for byte.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS under the release bars | SIGNOFF PASS, 29 checks | RL2 |
| Slice timing, both modes | 1.0 GHz, uncertainty 30 ps setup and 10 ps hold | setup +28.4 ps, hold +7.8 ps | RL2 |
| Slice static IR drop | 0.5% | VDD 0.20%, VSS 0.23% | RL2 |
| Top sign-off | SIGNOFF PASS under the release bars | SIGNOFF PASS, 31 checks (RL2 on RL1's top had failed hold by 2.2 ps) | RL3 |
| Top timing alone, both modes | the same | setup +36.3 ps (SS), hold +5.8 ps (FF) | RL3 |
| Top static IR drop | 2.0%, AVDD 2% | VDD 0.85%, VSS 1.19%; AVDD 0.03% | RL3 |
| Flat timing, both levels | no negative slack in either mode | **func setup -70.9 ps (SS)**, hold +2.8 ps (FF) | RL3 (func mode only) |
| Insertion from the PLL pin | at most 595 ps | 590.0 ps (SS), 382.4 ps (FF) | RL1 |
| Skew across both levels | at most 100 ps | 87.4 ps (SS), 61.4 ps (FF) | RL1 |
| Clock-tree slew, every tree pin of both levels | 60 ps at TT | 49.5 ps over 187,325 pins | RL1 |
| Per connection | 16 bytes per cycle | 15.92 (1,416-byte segments), 15.89 with 20-byte FPDUs | benches `single` and `small`, RL2 |
| Sustained ingress | 64 bytes per cycle | 64.0 | bench `workload`, RL2 |
| In-order first beat | at most 22 cycles | 21 | bench `latency`, RL2 |
| Marker decision | within two cycles of the hole-list read | edge k+2, asserted in every run | RTL assertion |
| SLVT share | at most 35% per level | top 6.8%, slice 8.7% | RL1 |
| Scan | 8 chains a partition, 4 at the top | all 68 chains shifted in simulation of the routed netlists; chain 3 with 3 lockup latches | RL1 |
| Scan enable | arrival plus setup within 60% of the shift period | worst margin 4,045.0 ps at the top, 5,498.5 ps in the slice | RL2 (own check on RL1's layouts) |
| Coverage | 90% of lines and branches | slice 99.4% and 98.9% | RL2 |
| Mutants | 26 of 30 and 14 of 20 | slice 27 and 17 | RL2 |
| Power on the sustained workload | none given | slice 31.8 mW, top with its slices 276.7 mW (TT) | CL7 |
| Slice cells | 25,000 planned | 46,926 synthesized | CL7 (RL1 synthesized the same netlist) |
| Top cells of its own | 16,000 planned | 43,999 synthesized (CL7 and RL1), 73,707 in the final netlist (RL1) |
| Outlines | slice at most 27,312 um², die at most 299,650 um² | 220.86 x 123.66 um (27,312 um²), 951.696 x 314.82 um (299,613 um²) | CL7 |

## What is closed and what is open

Closed:
- The specification, interface, review and integration documents (`doc/`),
  with the closure's findings 7 to 11 in the design review.
- Two protocol models, run by `make model` outside CI.
- The full-size RTL of both levels at `DATAPATH_BYTES` = 16, frozen again at
  `130dbe0`, with the reference model and the self-checking testbench.
- 20-byte FPDUs at 15.89 bytes per cycle per connection (F1 to F3), so
  nothing stands in `signoff/pending`.
- Kept reset and lock gates, with the test-mode reset proof checking them by
  name (RK1, and RL1 on the final netlist).
- Shift mode timed as one shift clock, so every lockup-latch hop is timed
  (SC1); the scan enable's arrival at every scan cell and clock gate (SE1).
- Spare cells in both levels (SP1); hand-off views of both levels and the PLL
  with the stand-alone SDC read back and the models compared (HO1, HO2, on
  the previous layouts); the top's floorplan and scan check (CT1).

Open:
- Release 1.0: the release run RL1 did not reach its end, and the level
  sign-offs that pass (RL2, RL3) ran apart from it. A whole `make signoff
  RELEASE=1` from a clean clone is still to be run, with the own checks beside
  it at a memory budget that leaves the sign-off room.
- Flat timing: setup -70.9 ps at SS on the 1,000 ps bound from `ref_clk` to
  `core_clk`, from the PLL controller's bypass flag through the kept reset
  gates into the reset clears inside three slices (RL3; -70.8 ps in RL1). The
  planned fix is a bound of one reference period, which the controller's
  five-cycle Hold step gives, with the top's sign-off again. RL1's hold miss
  of 3.3 ps at `in_desc[0]` is gone on RL3's layout (+2.8 ps).
- `make handoff` has not been run on the new layouts.
- Both levels exceed the planned cell counts (`doc/design_review.rst`, R14).

Known weaknesses:
- Hold at FF is thin: +5.8 ps at the top alone (RL3) and +2.8 ps in flat
  timing (RL3).
- Insertion is 590.0 ps against 595 at SS (RL1).
- The top's flow is not repeatable run to run: RL1's floorplan repair swapped
  pins on 45 instances where CL6's swapped 46, from the same netlist.
- The top's Liberty models carry no arcs for the core-clock ports, whose clock
  starts inside the block, and list the reset crossings as not comparable
  (HO2). An integrator times those from the stand-alone SDC.
- Shift mode keeps two hold-only exceptions for named non-scan paths (SC1),
  and the scan enable's check is made at SS only (SE1).
- The scan-shift simulation runs without cell delays.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on
both levels, synthesizes and places the partition, checks its constraints,
placed layout, floorplan and scan targets, proves the placed partition and the
synthesized top equal to the RTL, and runs the early sign-off of both levels.
It ends with a count of its steps. Other targets:

| Target | Does |
|---|---|
| `make sim` | the testbench's eleven runs in Verilator |
| `make units` | the unit benches of the CRC, slice, spine and reference model |
| `make model` | the two protocol models (needs Debian's `rumur`) |
| `make fourstate` | the four-state reset simulation of the top |
| `make scan-shift LEVEL=mpa_slice` | a pattern through every scan chain of the routed slice |
| `make scan-shift LEVEL=mpa_top` | a pattern through all 68 chains of the routed top, slices included (about 30 minutes) |
| `make handoff` | both levels to GDS with their LEF, Liberty, netlist, parasitics and constraints |
| `make signoff` | every level rebuilt, the sign-off command on each, and the project's own checks |

## Tools

The project needs the sign-off command `signoff`, OpenROAD and
OpenROAD-flow-scripts, Yosys, Verilator, KLayout, Python 3 and, for the
protocol models, Debian's `rumur`. Synthesis, place and route, the four-state
simulator and the equivalence checker are named, with their versions and the
steps that each runs, in `tools/README.rst`.
