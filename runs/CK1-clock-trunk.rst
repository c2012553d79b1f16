==================================
CK1: the top's clock trunk in SLVT
==================================

Release 1.1 asked the clock insertion at SS not to exceed release 1.0's
587.7 ps. RL7's layouts gave 588.7 ps (``signoff/pending``), with no attempt
made on it. K1 and K2 are two attempts, made on 2026-12-26 (UTC) on copies of
RL7's build folder, each rerunning the top from its clock tree (the
placement is RL7's) to GDS and then the project's clock insertion check.

Where the insertion comes from
==============================

RL7's insertion check lists the arrivals by level. The latest sink was a
top register, and the slices' registers came up to 11.7 ps earlier:

.. code-block:: text

   top register        24092 pins   523.3 to  588.7 ps
   u_slice1 register   16589 pins   525.1 to  577.0 ps
   Clock insertion: func at the slow corner, 156844 sinks, 510.2 to 588.7 ps
     latest   g_column[0].u_ingress_station.beat_q[8]$_DFF_P_/CLK

Every register of both levels hangs below the trunk that
``flow/mpa_top/clock_tree.tcl`` places by hand from the PLL to the four
column taps: a root buffer and 21 trunk buffers on M5, LVT in RL7. Below
each tap, a buffer drives each slice's clock pin and one drives the
stations' tree, which the column delays then balance against the slices'
mean register arrival. The trunk is common to every path between registers
of the core clock, and the port budgets count from the registers' mean
arrival (``at_mean_arrival``), so a faster trunk moves every arrival alike
and leaves the paths' slack as it was. The kit's SLVT ``BUFx16f`` and
``BUFx12f`` are about 15% faster than the LVT ones at SS (17.9 against
21.0 ps for ``BUFx16f`` at the smallest slew and load of their tables).

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 6 11 28 12 8 12 11 12

   * - Run
     - Time
     - Change from RL7
     - Insertion SS / FF (ps)
     - Skew SS (ps)
     - Flow's final setup / hold (ps)
     - Sign-off setup / hold (ps)
     - Placed cells; HB cells
   * - RL7
     -
     - (release 1.1's first layout; slice sign-off views as in HO4)
     - 588.7 / 386.9
     - 78.5
     - +20.1 / +5.8
     - +16.2 / +5.001
     - 68,993; 4,630
   * - K1
     - 17:40 to 17:44
     - the root, trunk, slice and station buffers in SLVT
     - 541.7 / 372.9
     - 72.4
     - +16.4 / +5.1
     -
     - DEF +1,432 components; 4,885
   * - K2
     - 17:45 to 17:49
     - the root and trunk buffers in SLVT
     - 544.9 / 370.5
     - 71.7
     - +34.4 / +5.4
     - +34.4 / +4.629
     - 68,416; 4,189
   * - K3
     - 18:29 to 18:32
     - K2 with a hold margin of 7 ps in place of 6
     - 545.8 / 371.1
     - 74.2
     - +19.9 / +6.1
     - +21.6 / +5.577
     - 68,318; 4,573
   * - K4
     - 18:29 to 18:32
     - K2 with a hold margin of 6.5 ps
     -
     -
     - +18.1 / +5.8
     - +19.6 / +5.521
     - 69,033; 4,584

Each run's time is that of its layout, from the clock tree to GDS on four
threads. The insertion and skew come from ``make clock-insertion-top``, the
sign-off figures from the sign-off command's slack group (and the record
groups for K2 and K3), on the slice's sign-off views.

K1 made all 34 hand-placed clock buffers SLVT. It took 47 ps off the
insertion, but the slices' and stations' buffers below the taps are the
two sides that the column delays balance, and making them faster moved
that balance: column 3 took two delay buffers in place of three and column
0's gap went from +2.7 to -0.9 ps. Hold repair added 255 delay cells, the
layout 1,432 components, and the flow's hold fell to +5.1 ps. K1 was
dropped without a sign-off run.

K2 made only the 22 root and trunk buffers SLVT. Each column took the same
delay buffers as in RL7, within 0.1 ps of the same gaps, and the insertion
fell by 43.8 ps at SS and 16.4 ps at FF, with 577 fewer placed cells and
441 fewer delay cells. But the sign-off run found 4.629 ps of hold at FF,
under the 5 ps that release 1.1 asks, on a scan hop between two registers
of column 2's egress station (``g_west.u_west_fifo.g_entry[1].entry_data[304]``
to ``u_north_fifo.g_entry[0].entry_data[275]``). The capture register's
clock, behind another clock gate, arrives 45.1 ps after the launch
register's at FF, 29.0 ps of which comes back as common-path pessimism,
and the hop runs from QN to SI with no cell between. The next four ends,
all between registers of the egress stations' FIFOs, had 4.7 to 5.5 ps. The flow's own final
report, on its extraction, gave that layout +5.4 ps.

K3 and K4 raised the hold margin, which the top's repair after the clock
tree and on the global routes aims at, to 7 and 6.5 ps. K3 met hold by
5.577 ps with 98 fewer placed cells than K2; K4 met it by 5.521 ps with 617
more. K3's settings are release 1.1's: the root and trunk buffers SLVT, the
slices' and stations' buffers LVT, and a hold margin of 7 ps
(``flow/mpa_top/config.mk``).

K3's layout
===========

K3's layout was checked and recorded:

- clock insertion 545.8 ps at SS and 371.1 ps at FF (release 1.0: 587.7
  and 379.8 ps), skew 74.2 and 57.4 ps;
- the project's flat timing: func setup +31.1 ps at SS, func hold +5.9 ps
  at FF, shift setup +3,790.3 ps at SS (RL7: +30.5, +5.8 and +3,750.7 ps);
- the sign-off command's record groups (bench, size, placement, routing,
  power, slack, constrained and exceptions) with ``--record``, from 18:48
  to 19:12, on the slice's sign-off views
  (``runs/HO4-slice-signoff-views.rst``), all passing: setup +21.646 ps at
  SS, hold +5.577 ps at FF, 68,318 placed cells of 13,652.6 um2, 186.28 mW
  with the slices on the sustained workload, into ``runs/signoff.csv``.

The top's placed cells, 68,318, stay over the 68,000 asked of release 1.1
(``signoff/pending``).
