====
Runs
====

The runs below took ``mpa_slice`` from its first synthesis to a routed layout
that passes the sign-off command's slack, electrical and clock checks, and
``mpa_top`` from its first floorplan to a placement that meets timing on the
slice's placed abstract. They also include the runs of the protocol models, the
testbench and the mutant checks. The runs were made from 2026-12-25 to
2026-12-27, RL5 running across midnight, and those from L1 on are on
2026-12-27; the times are UTC. The record named in
the last table gives the cause, fix and figures of each run that decided
something.

Reading the table
=================

Setup figures are taken at the slow corner (SS, 0.63 V, 100 C) with the
constraints' 5% derates and 30 ps of setup uncertainty. Hold figures are taken
at the fast corner. Up to detailed placement the clocks are ideal and hold has
not been repaired yet, so hold figures of placement runs are those before
repair.

WNS is the worst setup slack with its sign, so a positive value is the margin of
the worst path. TNS sums the negative slacks. Overflow is the final overflow of
global placement for placement runs and the number of gcell edges over their
adjusted capacity after global route for routed runs. The cells column counts
standard cells, logic first and then the tap and end cells where they were
counted. Area
is the total in um², SRAMs included, and at the top the slices and the PLL too.

A blank cell is a figure that was not measured in that run. No blank stands for
zero. Figures marked (est.) come from a worst path that starts or ends at an
SRAM. The SRAMs have a single typical Liberty view, which the constraints derate
by 10% instead of 5%, so timing through them is an estimate.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 6 8 8 20 7 7 8 6 5 14 8

   * - Run
     - Time
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um²)
   * - S0-8
     - 00:29
     - slice
     - synthesis, 8 bytes
     -
     -
     -
     -
     -
     - 65,043
     - 16,129
   * - S0-12
     - 00:29
     - slice
     - synthesis, 12 bytes
     -
     -
     -
     -
     -
     - 69,396
     - 16,485
   * - S0-16
     - 00:29
     - slice
     - synthesis, 16 bytes
     -
     -
     -
     -
     -
     - 69,569
     - 16,667
   * - P1
     - 00:31
     - slice
     - detailed placement
     - +41.9
     - 0
     - -6.75 (est.)
     - 0.0994
     -
     - 77,747 + 3,173
     - 17,433
   * - S1
     - 00:35
     - slice
     - synthesis with clock gates
     - 0 (synthesis estimate)
     -
     -
     -
     -
     - 45,247
     - 14,740
   * - P3
     - 00:36
     - slice
     - detailed placement
     - +41.8
     - 0
     - -20.3 (est.)
     - 0.0992
     -
     - 49,643 + 2,916
     - 15,297
   * - T1a
     - 00:40 to 00:46
     - top
     - detailed placement
     - -141.4
     - -312
     - -5.5
     -
     -
     -
     -
   * - T1b
     - 00:40 to 00:46
     - top
     - detailed placement
     - -32.6
     - -82.7
     - -5.6
     -
     -
     - 62,634
     - 230,859
   * - C1
     - 00:47
     - slice
     - clock tree and repair, trial
     - +13.2
     - 0
     - +8.5
     -
     -
     -
     -
   * - P4
     - 00:48 to 00:51
     - slice
     - detailed placement
     - +43.8
     - 0
     - -5.1
     - 0.0995
     -
     - 47,115 + 2,916
     - 14,764
   * - T2
     - 00:51 to 00:53
     - top
     - detailed placement
     - -16.9
     - -18.3
     - -5.6
     -
     -
     - 65,202 + 12,125
     - 231,081
   * - P5
     - 00:53 to 00:56
     - slice
     - detailed placement
     - +63.5
     - 0
     - -20.2
     -
     -
     -
     -
   * - T3
     - 00:53 to 00:56
     - top
     - detailed placement
     - -51.0
     - -55.1
     - -5.5
     -
     -
     -
     -
   * - E1a
     - 00:56 to 00:58
     - slice
     - early sign-off, failed in sdc
     -
     -
     -
     -
     -
     -
     -
   * - P6
     - 00:57 to 01:01
     - slice
     - detailed placement
     - +59.1
     - 0
     - -20.7
     -
     -
     - 48,785
     - 15,064
   * - T4
     - 00:57 to 01:01
     - top
     - detailed placement
     - +12.9
     - 0
     - -5.8
     -
     -
     - 62,081
     -
   * - E1b
     - 00:58 to 01:00
     - slice
     - early sign-off with port budgets, passed
     -
     -
     -
     -
     -
     -
     -
   * - S2-8
     - 00:59
     - slice
     - synthesis with clock gates, 8 bytes
     -
     -
     -
     -
     -
     - 41,344
     - 13,940
   * - S2-12
     - 00:59
     - slice
     - synthesis with clock gates, 12 bytes
     -
     -
     -
     -
     -
     - 42,736
     - 14,195
   * - S2-16
     - 00:59
     - slice
     - synthesis with clock gates, 16 bytes
     -
     -
     -
     -
     -
     - 44,212
     - 14,484
   * - BN1
     - 01:00
     - top
     - testbench and coverage, passed
     -
     -
     -
     -
     -
     -
     -
   * - E1c
     - 01:06 to 01:11
     - top
     - early sign-off, passed
     -
     -
     -
     -
     -
     -
     -
   * - P7
     - 01:12 to 01:16
     - slice
     - detailed placement
     - +67.4
     - 0
     - -18.5
     -
     -
     -
     -
   * - T5
     - 01:12 to 01:16
     - top
     - detailed placement
     - +7.9
     - 0
     - -5.5
     -
     -
     -
     -
   * - MC1
     - before 01:19
     - models
     - message and pipeline models, no error
     -
     -
     -
     -
     -
     -
     -
   * - MU1
     - 01:20 to 01:25
     - slice
     - mutants, passed, 26 of 30
     -
     -
     -
     -
     -
     -
     -
   * - R1
     - 01:21 to 01:40
     - top
     - clock tree trials on the slice's placed abstract
     -
     -
     -
     -
     -
     -
     -
   * - B1
     - 01:23
     - slice
     - detailed placement with scan
     - -58.3
     - -58.3
     - -1.6 (est.)
     -
     -
     -
     -
   * - B2
     - 01:26
     - slice
     - clock tree and repair
     - +19.9
     -
     -
     -
     -
     - 65,174
     -
   * - B3
     - 01:28
     - slice
     - clock tree and repair
     - +21.2
     -
     -
     -
     -
     - 59,463
     -
   * - B4
     - 01:32
     - slice
     - clock tree and repair
     -
     -
     -
     -
     -
     - 56,816
     -
   * - B5
     - 01:34 to 01:37
     - slice
     - routed, extracted
     - +40.7
     - 0
     - +6.6
     - 16
     - 0
     - 55,724 + 2,916
     - 16,902
   * - SO1
     - 01:36 to 01:54
     - slice
     - sign-off slack, electrical, clocks on B5, passed
     - +43.4
     - 0
     - +6.5
     -
     -
     -
     -
   * - MU2
     - 01:42 to 01:50
     - top
     - mutants, failed, 25 of 30
     -
     -
     -
     -
     -
     -
     -
   * - B6
     - 01:56
     - slice
     - routed, extracted
     - +32.3
     - 0
     - +5.0
     -
     - 0
     - 55,268 + 2,916
     - 16,873
   * - B7
     - 01:59
     - slice
     - routed, extracted
     - +11.5
     - 0
     - +4.0
     - 17
     - 0
     - 54,944 + 2,916
     - 16,850
   * - SO2
     - 02:01 to 02:20
     - slice
     - sign-off slack, electrical, clocks on B7, passed
     - +23.6
     - 0
     - +5.6
     -
     -
     -
     -
   * - MU3
     - 02:13 to 02:22
     - top
     - mutants, passed, 26 of 30
     -
     -
     -
     -
     -
     -
     -
   * - B8
     - 02:26
     - slice
     - routed, extracted
     - +47.8
     - 0
     - +7.0
     - 27
     - 0
     - 54,963 + 2,916
     - 16,871
   * - SO3
     - 02:27 to 02:46
     - slice
     - sign-off slack, electrical, clocks on B8, passed
     - +55.8
     - 0
     - +6.8
     -
     -
     -
     -
   * - SO4
     - 04:07 to 04:30
     - slice
     - whole sign-off of the routed slice, SIGNOFF PASS
     - +55.8
     - 0
     - +6.8
     -
     - 0
     - 54,963
     - 16,786
   * - R2
     - 01:46 to 01:57
     - top
     - routed on the slice's first routed views
     - -246.2
     - -10,151
     - +14.3
     - 1 edge
     - 0
     - 100,140
     - 233,446
   * - R3
     - 02:42 to 02:54
     - top
     - routed, scan pins over the columns
     - -34.3
     - -124.6
     - +6.3
     - 1 edge
     - 0
     - 89,134
     - 232,427
   * - R6
     - 04:15 to 04:19
     - top
     - routed, event pins over the centre channel
     - +12.9
     - 0
     - +13.8
     -
     -
     -
     - 232,703
   * - R7
     - 04:30 to 04:38
     - top
     - routed, south chains from the south edge
     - +5.3
     - 0
     - +0.2
     -
     - 0
     -
     - 233,357
   * - R14
     - 05:48 to 05:53
     - top
     - routed, handed off; partial sign-off
     - +10.0
     - 0
     - +3.9
     -
     -
     -
     - 233,262
   * - TS1
     - 04:35 to 06:09
     - top
     - whole sign-off on R5, failed
     - -12.5
     - -43.4
     - +6.1
     -
     - 115,976
     - 407,827 (both levels)
     -
   * - SO5
     - 07:19 to 07:53
     - slice
     - slice clock repeaters, whole sign-off, SIGNOFF PASS
     - +53.5
     - 0
     - +3.6
     -
     - 0
     - 55,110
     - 16,764
   * - R16
     - 07:20 to 07:24
     - top
     - routed, north group over the channel, grid vias cut
     - +17.7
     - 0
     -
     -
     -
     -
     -
   * - R17
     - 07:41 to 07:44
     - top
     - routed, trunk at twice the width (not kept)
     - +47.0
     - 0
     -
     -
     -
     -
     -
   * - R18
     - 07:57 to 07:59
     - top
     - routed, one span a spine buffer
     - +2.6
     - 0
     -
     -
     -
     -
     -
   * - R19
     - 08:00 to 08:02
     - top
     - routed, spine repeaters; partial sign-off
     - +26.4
     - 0
     - +10.4
     -
     -
     - 89,078
     - 232,380
   * - R20
     - 09:00 to 09:05
     - top
     - routed, top scan chains in; partial sign-off
     - -6.7
     - -6.7
     - +7.4
     -
     -
     -
     -
   * - R21
     - 09:13 to 09:14
     - top
     - final stage with the setup ECO; partial sign-off
     - +15.4
     - 0
     - +11.2
     -
     -
     -
     -
   * - TS2
     - 09:28 to 09:42
     - top
     - whole sign-off on R21, stopped on equiv and rtl
     -
     -
     -
     -
     -
     -
     -
   * - R22
     - 09:42 to 09:45
     - top
     - routed, chain reorder fixed; handed off
     - +24.6
     - 0
     - +8.0
     -
     -
     - 82,752
     - 233,570
   * - TS3
     - 09:47 to 11:06
     - top
     - whole sign-off on R22, SIGNOFF PASS
     - +26.6
     - 0
     - +10.2
     -
     - 0
     - 511,507 (both levels)
     -
   * - RK1
     - 12:08 to 12:45
     - top
     - routed, kept reset and lock gates; crossings, equiv and rtl passed
     - +5.4
     - 0
     - +11.1
     -
     -
     - 86,137
     - 233,887
   * - MU4
     - 02:27 to 02:32
     - slice
     - mutants, passed, 27 of 30
     -
     -
     -
     -
     -
     -
     -
   * - MU5
     - 02:36 to 02:46
     - top
     - mutants, passed, 26 of 30
     -
     -
     -
     -
     -
     -
     -
   * - F0
     - 12:11
     - slice
     - detailed placement, frozen RTL at 4 threads
     - -44.6
     - -95.6
     - +0.4
     - 0.0985
     -
     - 53,319
     - 16,404
   * - F1
     - 12:16
     - slice
     - detailed placement, group across an FPDU boundary
     - -108.1
     - -349.1
     - -5.0
     -
     -
     - 55,288
     - 16,758
   * - F2
     - 12:25
     - slice
     - detailed placement, beat held for a credit
     - -48.7
     - -179.1
     - -4.6
     -
     -
     - 56,004
     - 16,821
   * - F3
     - 12:40
     - slice
     - detailed placement, credit spent on arrival
     - -59.0
     - -311.7
     - -4.7
     - 0.0985
     -
     - 55,410
     - 16,765
   * - F0-R
     - 12:44 to 12:46
     - slice
     - routed, extracted, frozen RTL at 4 threads
     - +46.0
     - 0
     - +6.6
     -
     - 0
     - 58,026
     - 16,850
   * - F3-R
     - 12:42 to 12:45
     - slice
     - routed, extracted, credit spent on arrival
     - +39.9
     - 0
     - +4.1
     -
     - 0
     - 60,093
     - 17,215
   * - MU6
     - 12:48 to 12:56
     - slice
     - coverage and mutants on F3, passed, 27 of 30
     -
     -
     -
     -
     -
     -
     -
   * - SP1
     - 12:17 to 13:03
     - slice
     - routed with 44 spare groups; partial sign-off
     - +73.2
     - 0
     - +4.5
     -
     -
     - 55,509
     - 16,819
   * - SP1
     - 12:20 to 12:58
     - top
     - routed with 58 spare groups; partial sign-off, clock slew check failed
     - +13.5
     - 0
     - +9.1
     -
     -
     - 74,263
     - 233,920
   * - SP0
     - 12:53 to 13:14
     - slice
     - SP1's commit without spares; slack, electrical
     - +53.5
     - 0
     - +3.6
     -
     -
     - 55,110
     - 16,764
   * - SP0
     - 12:59 to 13:22
     - top
     - SP1's commit without spares; slack, electrical
     - +26.6
     - 0
     - +10.2
     -
     -
     - 70,627
     - 233,570
   * - CL1
     - 12:15 to 12:41
     - slice
     - routed, frozen RTL, hold margin 10 ps; slack, electrical, clocks
     - +38.1
     - 0
     - +7.3
     -
     -
     -
     -
   * - CL2
     - 12:55 to 13:09
     - slice
     - routed, F3's RTL; slack, electrical, slew failed
     - +47.0
     - 0
     - +2.4
     -
     -
     -
     -
   * - CL3
     - 13:10 to 13:20
     - slice
     - slew repair after the route stage's hold repair; hold failed
     - +25.5
     - 
     - -3.2
     -
     -
     -
     -
   * - CL4
     - 13:22 to 13:32
     - slice
     - hold repaired again after the slew repair; slack, electrical
     - +25.8
     - 0
     - +9.0
     -
     -
     -
     -
   * - CL5
     - 14:16 to 14:36
     - slice
     - spares and shared clock repeaters; slack, electrical, lvs, structure, placement
     - +28.4
     - 0
     - +7.8
     -
     -
     -
     -
   * - CL5
     - 14:16 to 14:38
     - top
     - the same commit; slack, electrical, lvs, structure
     - +39.8
     - 0
     - +0.5
     -
     -
     -
     -
   * - CL6
     - 14:39 to 14:52
     - top
     - core inputs held 5 ps beyond budget in the flow; slack, electrical
     - +37.6
     - 0
     - +3.9
     -
     -
     -
     -
   * - CL7
     - 15:16 to 15:50
     - slice
     - recorded: bench, size, placement, routing, exceptions, constrained, slack, power
     - +28.4
     - 0
     - +7.8
     -
     -
     -
     -
   * - CL7
     - 15:16 to 16:15
     - top
     - recorded: the same groups; power again with each slice's own figure
     - +37.6
     - 0
     - +3.9
     -
     -
     -
     -
   * - RL1
     - 16:16 to 17:08
     - both
     - release run from a clean clone; slice sign-off killed for lack of memory, 3 of 10 own checks failed
     -
     -
     -
     -
     -
     -
     -
   * - RL2
     - 17:15 to 17:46
     - slice
     - the slice's sign-off with the release bars alone, on RL1's layout: SIGNOFF PASS
     - +28.4
     - 0
     - +7.8
     -
     - 0
     - 58,757
     - 17,282
   * - RL2
     - from 17:46
     - top
     - the top's sign-off with the release bars, on RL1's layout: hold failed at FF
     -
     -
     - -2.2
     -
     -
     -
     -
   * - RL3
     - 18:09 to 19:25
     - top
     - rebuilt with 12 ps of input hold in the flow; release sign-off: SIGNOFF PASS
     - +36.3
     - 0
     - +5.8
     -
     - 0
     - 74,238
     -
   * - CR1
     - 20:02 to 21:09
     - both
     - the core request bounded by two core periods into the columns' reset gates; flat timing in func mode on RL3's layouts, and the exceptions recorded again
     - +6.7
     - 0
     - +2.8
     -
     -
     -
     -
   * - RL4
     - 21:10 to 22:56
     - slice
     - release run from a clean clone of 18dd523: SIGNOFF PASS
     - +28.4
     - 0
     - +7.8
     -
     - 0
     - 58,757
     -
   * - RL4
     - 21:44 to 22:56
     - top
     - release sign-off: every check passed but the record (excepted endpoints 3,317 against 3,319); make stopped
     - +8.2
     - 0
     - +10.1
     -
     - 0
     - 78,028
     -
   * - RL4
     - 22:57 to 00:10
     - both
     - figures recorded on RL4's top; all 12 own checks passed on RL4's layouts (flat func setup +17.5, hold +8.3); hand-off refused the top
     - +17.5
     - 0
     - +8.3
     -
     -
     -
     -
   * - RL5
     - 23:21 to 23:45
     - slice
     - release run from a clean clone of 7b98eb9, layouts byte for byte as RL4's: SIGNOFF PASS
     - +28.4
     - 0
     - +7.8
     -
     - 0
     - 58,757
     -
   * - RL5
     - 23:49 to 01:01
     - top
     - release sign-off: SIGNOFF PASS, record 19 of 19
     - +8.2
     - 0
     - +10.1
     -
     - 0
     - 78,028
     -
   * - RL5
     - 01:01 to 02:04
     - both
     - all 12 own checks passed (flat func setup +17.5, hold +8.3 at FF); make handoff: 12 SDC read-backs within 1 ps, the slice's func SS model failed the comparison on evt_credit setup (-16.8%)
     - +17.5
     - 0
     - +8.3
     -
     -
     -
     -
   * - MA1
     - 02:21 to 03:07
     - both
     - the slice's models finished with the adder arcs that the writer left out (evt_credit at SS: setup 69.6 to 83.2 ps against the timer's 83.6); a top placed and routed on them, slack group only
     - +12.6
     -
     - +9.0
     -
     -
     -
     -
   * - RL6
     - 03:08 to 03:37
     - slice
     - release run from a clean clone of b5fb774, layouts byte for byte as RL5's: SIGNOFF PASS
     - +28.4
     - 0
     - +7.8
     -
     - 0
     - 58,757
     -
   * - RL6
     - 03:37 to 04:50
     - top
     - release sign-off on the finished slice views: SIGNOFF PASS, record 19 of 19
     - +8.2
     - 0
     - +10.1
     -
     - 0
     - 78,028
     -
   * - RL6
     - 04:50 to 06:05
     - both
     - all 12 own checks passed (flat func setup +17.5, hold +8.3 at FF); make handoff: 12 SDC read-backs within 1 ps, 4 model comparisons passed (203 arcs); make exit 0: Release 1.0 signed off
     - +17.5
     - 0
     - +8.3
     -
     -
     -
     -
   * - RC1
     - 05:00 to 05:13
     - top
     - the sign-off command's size, routing, power and placement groups with --record, on a top whose DEF, netlist and SPEF equal RL5's and RL6's: synth cells, wire length, power and cell area written to runs/signoff.csv
     -
     -
     -
     -
     -
     - 78,028
     - 299,613
   * - HO3
     - 10:41 to 10:59
     - both
     - the 12 Liberty models of RL6's hand-off, each mode at SS, TT and FF, compared with their level's own timing: 12 of 12 passed; make handoff exit 0
     -
     -
     -
     -
     -
     -
     -
   * - AC1
     - 11:36 to 12:06
     - both
     - census of RL6's layouts: placed cells by class, hold chains by place with their clock arrivals at FF and SS, power by class at TT
     -
     -
     -
     -
     -
     - 58,757 / 78,028
     -

   * - A
     - 10:37 to 10:46
     - top
     - routed on RL6's slice: hold repair only where it misses, delay cells for hold only, repair hook on global routes
     - +35.2
     -
     - +4.98
     -
     -
     - 68,501
     -
   * - A2
     - 10:37 to 10:47
     - top
     - A with placement's buffers not kept; dropped
     -
     -
     -
     -
     -
     - 71,974
     -
   * - B
     - 11:09 to 11:18
     - both
     - routed: slice as A's top, and the top on it
     - +33.7 / +20.9
     -
     - +6.0 / +4.97
     -
     -
     - 56,933 / 66,036
     -
   * - A3
     - 11:19 to 11:30
     - top
     - B with signal wires estimated from the routed layers; dropped
     -
     -
     -
     -
     -
     - 65,571
     -
   * - C
     - 11:31 to 11:41
     - both
     - routed: B with SRAM clock gates
     - +27.0
     -
     - -9.4
     -
     -
     - 56,273 / 66,154
     -
   * - D1 to D3
     - 11:44 to 11:48
     - slice
     - routed: C with placement's buffers not kept, setup aim 10 ps, no input port buffers; dropped
     -
     -
     -
     -
     -
     - 56,571, 57,094, 56,504
     -
   * - D4
     - 11:45 to 11:49
     - slice
     - routed: C with the ingress bus's 20 ps hold budget
     - +12.5
     -
     - -9.4
     -
     -
     - 55,997
     -
   * - E
     - 11:52 to 12:03
     - both
     - routed: D4 with a last hold repair, top hold margin 9 ps
     - +12.5 / +3.6
     -
     - +5.5 / +5.5
     -
     -
     - 55,997 / 71,630
     -
   * - D3t
     - 12:01 to 12:05
     - slice
     - routed: E2's settings with four synthesis builds; dropped
     -
     -
     -
     -
     -
     - 56,336
     -
   * - E2
     - 12:00 to 12:12
     - slice
     - routed: E with the setup ECO to 30 ps
     - +33.4
     -
     - +5.5
     -
     -
     - 55,997
     -
   * - E3 to E5
     - 12:04 to 12:25
     - top
     - routed on E2's slice: margins 7, 6 and 6.5 ps, setup ECO to 15 ps
     - +10.9 (E4)
     -
     - +5.001 (E4)
     -
     -
     - 69,008, 68,993, 68,542
     -
   * - E6
     - 12:20 to 12:30
     - top
     - routed: E4 with hold repaired on global routes only
     - +18.2
     -
     - +2.6
     -
     -
     - 67,920
     -
   * - RC2
     - 12:29 to 13:12
     - both
     - the release's layouts built on 8 threads (equal to E2 and E4), recorded with --record on the bench, size, placement, routing, power, slack, constrained and exceptions groups; flat timing in both modes passes
     - +33.4 / +10.9
     -
     - +5.5 / +5.0
     -
     -
     - 55,997 / 68,993
     -

   * - RL7
     - 13:57 to 16:47
     - both
     - release run of release 1.1 (make signoff RELEASE=1, clean clone of acfa456): both levels SIGNOFF PASS under the release bars, 12 of 12 own checks, hand-off: 12 of 12 model comparisons, 11 of 12 read-backs (the top's func SS 5.3 ps off, fail); layouts equal RC2's
     - +33.4 / +10.9
     -
     - +5.5 / +5.0
     -
     - 0
     - 55,997 / 68,993
     - 27,312 / 299,613
   * - HO4
     - 17:25 to 18:07
     - both
     - on RL7's build: the slice's sign-off views written on the sign-off run's parasitics (within 1.05 ps of the hand-off's models, where the flow's views were up to 18 ps off); the top recorded on them with RL7's layout
     - +16.2 (top)
     -
     - +5.001 (top)
     -
     -
     - 68,993 (top)
     -
   * - K1
     - 17:40 to 17:44
     - top
     - routed from the clock tree: every hand-placed clock buffer SLVT; insertion 541.7 ps at SS; dropped (columns rebalanced, 1,432 more components)
     - +16.4 (flow)
     -
     - +5.1 (flow)
     -
     -
     -
     -
   * - K2
     - 17:45 to 17:49
     - top
     - routed from the clock tree: root and trunk buffers SLVT; insertion 544.9 ps at SS; sign-off hold under 5 ps
     - +34.4
     -
     - +4.629
     -
     -
     - 68,416
     -
   * - K3, K4
     - 18:29 to 18:32
     - top
     - K2 with hold margins of 7 and 6.5 ps; K3 kept (insertion 545.8 ps at SS) and recorded with --record on the record groups from 18:48 to 19:12
     - +21.6 / +19.6
     -
     - +5.577 / +5.521
     -
     -
     - 68,318 / 69,033
     -
   * - RL8
     - 19:13 to 22:09
     - both
     - release run of release 1.1 (make signoff RELEASE=1, clean clone of 3f81274): both levels SIGNOFF PASS under the release bars, 12 of 12 own checks, hand-off: 12 of 12 read-backs and 12 of 12 model comparisons; slice equals RL7's, top equals K3's
     - +33.4 / +21.6
     -
     - +5.5 / +5.6
     -
     - 0
     - 55,997 / 68,318
     - 27,312 / 299,613
   * - L1, L2
     - 06:44 to 07:36
     - both
     - the mended RTL to GDS in the session's build; slice sign-off groups, and the top's logic and timing groups on the flow's slice views (run DF1)
     - +33.8 / +16.0 (flow)
     -
     - +6.9 / +3.6 (flow)
     -
     -
     - 56,557 /
     -
   * - RC3, RC4
     - 07:52 to 08:54
     - both
     - the mended RTL recorded with --record: the slice's whole sign-off (SIGNOFF PASS, 28 checks) and the top's record groups on the slice's sign-off views
     - +33.8 / +18.2
     -
     - +6.9 / +5.455
     -
     - 0
     - 56,557 / 73,021
     - 27,312 / 299,613
   * - RL9
     - 08:54 to 11:21
     - both
     - release run of release 1.2 (make signoff RELEASE=1, clean clone of 74bfef1): both levels SIGNOFF PASS under the release bars; the clock insertion check fails at SS (597.0 ps, skew 123.6 ps); layouts equal RC3's and RC4's
     - +33.8 / +18.2
     -
     - +6.9 / +5.455
     -
     - 0
     - 56,557 / 73,021
     - 27,312 / 299,613
   * - GC1
     - 10:05 to 10:45
     - both
     - the slice's clock gates moved to the middle of their registers before its tree, both levels from the tree to GDS (not taken): insertion 558.1 ps and skew 99.8 ps at SS; sign-off hold +3.9 ps in the slice and -0.2 ps at the top on the flow's slice views
     - +40.5 / +18.1
     -
     - +3.9 / -0.2
     -
     -
     -
     -
   * - GC2 A, B, C, T1, T2
     - 12:28 to 13:00
     - both
     - trials of the slice's gated clock trees: tree buffers at most 60 um apart (A), and the clock gates moved (B), and 13 ps of hold margin (C); the top on B's views as it was (T1) and with its trees bounded (T2); C and T1 kept
     - +28.7 / +46.5 (flow)
     -
     - +8.0 / +6.5 (flow)
     -
     -
     -
     -
   * - RC5, RC6
     - 13:14 to 14:39
     - both
     - C's slice and the top with 10 ps of hold margin, laid out from 8cae0d5's files and recorded with --record: the slice's whole sign-off (SIGNOFF PASS, 28 checks) and the top's record groups; insertion 576.0 ps and skew 90.7 ps at SS
     - +36.4 / +47.0
     -
     - +8.2 / +8.483
     -
     -
     - 57,506 / 69,069
     - 27,312 / 299,613
   * - RL10
     - 14:49 to 17:50
     - both
     - release run of release 1.2 (make signoff RELEASE=1, clean clone of ca63636): both levels SIGNOFF PASS under the release bars, 12 of 12 own checks (insertion 576.0 ps, skew 90.7 ps at SS), hand-off: 12 of 12 read-backs and 12 of 12 model comparisons; layouts equal RC5's and RC6's
     - +36.4 / +47.0
     -
     - +8.2 / +8.483
     -
     - 0
     - 57,506 / 69,069
     - 27,312 / 299,613

The cells and area of S0 and S2 are those of synthesis, with 6,475 um² of SRAM
area from the SRAMs' Liberty. The routed rows take their figures from the final
timing report of the flow, which is computed on extracted parasitics, and the
SO rows from the sign-off command, whose hold figure is the worst of the three
corners. The hold figures of B5 to B8 and SO1 to SO3 include the SRAM inputs,
whose margin is an estimate, although none of the worst paths named in the
records ends at an SRAM.

Records
=======

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Record
     - Runs
     - What it decided
   * - `S0-width-and-clock-gating.rst <S0-width-and-clock-gating.rst>`_
     - S0, S1, S2
     - Inferred clock gates in the slice's synthesis, which took the slice
       from 69,569 to 45,247 cells.
   * - `P1-slice-outline.rst <P1-slice-outline.rst>`_
     - P1, P3 to P7
     - The slice's outline, derived again from the gated netlist.
   * - `T1-top-reset-release.rst <T1-top-reset-release.rst>`_
     - T1 to T5
     - The top's floorplan, and a register stage per column on the core
       reset release.
   * - `E1-early-signoff.rst <E1-early-signoff.rst>`_
     - E1a, E1b, E1c
     - The SRAMs' early check derate and an input delay on the PLL's lock
       taken out of the constraints, and the slice's port budgets.
   * - `MC1-protocol-models.rst <MC1-protocol-models.rst>`_
     - MC1
     - The rules of segment processing and of the control pipeline that the
       counterexamples gave.
   * - `BN1-bench-faults.rst <BN1-bench-faults.rst>`_
     - BN1 and the testbench runs before it
     - Three RTL faults found and fixed.
   * - `MU1-mutants.rst <MU1-mutants.rst>`_
     - MU1 to MU5
     - A register wait-state check in the testbench, which brought the top
       over the mutant bar.
   * - `B1-slice-scan-and-clock-tree.rst <B1-slice-scan-and-clock-tree.rst>`_
     - C1, B1 to B4
     - Scan insertion, the slice's clock tree settings, the SRAM clock buffers
       and the chain order by clock leaf.
   * - `B5-slice-first-route.rst <B5-slice-first-route.rst>`_
     - B5, SO1
     - The slice routes with no DRC violation and passes sign-off timing.
   * - `B6-slice-hold-and-sram-clocks.rst <B6-slice-hold-and-sram-clocks.rst>`_
     - B6, B7, SO2
     - Hold repaired once at global route, and each SRAM clock fed from the
       tree level that matches its registers.
   * - `B8-slice-setup-margin.rst <B8-slice-setup-margin.rst>`_
     - B8, SO3
     - Setup repair aims 20 ps past the period. This is the slice's final
       layout.
   * - `R2-top-route-and-closure.rst <R2-top-route-and-closure.rst>`_
     - R2 to R11
     - The slices' scan pins over their columns, the event pins over the
       centre channel, the shift-mode reset proof and the PLL's arcs.
   * - `R12-top-grid-and-hand-off.rst <R12-top-grid-and-hand-off.rst>`_
     - R12 to R15
     - The widened mesh and the PLL's supply wire, restored port buffers and
       the top's hand-off layout R14.
   * - `TS1-top-trial-signoff.rst <TS1-top-trial-signoff.rst>`_
     - TS1
     - The top's whole sign-off on a snapshot of R5, and the fixes it led to.
   * - `SO4-slice-signoff.rst <SO4-slice-signoff.rst>`_
     - SO4 and the two whole runs before it
     - The slice passes its whole sign-off.
   * - `SO5-slice-signoff.rst <SO5-slice-signoff.rst>`_
     - SO5
     - Repeaters on the slice's long gated clock wires. The slice passes its
       whole sign-off again; this is its final layout.
   * - `R16-top-pins-grid-spine.rst <R16-top-pins-grid-spine.rst>`_
     - R16 to R19
     - The north pin group over the centre channel, six-row grid via stacks
       and a repeater halfway along each span of the clock spine.
   * - `R20-top-scan-and-eco.rst <R20-top-scan-and-eco.rst>`_
     - R20 to R22, TS2
     - The top's own four scan chains, the setup ECO by threshold swap and a
       fault in the chain reorder that moved a functional buffer.
   * - `TS3-top-signoff.rst <TS3-top-signoff.rst>`_
     - TS3
     - The top passes its whole sign-off; R22 is its final layout.
   * - `RK1-kept-reset-structure.rst <RK1-kept-reset-structure.rst>`_
     - RK1
     - Every gate on a raw reset or lock path is a kept kit cell behind a
       wrapper, the reset crossings are restated on them and the shift-mode
       false path from the core enable is removed.
   * - `SC1-shift-clock-changes.rst <SC1-shift-clock-changes.rst>`_
     - SC1
     - Shift mode times its clocks as one, every lockup hop is timed, and the
       flat checks see the rising edge behind the clock gates.
   * - `SE1-scan-enable-timing.rst <SE1-scan-enable-timing.rst>`_
     - SE1
     - The scan enable's arrival at every scan cell and clock gate, at both
       levels.
   * - `CT1-top-check.rst <CT1-top-check.rst>`_
     - CT1
     - The floorplan check traces the chains through lockup latches and
       rebuilt scan multiplexers and places the south slices' scan pins
       south, so the placed and final top pass all its checks.
   * - `R1-top-clock-tree.rst <R1-top-clock-tree.rst>`_
     - R1
     - The top's clock tree waits for the routed slice view, and a PLL arc
       exception that zeroed every delay was taken out of the constraints.
   * - `F1-group-across-fpdu-boundary.rst <F1-group-across-fpdu-boundary.rst>`_
     - F0, F1
     - A streaming group ends one FPDU and begins the next, which took 20-byte
       FPDUs from 9.99 to 13.16 bytes per cycle over the testbench's window.
   * - `F2-beat-held-for-credit.rst <F2-beat-held-for-credit.rst>`_
     - F2
     - The packer holds a beat for an egress credit while the stream goes on
       (14.98), and the scan stitch takes placement's clock inverters.
   * - `F3-credit-spent-on-arrival.rst <F3-credit-spent-on-arrival.rst>`_
     - F3, F0-R, F3-R, MU6
     - The slice spends an egress credit in the cycle that it arrives, so 20-byte
       FPDUs run at 15.89 bytes per cycle against 15.92 for one-FPDU segments,
       both over the testbench's windows.
   * - `HO1-handoff-views.rst <HO1-handoff-views.rst>`_
     - HO1
     - The hand-off views of every level, their constraints read back to the
       sign-off figures and the slice's models within 2%; the top's models
       and the slice's GDS still fail.
   * - `HO2-top-liberty-model.rst <HO2-top-liberty-model.rst>`_
     - HO2
     - The top's models within 2% in both modes once the writer times a gate's
       inputs one by one and the comparison goes clock by clock; the
       core-clock ports and the reset crossings are listed as not comparable.
   * - `SP1-spare-cells.rst <SP1-spare-cells.rst>`_
     - SP0, SP1
     - Spare cell groups on a grid in both levels, about 1% of their cells,
       and the scan checks that leave tied-clock spare flops out. The top's
       clock slew check fails on SP1.
   * - `CL1-closure-layouts.rst <CL1-closure-layouts.rst>`_
     - CL1 to CL7
     - Both levels closed on the new RTL: the slice's hold margin, a slew and
       hold repair after the route stage, the top's clock repeaters on long
       gated branches and its inputs' hold.
   * - `RL1-release-run.rst <RL1-release-run.rst>`_
     - RL1 to RL3
     - The release run: the attempts before it, the slice's sign-off killed
       for lack of memory, two own checks corrected and the flat timing
       misses at the slices' reset clears and one top port.
   * - `CR1-column-reset-bound.rst <CR1-column-reset-bound.rst>`_
     - CR1
     - The core request's bound into the columns' reset gates is two core
       periods, with a bench that asserts why; flat timing in func mode
       passes on RL3's layouts.
   * - `RL4-release-run.rst <RL4-release-run.rst>`_
     - RL4 to RL6, RC1
     - The release runs from a clean clone: RL4 stopped on the top's record;
       RL5 signed off both levels with every own check passing and stopped
       in the hand-off on one model arc of the slice; RL6 signed off Release
       1.0 at ``b5fb774`` with every own check and the hand-off's checks
       passing. RC1 recorded the top's remaining figures on the release's
       layout.
   * - `MA1-model-arcs.rst <MA1-model-arcs.rst>`_
     - MA1
     - The model writer leaves out the adders' CON-to-SN arcs; every model
       is finished with their timing, and the top's sign-off and the
       hand-off read the finished models while its layout keeps the written
       ones.
   * - `HO3-model-corners.rst <HO3-model-corners.rst>`_
     - HO3
     - The hand-off compares all twelve models, each mode at SS, TT and FF,
       with the same rule; all pass on RL6's hand-off, and a TT model with
       one arc 10% slow fails.
   * - `AC1-area-census.rst <AC1-area-census.rst>`_
     - AC1
     - Where release 1.0's cells, hold delay cells and power go: hold repair
       pads ends that already meet its margin, delay cells serve as
       buffers, input registers sit late in the tree, and the SRAMs' clocks
       run every cycle.
   * - `AR1-area-recovery.rst <AR1-area-recovery.rst>`_
     - A to E6, RC2
     - Hold repair only where it misses, delay cells for hold repair alone,
       SRAM clock gates, the slice's ingress hold budget and setup ECOs at
       both levels: release 1.1's settings. Two cell targets stay missed.
   * - `RL7-release-run.rst <RL7-release-run.rst>`_
     - RL7
     - Release 1.1 at ``acfa456``: both levels pass under the release bars
       and every own check passes, but one hand-off read-back fails, since
       the top's sign-off and the hand-off read different slice models;
       release 1.1 is not signed off by it.
   * - `HO4-slice-signoff-views.rst <HO4-slice-signoff-views.rst>`_
     - HO4
     - The flow's slice views rest on the flow's extraction and were up to
       18 ps off models on the sign-off run's; the top's sign-off and its
       hand-off now read sign-off views of the slice.
   * - `CK1-clock-trunk.rst <CK1-clock-trunk.rst>`_
     - K1 to K4
     - The top's root and trunk clock buffers in SLVT take the insertion
       from 588.7 to 545.8 ps at SS; a hold margin of 7 ps keeps sign-off
       hold over 5 ps.
   * - `RL8-release-run.rst <RL8-release-run.rst>`_
     - RL8
     - Release 1.1 signed off at ``3f81274``: both levels pass under the
       release bars, and every own check and every hand-off check passes.
   * - `DF1-defects-of-release-1-1.rst <DF1-defects-of-release-1-1.rst>`_
     - L1, L2
     - Eight faults of release 1.1's function, each mended at its cause with
       a test that fails on release 1.1's RTL and passes on 1.2's.
   * - `RL9-release-run.rst <RL9-release-run.rst>`_
     - RC3, RC4, RL9, GC1
     - Release 1.2 at ``74bfef1``: both levels pass under the release bars,
       but the clock insertion and skew miss at SS, after the slice's tree
       came out later; the trial GC1 shows a way back.
   * - `GC2-slice-clock-trees.rst <GC2-slice-clock-trees.rst>`_
     - GC2, RC5, RC6
     - The slice's clock gates moved to the middle of their registers and
       its tree's buffers at most 60 um apart bring the slice's clock
       spread from 81 to 42 ps; with 13 ps of hold margin in the slice and
       10 at the top, insertion and skew pass at SS (576.0 and 90.7 ps).
   * - `RL10-release-run.rst <RL10-release-run.rst>`_
     - RL10
     - Release 1.2 signed off at ``ca63636``: both levels pass under the
       release bars, and every own check and every hand-off check passes.
   * - `TR1-segment-rates.rst <TR1-segment-rates.rst>`_
     - TR1
     - The traces of the single and small runs on release 1.2's RTL give the
       rates as the specification defines them: 4 cycles a short in-order
       segment (12.00, 8.00 and 11.00 bytes per cycle), 15.91 and 15.88 for
       1,416-byte segments.
