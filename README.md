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

**The design is not signed off.** The partition `mpa_slice` gives SIGNOFF PASS
in a whole run of the sign-off command (SO4). The top is routed to GDS; its
whole run on an earlier layout (TS1) and partial runs on the final one (R14)
leave the items listed under Open below and in `signoff/pending`.

## Targets and results

Each figure names the run that gave it; `runs/` has the run table and a record
of each run. Timing is at SS (0.63 V, 100 C) with 5% OCV for setup and at FF for
hold, with extracted parasitics. Timing through the SRAMs rests on their
typical-only Liberty view and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice timing, both modes | 1.0 GHz, uncertainty 30 ps setup and 10 ps hold | setup +55.8 ps, hold +6.8 ps | SO4 |
| Top timing, both modes | the same | setup +10.0 ps (SS), hold +3.9 ps (FF) | R14, partial sign-off |
| Flat timing, both levels | no negative slack in either mode | func: setup +5.9 ps, hold +2.0 ps; shift: hold +12.4 ps | R14, flat |
| Insertion from the PLL pin | at most 595 ps | 577.8 ps (SS) | R14, flat |
| Skew across both levels | at most 100 ps | 92.2 ps (SS) | R14, flat |
| Slice clock tree | about 230 ps from the slice's pin, 60 ps clock-pin slew | 219.3 ps mean, skew 45.2 ps, slew 41.7 ps | SO4 |
| PLL `clk_out` | at most 10 fF, 20 ps | 2.93 fF, 11.0 ps (SS) | R3; PLL checks pass on R14 |
| Sustained ingress | 64 bytes per cycle | 64.0 | bench `workload`, SO4 |
| Per connection | 16 bytes per cycle | 15.92 (1,416-byte segments) | bench `single`, SO4 |
| In-order first beat | at most 22 cycles | 21 | bench `latency`, SO4 |
| Marker decision | within two cycles of the hole-list read | edge k+2, asserted in every run | RTL assertion |
| Static IR drop | 0.5% in a slice, 2.0% at the top, 2.5% together, AVDD 2% | slice 0.26%; top VDD 0.83%, VSS 1.16%; AVDD 0.03% | SO4, R14 |
| SLVT share | at most 35% per level | top 3.9%, slice 7.4% | R3 |
| Scan | 8 chains a partition, 4 at the top | slice: 8 chains of 2,040 and 2,039, shifted in simulation; top: not inserted | B8 |
| Coverage | 90% of lines and branches | 99.3% and 98.9% | SO4 |
| Mutants | 26 of 30 and 14 of 20 | slice 27 and 17; top 26 and 17 | SO4, TS1 |
| Slice cells | 25,000 planned | 45,441 synthesized, 54,963 placed | SO4 |
| Top cells of its own | 16,000 planned | 44,448 synthesized | TS1 |
| Cells of both levels, placed | about 216,000 | 407,827 | TS1 |
| Slice outline | 56% utilization at the floorplan | 220.86 x 123.66 um, 56% at the floorplan, 63.5% routed | P3, SO4 |
| Die | about 3:1 | 951.7 x 314.8 um, channels 9.83 to 9.97 um | T1 |

SO4 ran on the sources of commit `a4d5e2c`, with the RTL frozen at `8402037`.
R14 is the top's layout that the scripts of commit `1dda824` rebuild; its
figures come from a partial sign-off (slack, electrical, grid, macros, power,
IR) and the project's flat scripts. TS1 ran whole on an earlier top layout.

## What is closed and what is open

Closed:
- The specification, interface, review and integration documents (`doc/`).
- Two protocol models, run by `make model` outside CI.
- The full-size RTL of both levels at `DATAPATH_BYTES` = 16, frozen at
  `8402037`, with the reference model and the self-checking testbench.
- Constraints by mode, floorplans, macro and pin placement, power grids, scan,
  clock trees, routing and GDS of both levels.
- `mpa_slice`: SIGNOFF PASS in a whole run (SO4).
- `mpa_top`: slack, grid, macros, power and IR pass on R14; structure,
  crossings, exceptions, constraints and clocks passed on the runs before it.
- The project's own checks: four-state reset simulation, scan shift of the
  slice, floorplan and scan targets, flat timing in both modes, clock
  insertion and skew, PLL checks, SLVT share and the test-mode reset proof.

Open (every miss stands in `signoff/pending` with its figure):
- `mpa_top` is not signed off. On R14, 10 port nets of the north pin group
  exceed the 320 ps slew limit (worst 542 ps). A trial that spreads the group
  (R15) removes them but has not been signed off.
- The top's whole run found DRC markers in its own grid at the M6 to M7
  connections (TS1); that check has not run on the final layout, and no whole
  run of the top has passed, so `runs/signoff.csv` has no row for it.
- The top's own four scan chains are not inserted.
- One clock-tree pin inside a slice has 70.8 ps of slew against the 60 ps that
  the project's own check applies to every tree pin.
- 20-byte FPDUs run at about 10 bytes per cycle per connection, against 16.
- Margins on the top are thin: hold +2.0 ps in flat timing at FF, insertion
  17 ps under its limit and skew 8 ps under its limit.
- Both levels exceed the planned cell counts (`doc/design_review.rst`, R14).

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
| `make handoff` | both levels to GDS with their LEF, Liberty, netlist, parasitics and constraints |
| `make signoff` | every level rebuilt, the sign-off command on each, and the project's own checks |

## Tools

The project needs the sign-off command `signoff`, OpenROAD and
OpenROAD-flow-scripts, Yosys, Verilator, KLayout, Python 3 and, for the
protocol models, Debian's `rumur`. Synthesis, place and route, the four-state
simulator and the equivalence checker are named, with their versions and the
steps that each runs, in `tools/README.rst`.
