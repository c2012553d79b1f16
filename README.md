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

**Release 1.2, commit `ca63636`, is signed off.** It mends eight faults of
release 1.1's function (`runs/DF1-defects-of-release-1-1.rst`, design review
cases 18 to 25). Its release run RL10 (`make signoff RELEASE=1` from a clean
clone of `ca63636` with an empty build folder, started at 14:49 UTC on
2026-12-27) rebuilt both levels and gave **SIGNOFF PASS** under the sign-off
command's release bars for `mpa_slice` (29 checks) and for `mpa_top`
(31 checks); all twelve of the project's own checks passed, and the hand-off
read back all 12 stand-alone SDC files and passed all 12 model comparisons
(`runs/RL10-release-run.rst`). The first release run of 1.2, RL9 on
`74bfef1`, failed the clock insertion check at SS (597.0 ps, skew 123.6 ps).
Since then the slice's clock gates move to the middle of their registers
before the tree is built, its tree's buffers stand at most 60 um apart, and
the slice and the top keep 13 and 10 ps of hold margin
(`runs/GC2-slice-clock-trees.rst`).

Release 1.1 (commit `3f81274`, run RL8) and release 1.0 (commit `b5fb774`,
run RL6) stay buildable too: check out the commit in a clean clone and run
`make signoff RELEASE=1`. Both carry the eight faults that 1.2 mends.

## Targets and results

Each figure names the run that gave it; `runs/` has the run table and a record
of each run. Timing is at SS (0.63 V, 100 C) with 5% OCV for setup and at FF for
hold, with extracted parasitics. Timing through the SRAMs rests on their
typical-only Liberty view and is an estimate. RL10 ran on the sources of
`ca63636`. Its layouts equal those of the record runs RC5 and RC6 on the
same sources (checksums of the final DEF files), which wrote
`runs/signoff.csv`. The last column gives release 1.1's figure from RL8; the targets
marked 1.1 compare with release 1.0 (RL6), whose figure stands in the
Specification column.

| Target | Specification | Release 1.2 (RL10) | Release 1.1 (RL8) |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS under the release bars | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks |
| Slice timing, both modes | 1.0 GHz, uncertainty 30 ps setup and 10 ps hold; 1.1: setup not below 1.0's +28.4 ps, hold at least +5 ps | setup +36.4 ps, hold +8.2 ps | +33.4 ps, +5.5 ps |
| Slice static IR drop | 0.5% | VDD 0.21%, VSS 0.25% | VDD 0.20%, VSS 0.22% |
| Top sign-off | SIGNOFF PASS under the release bars | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks |
| Top timing alone, both modes | the same; 1.1: setup not below 1.0's +8.2 ps | setup +47.0 ps (SS), hold +8.5 ps (FF) | +21.6 ps, +5.6 ps |
| Top static IR drop | 2.0%, AVDD 2% | VDD 0.55%, VSS 0.77%; AVDD 0.03%, AVSS 0.05% | VDD 0.55%, VSS 0.77%; AVDD 0.03% |
| Flat timing, both levels | no negative slack in either mode; 1.1: setup not below 1.0's +17.5 ps, hold at least +5 ps | func setup +48.2 ps (SS), hold +8.1 ps (FF) and +4.1 ps (SS); shift hold +8.4 ps (FF) | +31.1 ps, +5.9 ps; +5.9 ps |
| Insertion from the PLL pin | at most 595 ps; 1.1: not above 1.0's 587.7 ps | 576.0 ps (SS), 389.1 ps (FF) | 545.8 ps, 371.1 ps |
| Skew across both levels | at most 100 ps | 90.7 ps (SS), 67.1 ps (FF) | 74.2 ps, 57.4 ps |
| Clock-tree slew, every tree pin of both levels | 60 ps at TT | 54.9 ps over 193,879 pins | 54.9 ps over 187,351 pins |
| Per connection | 16 bytes per cycle | 15.91 (1,416-byte segments of one FPDU, 89 cycles each between the first beats of consecutive segments, bench `single`), 15.88 with 20-byte FPDUs (bench `small`, 3,478 cycles between the offers of its 9th and 48th segments, 89 or 90 a segment, TR1), whose window from the first to the last beat taken reads 15.89 | 15.91; window 15.89 with 20-byte FPDUs |
| Short in-order segments | one decision of 4 cycles per segment | 12.00 bytes per cycle at 48 bytes and 8.00 at 32 (bench `single`), 11.00 at 44 (bench `small`): 956 cycles between the first beats of the first and the 240th segment of each window, 4 cycles a segment (RL10, TR1); the windows from the first to the last beat taken read 12.04, 8.03 and 11.03 | 11.06 at 48 bytes, window 11.10 (DF1, TR1) |
| Sustained ingress | 64 bytes per cycle | 64.0, bench `workload` | 64.0 |
| In-order first beat | at most 22 cycles | 21, bench `latency` | 21 |
| Marker decision | within two cycles of the hole-list read | edge k+2, asserted in every run | the same |
| SLVT share | at most 35% per level | top 9.4%, slice 7.4% | 7.9%, 6.7% |
| Scan | 8 chains a partition, 4 at the top | all 68 chains shifted in simulation of the routed netlists | all 68 shifted |
| Scan enable | arrival plus setup within 60% of the shift period | worst margin 3,574.6 ps at the top, 5,497.6 ps in the slice | 3,598.5 ps, 5,512.5 ps |
| Coverage | 90% of lines and branches | slice 99.4% and 98.8% | 99.4% and 98.9% |
| Mutants | 26 of 30 and 14 of 20 | slice 27 and 17, top 26 and 18 | slice 27 and 17, top 26 and 17 |
| Power on the sustained workload | 1.1: at most 265 mW with the slices (TT) | slice 20.5 mW, top with its slices 186.6 mW | 20.4 mW, 186.3 mW |
| Slice cells | 25,000 planned; 1.1: at most 55,000 placed | 47,144 synthesized, 57,506 placed (missed, `signoff/pending`) | 47,509, 55,997 |
| Top cells of its own | 16,000 planned; 1.1: at most 68,000 placed | 43,577 synthesized, 69,069 placed (missed, `signoff/pending`) | 43,567, 68,318 |
| Hold delay cells | 1.1: at most half of 1.0's 5,548 and 13,445 | slice 2,293, top 4,028 | 1,474, 4,573 |
| Hand-off | each stand-alone SDC within 1 ps of sign-off, each model within 2% of its level's timing | read-back 12 of 12, models 12 of 12 | read-back 12 of 12, models 12 of 12 |
| Outlines | slice at most 27,312 um², die at most 299,650 um² | 220.86 x 123.66 um (27,312 um²), 951.696 x 314.82 um (299,613 um²) | the same |

## What is closed and what is open

Closed:
- The eight faults of release 1.1's function (DF1, design review cases 18
  to 25), each mended at its cause with a test that failed on release 1.1's
  RTL and passes on 1.2's: the marker fetch behind a full ingress buffer,
  the CRC field's byte order, beats after a core reset in mid-segment, the
  fabric reset at the register crossings, the tear-down's fields, a set-up
  off the marker phase, in-order decisions during a write-back, and the core
  ports at a PLL_CTRL change.
- The document corrections of release 1.2 (`doc/release_notes.rst`).
- Release 1.2, signed off in RL10 at `ca63636`, after the slice's gated
  clock trees were mended (GC2); release 1.1, signed off in RL8 at
  `3f81274`, and release 1.0 in RL6 at `b5fb774`. The trial patch
  `runs/patches/GC1-centre-clock-gates.patch` applies at `74bfef1`, outside
  the build and CI; its step stands in the slice's clock-tree hook from
  `9891bee`.
- The census of release 1.0 (AC1, `make census`) and the trials that chose
  1.1's settings (AR1, CK1); the top's sign-off and hand-off on the slice's
  sign-off views (HO4).
- The specification, interface, review and integration documents (`doc/`),
  with the findings 7 to 25 in the design review, and the release notes.
- Two protocol models, run by `make model` outside CI.
- The full-size RTL of both levels at `DATAPATH_BYTES` = 16, with the
  reference model, the self-checking testbench and the unit benches.
- Kept reset and lock gates (9 since the crossing-reset gates went), with
  the test-mode reset proof checking them by name on the synthesized and
  final netlists (RK1).
- Shift mode timed as one shift clock (SC1); the scan enable's arrival at
  every scan cell and clock gate (SE1); spare cells in both levels (SP1).
- Flat timing across both levels in both modes (CR1).
- Hand-off views of both levels and the PLL (`make handoff`), with every
  stand-alone SDC read back and all twelve Liberty models compared (HO3,
  MA1).

Open:
- Two of release 1.1's cell targets stay missed, in `signoff/pending`: the
  slice places 57,506 cells against 55,000 and the top 69,069 of its own
  against 68,000 (census of RC5 and RC6; 1.1: 55,997 and 68,318; AR1, CK1).
- Both levels exceed the planned cell counts (`doc/design_review.rst`, R14).
- `runs/signoff.csv` is not written by a release run. RL10's record check
  compared its figures with those of the record runs RC5 and RC6 on the same
  layouts.

Known weaknesses:
- Margins stay thin in places: hold +8.2 ps in the slice and +8.5 ps at the
  top alone; read flat, +8.1 and +8.4 ps at FF in the two modes, and +4.1 ps
  at SS from `out_ready` into `u_egress_port.u_skid.count[1]`, under the
  5 ps that the FF figures keep (the top's own sign-off reads +11.5 ps
  there; the difference was not analysed). The skew over both levels is
  90.7 ps at SS against 100, its latest register in an ingress station of
  column 0 (GC2). Clock-tree slew is 54.9 ps against 60.
- The flat checks read both levels' layout-flow extractions (HO4), and the
  top is placed and routed on the flow's views of the slice and signed off on
  its sign-off views.
- The top's cell count moves by thousands of cells with the slice's timing
  model and the hold margin (73,021 on RL9's slice, 69,069 on RL10's).
- The routed setup ECO of the final stage can drop the wires of a net that
  it changes (one scan mux net of the slice, GC2). The stage routes such
  nets again and stops if one stays open.
- The tear of a register crossing by the fabric reset cannot be shown in
  zero-delay simulation; its bench checks the property that prevents it, and
  the outcomes only through two planted faults (DF1). The core reset in
  mid-segment is exercised with `core_rst_n` alone.
- The rate windows allow 1% below one 4-cycle decision a segment.
- Every timing model is the model writer's, finished with the adders'
  CON-to-SN arcs by the project's own step (MA1). The slice's model gives
  `rst_n` far less delay than flat timing sees (CR1). The top's models carry
  no arcs for the core-clock ports (HO2).
- Shift mode keeps one hold-only exception for a named non-scan path (SC1),
  and the scan enable's check is made at SS only (SE1).
- The scan-shift simulation runs without cell delays.
- Four of the top's 30 mutants and two of its 20 control mutants survive
  the bench, and three of each in the slice (RL10), above the bars of 85%
  and 70%.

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
| `make units` | the unit benches of the CRC, slice, spine, column reset release, register crossings and reference model |
| `make reg-crossing` | the register crossings under fabric resets at every phase of a transfer; `make reg-crossing-faults` plants its two faults |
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
