=========================================
AC1: cells and power of release 1.0
=========================================

Release 1.0 places 78,028 cells of the top's own and 58,757 in each slice,
against 43,987 and 46,926 synthesized. AC1 counts where those cells come
from, where the hold delay cells sit and what clock arrivals ask for them,
and where the power goes, on RL6's layouts (``make signoff RELEASE=1`` of
``b5fb774``), before any change. The tables come from ``make census``
(``mk/census.mk``), run on 2026-12-26 between 11:36 and 12:06 UTC on a
checkout of ``b5fb774`` with RL6's build folder.

How the census works
====================

``scripts/cell_census.tcl`` reads a level's final DEF and puts every
instance in a class by the name that synthesis, the flow's steps or the
project's hooks give it: ``hold*`` for hold repair, ``rebuffer*``,
``load*``, ``max_*``, ``split*`` and ``wire*`` for setup, slew and fanout
repair, ``input*``, ``output*`` and ``port_*`` for port buffers,
``clkbuf*``, ``clock_*`` and ``sram_clock_*`` for the clock trees, ``scan_*``
for scan insertion, ``spare_*`` for spares, and by cell for ties, scan flops,
other registers, clock gates and the physical cells. Its placed total equals
the sign-off command's placed-cell count on both levels (58,757 and 78,028),
and its count of HB delay cells equals the 5,548 and 13,445 that a
clean-clone rebuild of the release found.

``scripts/hold_cells.tcl`` times one level alone in the functional mode at
FF and at SS with its final netlist and parasitics (the top with the
slice's and the PLL's models). It follows each chain of hold cells down to
the pins that it feeds and classes the chain by its source and its pins. The
worst hold path through the chain gives the clock arrival at launch (at the
launching register, or the port's reference register), the clock arrival at
capture, the delay that the chain adds on that path and the slack that is
left. A chain whose slack left is larger than its own delay was not needed
at that corner.

``scripts/power_groups.py`` sums the per-instance power of the level's
sign-off power check (TT, the sustained ``workload`` test) by the same
classes, beside the check's own groups.

Placed cells by class
=====================

.. list-table:: Placed cells and cell area by class, RL6
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Class
     - Slice cells
     - Slice um²
     - Top cells
     - Top um²
   * - Synthesized logic
     - 29,384
     - 3,419.1
     - 19,462
     - 2,011.3
   * - Scan flops
     - 16,033
     - 5,851.9
     - 23,771
     - 8,712.6
   * - Other registers and latches
     - 556
     - 210.8
     - 576
     - 218.4
   * - Clock gates
     - 266
     - 69.8
     - 70
     - 18.4
   * - Ties
     - 194
     - 8.5
     - 142
     - 6.2
   * - Hold repair (``hold*``)
     - 4,095
     - 271.0
     - 11,820
     - 810.4
   * - Setup, slew and fanout repair buffers
     - 3,839
     - 318.3
     - 17,609
     - 1,646.9
   * - Logic rebuilt by repair
     - 545
     - 57.4
     - 105
     - 9.3
   * - Port buffers
     - 1,242
     - 73.4
     - 1,552
     - 126.5
   * - Scan insertion (multiplexers, buffers, lockups)
     - 555
     - 71.8
     - 587
     - 76.9
   * - Clock tree
     - 1,432
     - 241.2
     - 1,522
     - 366.2
   * - Spare cells
     - 616
     - 65.4
     - 812
     - 86.3
   * - **Placed cells**
     - **58,757**
     - **10,658.6**
     - **78,028**
     - **14,089.4**
   * - HB delay cells in any class
     - 5,548
     - 355.8
     - 13,445
     - 906.2
   * - Taps and end caps (not placed cells)
     - 2,916
     - 85.1
     - 12,125
     - 353.6
   * - Fillers and decaps (not placed cells)
     - 71,883
     - 8,212.3
     - 257,933
     - 58,097.2

Of the slice's 5,548 HB cells, 4,095 are hold repair's; 1,182 are the port
buffers that placement put on the ports (the smallest buffer that the flow
allowed was the delay cell HB1xp67) and 269 are setup repair's buffers. At
the top, 11,820 are hold repair's and 1,319 setup repair's.

Hold delay cells by place
=========================

.. list-table:: Slice hold chains (4,095 cells in 2,628 chains), RL6; means over the chains of each class
   :header-rows: 1
   :widths: 18 8 8 11 11 11 11 11 11

   * - Place
     - Chains
     - Cells
     - Launch FF (ps)
     - Capture FF (ps)
     - Chain delay FF (ps)
     - Slack left FF (ps)
     - Chain delay SS (ps)
     - Slack left SS (ps)
   * - Input ports
     - 603
     - 1,330
     - 126.5
     - 150.3
     - 49.9
     - 42.3
     - 107.0
     - 118.3
   * - SRAM inputs
     - 367
     - 686
     - 127.4
     - 151.2
     - 62.0
     - 54.8
     - 134.5
     - 194.8
   * - Scan hops
     - 1,173
     - 1,406
     - 125.4
     - 150.6
     - 19.8
     - 24.9
     - 43.6
     - 76.0
   * - Register to register
     - 485
     - 673
     - 123.2
     - 153.6
     - 28.6
     - 39.7
     - 60.9
     - 117.7

.. list-table:: Top hold chains (11,820 cells in 4,139 chains), RL6, top alone with the slice's model; means over the chains of each class
   :header-rows: 1
   :widths: 18 8 8 11 11 11 11 11 11

   * - Place
     - Chains
     - Cells
     - Launch FF (ps)
     - Capture FF (ps)
     - Chain delay FF (ps)
     - Slack left FF (ps)
     - Chain delay SS (ps)
     - Slack left SS (ps)
   * - Input ports
     - 580
     - 2,403
     - 301.2
     - 363.2
     - 90.5
     - 57.7
     - 183.5
     - 152.8
   * - Slice outputs into the egress stations
     - 1,734
     - 5,560
     - 176.0
     - 352.8
     - 44.0
     - 71.1
     - 94.1
     - 166.4
   * - Scan hops
     - 704
     - 1,076
     - 299.9
     - 348.3
     - 24.9
     - 28.5
     - 54.2
     - 87.3
   * - Register to register
     - 1,121
     - 2,781
     - 307.6
     - 367.3
     - 55.4
     - 53.8
     - 115.5
     - 148.1

No hold chain ends at a slice input, an SRAM, an output port or a clock
crossing at the top. For the slice outputs the launch column is the clock
at the slice's pin; the model adds the slice's own insertion and
clock-to-output (about 175 ps at FF). The slice's scan hops, input ports
and register paths and the top's ports and egress stations all capture on
registers clocked 24 to 62 ps after the register that launches or that the
port budget counts from.

Power at TT on the sustained workload
=====================================

.. list-table:: Power by group, RL6 (mW)
   :header-rows: 1
   :widths: 40 15 15

   * - Group
     - Slice
     - Top's own
   * - SRAMs (Liberty clock-pin energy, plus 1.5 mW each that the specification states)
     - 21.06
     - 
   * - Clock tree buffers
     - 3.35
     - 3.58
   * - Registers (scan flops, other registers)
     - 5.06
     - 5.81
   * - Clock gates
     - 0.17
     - 0.03
   * - Setup, slew and fanout repair buffers
     - 0.74
     - 8.42
   * - Synthesized logic, ties, scan insertion and rebuilt logic
     - 1.14
     - 2.50
   * - Port buffers
     - 0.13
     - 0.66
   * - Hold repair cells
     - 0.12
     - 0.47
   * - PLL (its model's figure)
     - 
     - 0.00
   * - **Total**
     - **31.76**
     - **21.47**

The top with its eight slices draws 276.92 mW: 21.47 mW of its own and
8 x 31.756 mW. The sign-off check's own split of the slice is clock 3.52,
sequential 5.06, combinational 2.12 and macros 21.06 mW. Each SRAM's Liberty
view charges 1.345 pJ on each edge of its clock pin whether or not the
SRAM is selected: 2.58 mW of internal power per SRAM in the ``workload``
test, 12.9 mW per slice and 103 mW over the eight slices. In that test the
SRAMs' chip enables are high 9.9% (ingress rows) and 17.5% (context, holes
and pending entries) of the time.

Causes
======

- Hold repair pads ends that already meet its margin. At the top's global
  route it found 408 failing endpoints, reached a worst slack of +10.1 ps
  (margin 6) after 2,012 buffers, and went on to 6,372; a later pass found
  1 failing endpoint and added 2,392. At sign-off the hold chains of both
  levels leave more slack than their own delay on average at FF and at SS,
  so most of them are needed at neither corner.
- Delay cells serve as buffers. The flow freed HB1xp67 for hold repair, and
  placement's port buffering and setup repair then took it as the smallest
  buffer: 1,182 port buffers in the slice and 1,319 repair buffers at the
  top.
- Registers that capture inputs sit late in the tree. The slice's input
  registers are clocked 24 ps (FF) after the register that the port budget
  counts from, and the budget lets the ingress bus change at that
  reference's edge, so every ingress bit needs delay for that skew and the
  10 ps of hold uncertainty. At the top, the ingress ports' first registers
  are clocked 62 ps after the reference.
- The SRAMs' clocks run every cycle. The SRAMs take 21.06 mW, 66% of a
  slice's power and 61% of the whole, 12.9 mW of it on their clock pins,
  while each SRAM is selected in at most 17.5% of the cycles.
- The top's setup and slew repair buffers (17,609) carry the spine's wide
  buses across the die; they draw 8.4 mW, the top's largest share.

Not measured
============

The power check's per-instance report leaves the SRAMs' 1.5 mW each out, so
the SRAM row takes the check's own macro figure. The hold tables class a
chain by the worst path through it; a chain that feeds several classes is
counted once. Crossings between clocks and chains at output ports were
looked for and none were found.
