===========================================
AR1: hold cells, SRAM clocks and area
===========================================

The census AC1 named four causes of release 1.0's extra cells and power:
hold repair that pads ends which already meet its margin, delay cells taken
as buffers, input registers clocked late in the tree, and SRAM clocks that
run every cycle. AR1 holds the trial layouts that tested a fix for each, and
the ideas that were tried and dropped. Every trial was built from a clean
build folder of its own and judged by ``make census`` (cells), the sign-off
command's ``--only slack`` (timing) and, for the SRAM clocks, ``--only
power``. The trials ran on 2026-12-26 between 10:37 and 12:50 UTC, with 3 to 8
threads each; their layouts show the effect of each change, and the release
rebuilds the chosen settings on 8 threads.

Changes kept
============

Hold repair only where it misses. Hold repair now runs with
``-hold_missed_only`` in the project's own step (``flow/hooks/hold_repair.tcl``),
at the top after the clock tree and at both levels on global routes. The
global-route stage's own repair is turned off (``SKIP_INCREMENTAL_REPAIR``)
and the project's hook (``flow/hooks/route_repair.tcl``) repairs slew, then
setup, then hold. At the top, the same flow that gave 11,820 hold cells gave
3,512 (trial A), and at the slice 4,095 fell to 2,076 (trial B).

Delay cells for hold repair alone. HB*xp67 is barred again, as the platform
bars it, and hold repair frees it for its own step. Port buffering and setup
repair then take BUFx2 and BUFx3: the slice's 1,182 HB port buffers and the
top's 1,319 HB repair buffers became plain buffers (trials A and B).

A last hold repair after the slew repair. In trial C a scan input of the
slice (``scan_in[7]`` to ``u_packer.out_data[336]``) missed hold by 9.4 ps at
sign-off. The route stage's slew repair had sized up the driver that hold
repair had just counted on. The slew hook now repairs hold once more after its
last slew repair, and the next trial met hold there.

SRAM clock gates. Each SRAM wrapper clocks its macro through a clock gate
enabled by the cycle's read or write (``rtl/common/mpa_sram_*.sv``); the bench
passed all eleven runs on the changed RTL. The clock-tree hooks now take an
SRAM off the tree at its gate's clock pin and hang the gate on the register
tree after the tree is built, as they did the SRAM. Placed by the placer and
left at ICGx1, the gate drove the SRAM's 25 fF clock pin with 168 ps of delay
and a 384 ps transition at SS, and the SRAMs were clocked 110 to 130 ps late.
The hook now puts the gate beside the SRAM's clock pin and sizes it to ICGx5;
the SRAMs' clocks then arrived within 20 ps of their registers'. The
slice's power on the sustained workload fell from 31.76 to 20.46 mW (trial C,
``--only power``).

Ingress hold budget. The slice's ingress bus now has 20 ps of minimum input
delay in both modes (``flow/mpa_slice/budgets.rst``), since the spine's
station registers that drive it are clocked with the slice's registers and
changed at least 25 ps after the slice's mean clock arrival at FF in release
1.0's top. The slice's hold cells fell from 1,590 to 1,305 (trial D4).

Setup ECOs. Without padding, the slice's setup at sign-off moved between
+12.5 and +33.7 ps over the trial layouts, with the flow aiming 20 ps past the
period at global route; the top's moved between +3.6 and +35.2 ps. The final
stage of each level now swaps thresholds on the routed layout, as the top's
did to 5 ps: to 30 ps in the slice and 15 ps at the top. The slice's setup went
from +12.5 (trial E) to +33.4 ps (trial E2) with the same layout otherwise.

Trials
======

.. list-table:: Slice trials (placed cells by ``make census``; slack by the sign-off command, setup at SS and hold at FF)
   :header-rows: 1
   :widths: 10 42 12 10 13 13

   * - Trial
     - Change, on top of the row before unless said
     - Placed
     - HB cells
     - Setup (ps)
     - Hold (ps)
   * - RL6
     - release 1.0
     - 58,757
     - 5,548
     - +28.4
     - +7.8
   * - B
     - hold repair only where it misses, delay cells for hold only, repair hook on global routes
     - 56,933
     - 1,946
     - +33.7
     - +6.0
   * - C
     - SRAM clock gates
     - 56,273
     - 1,652
     - +27.0
     - -9.4
   * - D1
     - C, and placement's buffers not kept (``GPL_KEEP_OVERFLOW`` 0); dropped
     - 56,571
     - 1,907
     -
     -
   * - D2
     - C, and setup repair aimed 10 ps past the period in place of 20; dropped
     - 57,094
     - 1,848
     -
     -
   * - D3
     - C, and no buffers on the input ports; dropped
     - 56,504
     - 1,880
     -
     -
   * - D4
     - C, and the ingress bus's 20 ps hold budget
     - 55,997
     - 1,473
     - +12.5
     - -9.4
   * - D3t
     - D4 as E2, and synthesis keeps the best of four builds; dropped
     - 56,336
     - 1,605
     -
     -
   * - E
     - D4, and hold repaired last in the slew hook
     - 55,997
     - 1,474
     - +12.5
     - +5.5
   * - E2
     - E, and the setup ECO to 30 ps
     - 55,997
     - 1,474
     - +33.4
     - +5.5

.. list-table:: Top trials (top's own placed cells; slack of the top alone by the sign-off command)
   :header-rows: 1
   :widths: 10 42 12 10 13 13

   * - Trial
     - Change, and the slice under it
     - Placed
     - HB cells
     - Setup (ps)
     - Hold (ps)
   * - RL6
     - release 1.0
     - 78,028
     - 13,445
     - +8.2
     - +10.1
   * - A
     - hold repair only where it misses, delay cells for hold only, repair hook on global routes; slice of RL6
     - 68,501
     - 3,427
     - +35.2
     - +4.98
   * - A2
     - A, and placement's buffers not kept; dropped
     - 71,974
     - 3,298
     -
     -
   * - A3
     - B, and signal wires estimated from the routed layers; dropped
     - 65,571
     - 3,113
     -
     -
   * - B
     - A on slice B
     - 66,036
     - 2,818
     - +20.9
     - +4.97
   * - C
     - A on slice C
     - 66,154
     - 3,241
     -
     -
   * - E
     - A with a hold margin of 9 ps in place of 6, on slice E
     - 71,630
     - 5,688
     - +3.6
     - +5.5
   * - E3
     - A with a margin of 7 ps, on slice E2
     - 69,008
     - 4,857
     -
     -
   * - E4
     - A with the setup ECO to 15 ps, margin 6 ps, on slice E2
     - 68,993
     - 4,630
     - +10.9
     - +5.001
   * - E5
     - E4 with a margin of 6.5 ps
     - 68,542
     - 4,608
     -
     -
   * - E6
     - E4 with hold repaired on global routes only, not after the tree
     - 67,920
     - 4,902
     - +18.2
     - +2.6

The top's count moves by some 3,000 cells with the slice under it, through
the slice's timing model, and its hold by a few ps. With hold repaired only
where it misses, many ends of the egress stations sit just at the margin:
raising it from 6 to 9 ps took 5,000 more hold cells (E), and from 6 to 7 ps
2,000 more (E3). At the top's own placement, the repair after the clock tree
saw the ingress ports 100 ps short on estimated wires, where sign-off later
found the chains' delay more than needed; repairing hold once, on the global
routes, saved 1,119 hold cells (E6 against E4), but left a scan hop at FF
with 2.6 ps of hold (``response_rdata_q[7][41]`` to an egress station entry),
under the 5 ps asked. E4's settings were kept for the release: the top
repairs hold after the tree and on the global routes, only where it misses,
with a margin of 6 ps.

.. list-table:: Top hold chains of E4 at FF against RL6 (means over the chains; AC1's method)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Place
     - RL6 cells
     - E4 cells
     - E4 launch (ps)
     - E4 capture (ps)
     - E4 chain delay (ps)
     - E4 slack left (ps)
   * - Input ports
     - 2,403
     - 1,988
     - 303.5
     - 350.6
     - 58.3
     - 34.7
   * - Slice outputs
     - 5,560
     - 998
     - 178.8
     - 367.0
     - 20.3
     - 34.1
   * - Scan hops
     - 1,076
     - 273
     - 300.0
     - 351.1
     - 20.3
     - 20.9
   * - Register to register
     - 2,781
     - 2,897
     - 302.0
     - 365.0
     - 57.7
     - 44.8

The chains at the ingress ports and between the top's registers still leave
more slack than half their delay at FF. Most of them come from the repair
after the clock tree, on placement's wire estimates; E6 shows what leaving
that repair out does.

Ideas dropped
=============

- Placement's buffers not kept (``GPL_KEEP_OVERFLOW`` = 0), since the
  timing-driven placement kept 14,887 buffers at the top from a pass at 40%
  overflow. The slew repair after placement then put 14,238 buffers back at
  the top (trial A2, 71,974 cells against trial A's 68,501), and the slice
  gained 298 cells (D1).
- Signal wires estimated from the top's routed layers (0.0222 kohm and
  0.177 fF a micron, RL6's mix, against the platform's 0.0323 and 0.173): 465
  fewer cells at the top but 80 um² more area, with larger buffers (A3).
- Setup repair aimed 10 ps past the period in the slice: 821 more cells (D2).
- No input port buffers in the slice: 826 more hold and repair cells for
  the 624 buffers saved (D3).
- Four synthesis builds, the best kept: 187 fewer synthesized cells, 339
  more placed (D3t).

Recorded layouts
================

Run RC2 built the chosen settings from this branch on 8 threads, between
12:20 and 12:44. Its slice equals E2's and its top E4's, DEF for DEF. The
sign-off command then ran the bench, size, placement, routing, power, slack,
constrained and exceptions groups of each level with ``--record`` (slice
12:29 to 12:44, top 12:45 to 13:12), which wrote their figures to
``runs/signoff.csv``; the top's configuration takes the slice's new power
(20.44 mW) for each of its eight slices. ``make flat-timing-top`` passed in
both modes on the same layouts:

.. code-block:: text

   Flat timing: func slow setup worst 30.5 ps, total 0.0 ps
   Flat timing: func fast hold worst 5.8 ps, total 0.0 ps
   Flat timing: shift slow setup worst 3750.7 ps, total 0.0 ps
   Flat timing: shift fast hold worst 5.8 ps, total 0.0 ps

.. list-table:: Recorded figures, RC2 against release 1.0 (RL6)
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - Slice 1.0
     - Slice 1.1
     - Top 1.0
     - Top 1.1
   * - Placed cells (``make census``)
     - 58,757
     - 55,997
     - 78,028
     - 68,993
   * - Hold delay cells (HB)
     - 5,548
     - 1,474
     - 13,445
     - 4,630
   * - Cell area (um²)
     - 10,658.6
     - 10,545.3
     - 14,089.4
     - 13,613.8
   * - Synthesized cells
     - 46,926
     - 47,509
     - 43,987
     - 43,567
   * - Setup at SS (ps)
     - +28.4
     - +33.4
     - +8.2
     - +10.9
   * - Hold at FF (ps)
     - +7.8
     - +5.5
     - +10.1
     - +5.0
   * - Power at TT, sustained workload (mW)
     - 31.76
     - 20.44
     - 276.92 with the slices
     - 186.28 with the slices
   * - Wire length (um)
     - 536,336
     - 532,286
     - 1,815,410
     - 1,818,070

.. list-table:: Power at TT on the sustained workload by group, RC2 against RL6 (mW; AC1's method)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group
     - Slice 1.0
     - Slice 1.1
     - Top's own 1.0
     - Top's own 1.1
   * - SRAMs (Liberty, and 1.5 mW each that the specification states)
     - 21.06
     - 9.77
     -
     -
   * - Clock tree buffers
     - 3.35
     - 3.42
     - 3.58
     - 3.53
   * - Registers
     - 5.06
     - 5.06
     - 5.81
     - 5.77
   * - Clock gates
     - 0.17
     - 0.18
     - 0.03
     - 0.03
   * - Setup, slew and fanout repair buffers
     - 0.74
     - 0.57
     - 8.42
     - 8.42
   * - Synthesized logic, ties, scan insertion and rebuilt logic
     - 1.14
     - 1.18
     - 2.50
     - 2.57
   * - Port buffers
     - 0.13
     - 0.26
     - 0.66
     - 0.59
   * - Hold repair cells
     - 0.12
     - 0.01
     - 0.47
     - 0.45
   * - **Total**
     - **31.76**
     - **20.44**
     - **21.47**
     - **21.37**

The SRAMs' Liberty power fell from 13.56 to 2.27 mW a slice with their
clocks gated; the 7.5 mW that the specification states for a slice's five
SRAMs stays. The top with its eight slices draws 186.28 mW in place of
276.92 mW. The top's own power hardly moved: its largest share is still the
repair buffers that carry the spine's buses.

Not met, and why
================

Two cell targets stay missed after these attempts, and stand in
``signoff/pending`` with their best figures:

- The slice places 55,997 cells against 55,000 (E2, and the release's
  build). Synthesized logic and scan flops are 46,369 of them; the rest are
  1,427 clock-tree cells, 1,278 port buffers, 1,305 hold cells, 3,407 repair
  buffers, 616 spares and smaller classes. Each attempt on those (B, C, D4)
  took 280 to 1,800 cells; the others (D1, D2, D3, D3t) added cells.
- The top places 68,993 cells of its own against 68,000 (E4). Attempts A, B,
  E4 and E6 moved the count between 66,036 and 71,630 with the slice under it
  and the hold margin; the one layout under 68,000 with the release's slice
  (E6) missed the hold target.

Hold at FF stays above the 5 ps asked at both levels but below release
1.0's: the slice's worst end is a scan hop in the packer
(``u_packer.fill_above[6]`` to ``u_packer.held_data[81]``, +5.5 ps), and the
top's a scan hop between egress station entries (+5.0 ps, E4). Both are ends
that hold repair left at its margin (10 ps in the slice, 6 ps at the top),
which the extracted wires then took 1 to 5 ps from. Release 1.0 had padded
such ends by 2 to 5 ps more.
