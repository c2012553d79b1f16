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

**Release 1.1, commit `3f81274`, is signed off.** Its release run RL8
(`make signoff RELEASE=1` from a clean clone of `3f81274` with an empty build
folder, from 19:13 to 22:09 UTC on 2026-12-26) rebuilt both levels and gave
**SIGNOFF PASS** under the sign-off command's release bars for `mpa_slice`
(29 checks) and then for `mpa_top` (31 checks); all 12 of the
project's own checks passed on the same layouts, and its hand-off read all 12
stand-alone SDC files back within 1 ps of the sign-off figures and found all
12 Liberty models within 2% of their level's timing
(`runs/RL8-release-run.rst`). Release 1.0 (commit `b5fb774`, run RL6) stays
buildable: check out `b5fb774` in a clean clone and run
`make signoff RELEASE=1`, or `make views-top` for its layouts alone.

Release 1.1 removes the hold padding, the delay cells used as buffers and the
SRAMs' idle clocks that a census of release 1.0 found
(`runs/AC1-area-census.rst`, `runs/AR1-area-recovery.rst`): 31,790 fewer
placed cells over the top and its eight slices, 41,464 fewer hold delay
cells, and 186.3 mW in place of 276.9 mW on the sustained workload. Its top
clock trunk is SLVT, which takes the clock insertion from 588.7 to 545.8 ps
(`runs/CK1-clock-trunk.rst`), and the top is signed off on views of the slice
written on the slice's sign-off parasitics (`runs/HO4-slice-signoff-views.rst`);
the first release run of 1.1, RL7 at `acfa456`, had failed a hand-off
read-back on the layout flow's views. The RTL changed after 1.0's freeze in
the three SRAM wrappers alone, which clock their macros through a gate
(`bb8768a`).

## Targets and results

Each figure names the run that gave it; `runs/` has the run table and a record
of each run. Timing is at SS (0.63 V, 100 C) with 5% OCV for setup and at FF for
hold, with extracted parasitics. Timing through the SRAMs rests on their
typical-only Liberty view and is an estimate. RL8 ran on the sources of
`3f81274`; its slice equals RL7's and run RC2's, and its top equals run K3's,
byte for byte, and `runs/signoff.csv` was recorded on RC2's slice and K3's
top. The last column gives release 1.0's figure from RL6.

| Target | Specification | Release 1.1 (RL8) | Release 1.0 (RL6) |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS under the release bars | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks |
| Slice timing, both modes | 1.0 GHz, uncertainty 30 ps setup and 10 ps hold; 1.1: setup not below 1.0's, hold at least +5 ps | setup +33.4 ps, hold +5.5 ps | +28.4 ps, +7.8 ps |
| Slice static IR drop | 0.5% | VDD 0.20%, VSS 0.22% | 0.20%, 0.23% |
| Top sign-off | SIGNOFF PASS under the release bars | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks |
| Top timing alone, both modes | the same | setup +21.6 ps (SS), hold +5.6 ps (FF) | +8.2 ps, +10.1 ps |
| Top static IR drop | 2.0%, AVDD 2% | VDD 0.55%, VSS 0.77%; AVDD 0.03% | VDD 0.85%, VSS 1.19%; AVDD 0.03% |
| Flat timing, both levels | no negative slack in either mode; 1.1: setup not below 1.0's, hold at least +5 ps | func setup +31.1 ps (SS), hold +5.9 ps (FF); shift hold +5.9 ps (FF) | +17.5 ps, +8.3 ps; +8.3 ps |
| Insertion from the PLL pin | at most 595 ps; 1.1: not above 1.0's | 545.8 ps (SS), 371.1 ps (FF) | 587.7 ps, 379.8 ps |
| Skew across both levels | at most 100 ps | 74.2 ps (SS), 57.4 ps (FF) | 83.0 ps, 57.7 ps |
| Clock-tree slew, every tree pin of both levels | 60 ps at TT | 54.9 ps over 187,351 pins | 55.0 ps over 187,463 pins |
| Per connection | 16 bytes per cycle | 15.91 (1,416-byte segments of one FPDU, 89 cycles each between the first beats of consecutive segments, bench `single`), 15.89 with 20-byte FPDUs (bench `small`, its window from the first to the last beat taken) | the same |
| Sustained ingress | 64 bytes per cycle | 64.0, bench `workload` | 64.0 |
| In-order first beat | at most 22 cycles | 21, bench `latency` | 21 |
| Marker decision | within two cycles of the hole-list read | edge k+2, asserted in every run | the same |
| SLVT share | at most 35% per level | top 7.9%, slice 6.7% | 7.5%, 8.7% |
| Scan | 8 chains a partition, 4 at the top | all 68 chains shifted in simulation of the routed netlists | all 68 shifted |
| Scan enable | arrival plus setup within 60% of the shift period | worst margin 3,598.5 ps at the top, 5,512.5 ps in the slice | 3,427.3 ps, 5,498.5 ps |
| Coverage | 90% of lines and branches | slice 99.4% and 98.9% | the same |
| Mutants | 26 of 30 and 14 of 20 | slice 27 and 17, top 26 and 17 | slice 27 and 17, top 26 and 17 |
| Power on the sustained workload | 1.1: at most 265 mW with the slices (TT) | slice 20.4 mW, top with its slices 186.3 mW | 31.8 mW, 276.9 mW |
| Slice cells | 25,000 planned; 1.1: at most 55,000 placed | 47,509 synthesized, 55,997 placed (missed, `signoff/pending`) | 46,926, 58,757 |
| Top cells of its own | 16,000 planned; 1.1: at most 68,000 placed | 43,567 synthesized, 68,318 placed (missed, `signoff/pending`) | 43,987, 78,028 |
| Hold delay cells | 1.1: at most half of 1.0's | slice 1,474, top 4,573 | 5,548, 13,445 |
| Hand-off | each stand-alone SDC within 1 ps of sign-off, each model within 2% of its level's timing | read-back 12 of 12 within 1 ps (every gap under 0.001 ps); models 12 of 12 within 2% (widest 0.42% above 50 ps, 0.57 ps below it) | 12 of 12; models 4 of 4 (SS only) |
| Outlines | slice at most 27,312 um², die at most 299,650 um² | 220.86 x 123.66 um (27,312 um²), 951.696 x 314.82 um (299,613 um²) | the same |

## What is closed and what is open

Closed:
- Release 1.1, signed off in RL8 at `3f81274`: both levels under the release
  bars, the 12 own checks and the hand-off's 12 read-backs and 12 model
  comparisons, in one `make signoff RELEASE=1` from a clean clone.
- Release 1.0, signed off in RL6 at `b5fb774`; how to rebuild it is given above.
- Release 1.1's targets for setup, hold (at least +5 ps at each level alone
  and flat), clock insertion (545.8 ps against 1.0's 587.7 ps), skew, power
  and hold delay cells, on RL8's layouts.
- The census of release 1.0 (AC1, `make census`) and the trials that chose
  1.1's settings (AR1, CK1): hold repair only where it misses, delay cells for
  hold repair alone, SRAM clock gates, the slice's ingress hold budget, setup
  ECOs on the routed layouts of both levels, the SLVT clock trunk and the
  top's hold margin of 7 ps.
- The top's sign-off and hand-off on the slice's sign-off views (HO4).
- The specification, interface, review and integration documents (`doc/`),
  with the findings 7 to 17 in the design review, and the release notes of
  1.0 and 1.1 (`doc/release_notes.rst`).
- Two protocol models, run by `make model` outside CI.
- The full-size RTL of both levels at `DATAPATH_BYTES` = 16, with the
  reference model and the self-checking testbench; the RTL changed after
  1.0's freeze (`130dbe0`) in the SRAM wrappers alone (`bb8768a`).
- 20-byte FPDUs at 15.89 bytes per cycle per connection (F1 to F3).
- Kept reset and lock gates, with the test-mode reset proof checking them by
  name on the synthesized and final netlists (RK1).
- Shift mode timed as one shift clock, so every lockup-latch hop is timed
  (SC1); the scan enable's arrival at every scan cell and clock gate (SE1).
- Spare cells in both levels (SP1); the top's floorplan and scan check (CT1).
- Flat timing across both levels in both modes, with the core reset
  request's bound into the columns' reset gates (CR1, Design review case 12).
- Hand-off views of both levels and the PLL (`make handoff`), each folder
  with its manifest, with every stand-alone SDC read back against the
  sign-off figures and all twelve Liberty models compared with their level's
  own timing (HO3), after the adders' CON-to-SN arcs that the model writer
  leaves out were added to them (MA1).

Open:
- Two of release 1.1's targets are missed and stand in `signoff/pending`,
  each after three or more attempts: the slice places 55,997 cells against
  55,000 (AR1: B, C, D4) and the top 68,318 of its own against 68,000 (AR1:
  A, B, E4 to E6; CK1: K2 to K4).
- Both levels exceed the planned cell counts (`doc/design_review.rst`, R14):
  516,294 cells placed over both levels against about 216,000.
- `runs/signoff.csv` is not recorded by RL8 itself, since the sign-off
  command writes no record in a release run. Its figures were recorded on
  RC2's slice and K3's top, which RL8 rebuilt byte for byte, and RL8
  compared every one of them (record 18 of 18 and 19 of 19).

Known weaknesses:
- Hold margins are thinner than 1.0's: +5.5 ps in the slice and +5.6 ps at
  the top alone, on scan hops that hold repair left near its margin, and
  +5.9 ps flat. Clock-tree slew is 54.9 ps against 60 (RL8).
- The flat checks (flat timing, clock insertion, clock-tree slew) read both
  levels' layout-flow extractions, as in 1.0, so that their figures compare
  with 1.0's. On the sign-off runs' extractions a trial session on the
  release's layouts gave flat hold +5.5 ps at FF in mode `func`, against
  +5.9 ps (HO4).
- The top is placed and routed on the layout flow's views of the slice and
  signed off on its sign-off views, which ask up to 16.5 ps more hold at
  some slice inputs (HO4); the top's own sign-off judges those paths.
- The top's cell count moves by hundreds to thousands of cells with the
  slice's timing model and the hold margin (AR1, CK1), so a change inside the
  slice can take it further over 68,000.
- The SRAM clock gates are an RTL change after the freeze. The bench's
  eleven runs and the sign-off command's equivalence, gate-level and mutant
  checks passed on it; no new bench case aims at the gates.
- Every timing model is the model writer's, finished with the adders'
  CON-to-SN arcs by the project's own step (MA1).
- The slice's timing model gives `rst_n` far less delay than flat timing
  sees inside the slice before the clears (CR1). Reset paths into the slices
  are judged by flat timing only.
- The top's Liberty models carry no arcs for the core-clock ports, whose clock
  starts inside the block, and list the reset crossings as not comparable
  (HO2). An integrator times those from the stand-alone SDC.
- Shift mode keeps two hold-only exceptions for named non-scan paths (SC1),
  and the scan enable's check is made at SS only (SE1).
- The scan-shift simulation runs without cell delays.
- Four of the top's 30 mutants and three of its 20 control mutants survive
  the bench (RL8), above the bars of 85% and 70%.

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
| `make units` | the unit benches of the CRC, slice, spine, column reset release and reference model |
| `make column-release` | the column reset release bench on three seeds; `make column-release-faults` plants its three faults |
| `make model` | the two protocol models (needs Debian's `rumur`) |
| `make fourstate` | the four-state reset simulation of the top |
| `make scan-shift LEVEL=mpa_slice` | a pattern through every scan chain of the routed slice |
| `make scan-shift LEVEL=mpa_top` | a pattern through all 68 chains of the routed top, slices included (about 30 minutes) |
| `make handoff` | both levels to GDS with their LEF, Liberty, netlist, parasitics and constraints |
| `make census` | placed cells by class, hold delay chains by place with their clock arrivals, and power by class, for both levels after `make signoff` |
| `make signoff` | every level rebuilt, the sign-off command on each, and the project's own checks |
| `make signoff-views-slice` | the slice's timing views on its sign-off run's parasitics, which the top's sign-off and hand-off read (after the slice's sign-off run) |

## Tools

The project needs the sign-off command `signoff`, OpenROAD and
OpenROAD-flow-scripts, Yosys, Verilator, KLayout, Python 3 and, for the
protocol models, Debian's `rumur`. Synthesis, place and route, the four-state
simulator and the equivalence checker are named, with their versions and the
steps that each runs, in `tools/README.rst`.
