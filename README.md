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

**Release 1.0, commit `b5fb774`, is signed off.** Its release run RL6 (`make
signoff RELEASE=1` from a clean clone of `b5fb774` with an empty build folder,
from 03:08 to 06:05 UTC on 2026-12-26; RTL frozen at `130dbe0`) rebuilt both
levels and gave **SIGNOFF PASS** under the sign-off command's release bars for
`mpa_slice` and then for `mpa_top`; all 12 of the project's own checks passed
on the same layouts; and `make handoff`, the run's last step, built every view
of both levels and the PLL, read each of the 12 stand-alone SDC files back
within 1 ps of the sign-off figures and found each of the four Liberty model
comparisons within 2%. Every figure below is RL6's. Its layouts equal RL5's
byte for byte (DEF, netlists and parasitics). RL5 had stopped at the slice's
model of `evt_credit`, which the model writer had timed without the adders'
CON-to-SN arcs; every model is now finished with them
(`runs/MA1-model-arcs.rst`, Design review case 13).

Release 1.1 is built from `acfa456` on, and is not yet signed off: its
release run has not been made at this commit, so release 1.0 above remains
the signed-off release and the table below gives its figures. The census of
release 1.0 (`runs/AC1-area-census.rst`) and the trials that chose 1.1's
settings (`runs/AR1-area-recovery.rst`) are recorded, and run RC2 recorded
1.1's figures in `runs/signoff.csv` with the sign-off command's `--record`:
slice setup +33.4 ps and hold +5.5 ps, top alone +10.9 ps and +5.0 ps, 55,997
and 68,993 placed cells, 186.3 mW with the slices. Two of 1.1's cell targets
and its clock-insertion target are missed and stand in `signoff/pending`.

## Targets and results

Each figure names the run that gave it; `runs/` has the run table and a record
of each run. Timing is at SS (0.63 V, 100 C) with 5% OCV for setup and at FF for
hold, with extracted parasitics. Timing through the SRAMs rests on their
typical-only Liberty view and is an estimate. RL6 ran on the sources of
`b5fb774`. Its layouts equal those of RL4 and RL5 byte for byte, and its slice
is the layout of CL5, RL1 and RL2.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS under the release bars | SIGNOFF PASS, 29 checks | RL6 |
| Slice timing, both modes | 1.0 GHz, uncertainty 30 ps setup and 10 ps hold | setup +28.4 ps, hold +7.8 ps | RL6 |
| Slice static IR drop | 0.5% | VDD 0.20%, VSS 0.23% | RL6 |
| Top sign-off | SIGNOFF PASS under the release bars | SIGNOFF PASS, 31 checks | RL6 |
| Top timing alone, both modes | the same | setup +8.2 ps (SS), hold +10.1 ps (FF) | RL6 |
| Top static IR drop | 2.0%, AVDD 2% | VDD 0.85%, VSS 1.19%; AVDD 0.03% | RL6 |
| Flat timing, both levels | no negative slack in either mode | func setup +17.5 ps (SS), hold +8.3 ps (FF); shift hold +8.3 ps (FF) | RL6 |
| Insertion from the PLL pin | at most 595 ps | 587.7 ps (SS), 379.8 ps (FF) | RL6 |
| Skew across both levels | at most 100 ps | 83.0 ps (SS), 57.7 ps (FF) | RL6 |
| Clock-tree slew, every tree pin of both levels | 60 ps at TT | 55.0 ps over 187,463 pins | RL6 |
| Per connection | 16 bytes per cycle | 15.92 (1,416-byte segments), 15.89 with 20-byte FPDUs | benches `single` and `small`, RL6 |
| Sustained ingress | 64 bytes per cycle | 64.0 | bench `workload`, RL6 |
| In-order first beat | at most 22 cycles | 21 | bench `latency`, RL6 |
| Marker decision | within two cycles of the hole-list read | edge k+2, asserted in every run | RTL assertion |
| SLVT share | at most 35% per level | top 7.5%, slice 8.7% | RL6 |
| Scan | 8 chains a partition, 4 at the top | all 68 chains shifted in simulation of the routed netlists | RL6 |
| Scan enable | arrival plus setup within 60% of the shift period | worst margin 3,427.3 ps at the top, 5,498.5 ps in the slice | RL6 |
| Coverage | 90% of lines and branches | slice 99.4% and 98.9% | RL6 |
| Mutants | 26 of 30 and 14 of 20 | slice 27 and 17, top 26 and 17 | RL6 |
| Power on the sustained workload | none given | slice 31.8 mW, top with its slices 276.9 mW (TT) | RL6 |
| Slice cells | 25,000 planned | 46,926 synthesized, 58,757 placed | RL6 |
| Top cells of its own | 16,000 planned | 43,987 synthesized, 78,028 placed | RL6 |
| Hand-off | each stand-alone SDC within 1 ps of sign-off, each model within 2% of its level's timing | read-back 12 of 12 within 1 ps; models 4 of 4, 203 arcs, worst 0.87% (above 50 ps) and 0.90 ps (below it, where 1 ps is allowed) | RL6 |
| Outlines | slice at most 27,312 um², die at most 299,650 um² | 220.86 x 123.66 um (27,312 um²), 951.696 x 314.82 um (299,613 um²) | RL6 |

## What is closed and what is open

Closed:
- Release 1.0: both levels signed off under the release bars in one `make
  signoff RELEASE=1` from a clean clone (RL6), with every own check passing
  on the same layouts and the hand-off's read-back and model comparisons
  passing.
- The specification, interface, review and integration documents (`doc/`),
  with the closure's findings 7 to 13 in the design review, and the release
  notes (`doc/release_notes.rst`).
- Two protocol models, run by `make model` outside CI.
- The full-size RTL of both levels at `DATAPATH_BYTES` = 16, frozen again at
  `130dbe0`, with the reference model and the self-checking testbench.
- 20-byte FPDUs at 15.89 bytes per cycle per connection (F1 to F3), so
  nothing stands in `signoff/pending`.
- Kept reset and lock gates, with the test-mode reset proof checking them by
  name on the synthesized and final netlists (RK1, RL6).
- Shift mode timed as one shift clock, so every lockup-latch hop is timed
  (SC1); the scan enable's arrival at every scan cell and clock gate (SE1).
- Spare cells in both levels (SP1); the top's floorplan and scan check (CT1).
- Flat timing across both levels in both modes: the core reset request's
  bound into the columns' reset gates is two core periods, with a bench that
  asserts why (CR1, Design review case 12).
- Hand-off views of both levels and the PLL (`make handoff`), each folder
  with its manifest; every stand-alone SDC read back within 1 ps of the
  sign-off figures, and every level's SS models, one a mode, compared with
  its own timing within 2%, after the adders' CON-to-SN arcs that the model
  writer leaves out were added to them (MA1, RL6). `make handoff` now
  compares all twelve models, each mode at SS, TT and FF of both levels,
  with the level's own timing at the same corner, and all twelve pass on
  RL6's hand-off (HO3).

Open:
- Both levels exceed the planned cell counts (`doc/design_review.rst`, R14):
  548,084 cells placed over both levels against about 216,000.
- `runs/signoff.csv` is not recorded by RL6 itself, since the sign-off
  command writes no record in a release run. Its figures were recorded on
  layouts that RL6 rebuilt byte for byte: the slice's in CL7, the top's
  exceptions, endpoints and slack in RL4, its size, areas, wire length and
  power in RC1. RL6 compared every one of them (record 18 of 18 and 19 of
  19).

Known weaknesses:
- Margins are thin: the top alone has +8.2 ps of setup at SS on an ingress
  input that the flow's hold repair loaded with six hold buffers (+36.3 ps
  in RL3), flat hold at FF is +8.3 ps on a scan hop inside a slice, insertion
  is 587.7 ps against 595 at SS, and clock-tree slew 55.0 ps against 60 (RL6).
- The top's flow did not repeat exactly between earlier builds (RL1's
  floorplan repair swapped pins on 45 instances where CL6's swapped 46); RL4,
  RL5 and RL6 built the same layouts byte for byte.
- Every timing model is the model writer's, finished with the adders'
  CON-to-SN arcs by the project's own step; only `evt_credit` of the slice
  moves (setup +12.8 to +14.5 ps at SS). The top was synthesized, placed and
  routed on the slice's models as written, and signed off on the finished
  ones (MA1). RL6 compared the SS model of each mode only; the TT and FF
  models, written and finished the same way, were compared on RL6's
  hand-off afterwards (HO3).
- The slice's timing model gives `rst_n` 90 to 98 ps of setup, where flat
  timing sees about 290 ps of buffers inside the slice before the clears
  (CR1). Reset paths into the slices are judged by flat timing only.
- The top's Liberty models carry no arcs for the core-clock ports, whose clock
  starts inside the block, and list the reset crossings as not comparable
  (HO2). An integrator times those from the stand-alone SDC.
- Shift mode keeps two hold-only exceptions for named non-scan paths (SC1),
  and the scan enable's check is made at SS only (SE1).
- The scan-shift simulation runs without cell delays.
- Four of the top's 30 mutants and three of its 20 control mutants survive
  the bench (RL6), above the bars of 85% and 70%.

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
| `make signoff` | every level rebuilt, the sign-off command on each, and the project's own checks |

## Tools

The project needs the sign-off command `signoff`, OpenROAD and
OpenROAD-flow-scripts, Yosys, Verilator, KLayout, Python 3 and, for the
protocol models, Debian's `rumur`. Synthesis, place and route, the four-state
simulator and the equivalence checker are named, with their versions and the
steps that each runs, in `tools/README.rst`.
