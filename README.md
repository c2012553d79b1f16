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

**Both levels are signed off.** The partition `mpa_slice` gives SIGNOFF PASS in
a whole run of the sign-off command (SO5), and the top `mpa_top`, with the
slice's views from that run, gives SIGNOFF PASS in a whole run (TS3). Both runs
are recorded in `runs/signoff.csv`. One performance item stays open, listed
under Open below and in `signoff/pending`.

## Targets and results

Each figure names the run that gave it; `runs/` has the run table and a record
of each run. Timing is at SS (0.63 V, 100 C) with 5% OCV for setup and at FF for
hold, with extracted parasitics. Timing through the SRAMs rests on their
typical-only Liberty view and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice timing, both modes | 1.0 GHz, uncertainty 30 ps setup and 10 ps hold | setup +53.5 ps, hold +3.6 ps | SO5 |
| Top timing, both modes | the same | setup +26.6 ps (SS), hold +10.2 ps (FF) | TS3 |
| Flat timing, both levels | no negative slack in either mode | func: setup +30.2 ps, hold +6.9 ps (FF); shift: hold +6.9 ps (FF), every lockup hop timed | R22, flat; SC1 |
| Insertion from the PLL pin | at most 595 ps | 560.2 ps (SS), 364.5 ps (FF) | R22, flat |
| Skew across both levels | at most 100 ps | 55.5 ps (SS), 39.5 ps (FF) | R22, flat |
| Clock-tree slew, every tree pin of both levels | 60 ps at TT | 54.7 ps over 185,361 pins, in both modes | R22, flat |
| Slice clock tree | about 230 ps from the slice's pin, 60 ps clock-pin slew | 219.8 ps mean arrival, register clock pins 41.8 ps | SO5 |
| PLL `clk_out` | at most 10 fF, 20 ps | 2.91 fF, 10.9 ps (SS); 18 of 18 PLL checks pass at SS and FF | R22, PLL checks |
| Sustained ingress | 64 bytes per cycle | 64.0 | bench `workload`, SO5 and TS3 |
| Per connection | 16 bytes per cycle | 15.92 (1,416-byte segments); about 10 with 20-byte FPDUs | bench `single`, SO5; bench `small` |
| In-order first beat | at most 22 cycles | 21 | bench `latency`, SO5 |
| Marker decision | within two cycles of the hole-list read | edge k+2, asserted in every run | RTL assertion |
| Static IR drop | 0.5% in a slice, 2.0% at the top, 2.5% together, AVDD 2% | slice 0.26%; top VDD 0.83%, VSS 1.17%; AVDD 0.03% | SO5, TS3 |
| SLVT share | at most 35% per level | top 8.4%, slice 7.8% | R22 |
| Scan | 8 chains a partition, 4 at the top | slice: 8 chains of 2,040 and 2,039; top: 4 chains of 6,087 and 6,086 with 3 lockup latches; all 68 chains shifted in simulation of the routed netlists | SO5, R22 |
| Coverage | 90% of lines and branches | slice 99.3% and 98.9%; top 98.8% and 98.6% | SO5, TS3 |
| Mutants | 26 of 30 and 14 of 20 | slice 27 and 17; top 26 and 17 | SO5, TS3 |
| Slice cells | 25,000 planned | 45,441 synthesized, 55,110 placed | SO5 |
| Top cells of its own | 16,000 planned | 44,114 synthesized, 70,627 placed | TS3 |
| Cells of both levels, placed | about 216,000 | 511,507 (eight slices of 55,110 and the top's 70,627) | TS3 |
| Slice outline | 56% utilization at the floorplan | 220.86 x 123.66 um, 56% at the floorplan, 63.4% routed | P3, SO5 |
| Die | about 3:1 | 951.7 x 314.8 um, channels 9.83 to 9.97 um | T1 |

SO5 ran on the sources of commit `992cefa` and TS3 on those of commit
`7a0a419`, with the RTL frozen at `8402037`. The R22 figures come from the
project's flat scripts and PLL checks on the layout that TS3 signed off, which
the scripts of commit `7a0a419` rebuild (the PLL check's scan-aware lock trace
is that of commit `47f8aea`). The slice's scripts of commit `91b99be` rebuild
the same slice layout as SO5's, with the same netlist, parasitics and views.

## What is closed and what is open

Closed:
- The specification, interface, review and integration documents (`doc/`).
- Two protocol models, run by `make model` outside CI.
- The full-size RTL of both levels at `DATAPATH_BYTES` = 16, frozen at
  `8402037`, with the reference model and the self-checking testbench.
- Constraints by mode, floorplans, macro and pin placement, power grids, scan
  of both levels, designed clock trees, routing, a setup ECO stage and GDS of
  both levels.
- `mpa_slice`: SIGNOFF PASS in a whole run (SO5).
- `mpa_top`: SIGNOFF PASS in a whole run (TS3), with DRC, LVS, equivalence,
  gate-level runs, power and IR.
- The project's own checks: four-state reset simulation,
  scan shift of all 68 chains, floorplan and scan targets, flat timing in both
  modes, clock insertion and skew, clock-tree slew on every tree pin, PLL
  checks, SLVT share, the test-mode reset proof and the scan enable's
  arrival at every scan cell and clock gate (SE1).

Open:
- 20-byte FPDUs run at about 10 bytes per cycle per connection, against 16: a
  streaming cycle takes the words of one FPDU. It stands in `signoff/pending`.
- Both levels exceed the planned cell counts: 511,507 cells are placed over
  both levels against about 216,000 (`doc/design_review.rst`, R14).

Known weaknesses:
- Margins are thin in places: hold at FF is +3.6 ps in the slice alone and
  +6.9 ps in flat timing, and the worst clock-tree pin is 54.7 ps against
  60 ps.
- Shift mode times every clock as one shift clock, as `doc/interface.rst`
  asks of the tester, so the hops through chain 3's lockup latches are timed
  (worst hop hold +30.1 ps at FF, SC1). The scan-shift simulation runs without
  cell delays.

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
