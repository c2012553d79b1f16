=====================================
RL9: release run of release 1.2
=====================================

RL9 ran ``make signoff RELEASE=1`` (no ``-j``) from a clean clone of commit
``74bfef1``, with an empty build folder, from 08:54 to 12:00 on 2026-12-27,
and ended with exit 2 on the failed clock insertion check. Its
sources are release 1.1's with the eight mends of run DF1 and their tests.
Before it, the same sources were laid out in the session's own build and
recorded with ``--record``: the slice's whole sign-off run RC3 (SIGNOFF PASS,
28 checks, from 07:52 to 08:18) and the top's record groups RC4 on the
slice's sign-off views (bench, size, placement, routing, power, slack,
constrained, exceptions, sdc, clocks, electrical and crossings, from 08:21
to 08:54). RL9's final DEF files equal RC3's and RC4's (checksums
compared), so ``runs/signoff.csv`` holds RL9's figures. CI passed 18 of 18
steps on ``40f4415``, which differs from ``74bfef1`` in
``runs/signoff.csv`` and two figures of ``signoff/pending`` only, and again
on ``9d2cff1``, the commit before this record.

Sign-off
========

.. code-block:: text

   signoff run signoff/mpa_slice.toml -j 8 --release  --out build/signoff/mpa_slice
   PASS  slack        48 of 48 items passed, 201 s
   PASS  ir           2 of 2 items passed, 1711 s
   PASS  drc          3 of 3 items passed, 1747 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mpa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/mpa_top.toml -j 8 --release  --out build/signoff/mpa_top
   PASS  slack        48 of 48 items passed, 871 s
   PASS  ir           4 of 4 items passed, 2088 s
   PASS  drc          3 of 3 items passed, 6060 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mpa_top: 31 passed; not applicable: frozen, antenna, faults

The slice's layout and views were built from 08:54 to 09:00, its sign-off
ran from 09:00 to 09:32 and the top's from 09:40 to 11:21, 6,060 s of it in DRC (the slice's sign-off views were written from 09:32 to 09:40). The slice's figures:
setup +33.8 ps, hold +6.9 ps, 47,144 synthesized and 56,557 placed cells,
IR drop VDD 0.19% and VSS 0.22%, 27 of its 30 mutants and 17 of its 20 control mutants
caught, lines 99.4% and branches 98.8%. The top's: setup +18.2 ps at SS
and hold +5.455 ps at FF on the slice's sign-off views, 43,588 synthesized
and 73,021 placed cells, 186.38 mW, IR drop VDD 0.55% (3.83 mV), VSS 0.77% (5.38 mV), AVDD 0.03% and AVSS 0.05%, and 26 of its 30 mutants and 18 of its 20 control mutants caught.

Own checks
==========

The project's own checks ran from 11:21 to 12:00, three at a time. Eleven
passed and the clock insertion check failed. The same twelve checks had run
on the same layouts in the session's own build from 09:02 to 09:42 with the
same figures.

.. code-block:: text

   Flat timing: func slow setup worst 44.5 ps, total 0.0 ps
   Flat timing: func fast hold worst 6.1 ps, total 0.0 ps
   Flat timing: shift fast hold worst 6.1 ps, total 0.0 ps
   Clock insertion: 597.0 ps (at most 595), skew 123.6 ps (at most 100)
   FAIL  insertion 597.0 ps over 595 ps at the slow corner
   FAIL  skew 123.6 ps over 100 ps at the slow corner
   Clock insertion: 395.5 ps (at most 595), skew 83.3 ps (at most 100)
   PASS  scan_en reaches 159303 endpoints of the top within the budget, worst margin 3457.3 ps
   PASS  scan_en reaches 16860 endpoints of the slice within the budget, worst margin 5495.6 ps
   PLL checks: 18 checks, 0 failed
   scan shift: mpa_top SCAN SHIFT PASS (exit 0)
   scan shift: mpa_slice SCAN SHIFT PASS (exit 0)
   SLVT share: top     5688 of  73021 cells, 7.8% (at most 35%)
   SLVT share: slice   5443 of  56557 cells, 9.6% (at most 35%)
   Clock slew: func typical worst 54.9 ps at u_slice5/u_lookup.u_pending.u_gate.u_cell/GCLK over 188005 pins (limit 60)
   PASS every asynchronous pin is a function of the input ports in test mode (217 nets), with the 9 kept reset and lock gates
   signoff-checks: 1 of 12 failed

The four-state reset simulation, the slice's floorplan and scan check and
the column reset release bench with its three planted faults passed too.
``make census`` on the same build counted 56,557 placed cells with 1,648
delay cells in the slice and 73,021 with 6,755 at the top.

Clock insertion
===============

The insertion and skew at SS are over the specification's 595 ps and
100 ps. The slice's and the top's arrivals by level, from the check's log:

.. code-block:: text

   top register        24097 pins   517.2 to  597.0 ps
   u_slice1 register   16589 pins   490.8 to  571.7 ps
   u_slice7 register   16589 pins   473.4 to  554.3 ps
   Clock insertion: func at the slow corner, 156849 sinks, 473.4 to 597.0 ps
     earliest u_slice7/u_writeback.write_pending[38]$_DFFE_PP_/CLK
     latest   g_column[3].u_ingress_station.beat_q[320]$_DFF_P_/CLK

Release 1.1's trial K3 had 545.8 ps and 74.2 ps, with its earliest sink at
about the same time as RL9's. The latest sinks moved in both levels:

* The slice's tree ends later. Its view gives a clock insertion of 184.6 to
  273.2 ps (release 1.1's slice, laid out again from ``3f81274`` in this
  session: 186.8 to 249.4 ps), and the tree builder's own report 234.3 to
  267.7 ps (225.2 to 250.5 ps). The latest slice registers sit behind clock
  gates whose trees need two levels with repeaters: ``u_slice1`` reaches
  ``clockgate$_93`` of the token queue at 482.6 ps and its registers at 570.1
  ps through ``clock_repeater_31``. The mended RTL changed the slice's
  placement, and the tree behind some gates with it.
* The top delays each column's stations so that their mean arrival matches
  the slices' clock pins plus the view's largest insertion
  (``flow/mpa_top/cts_repair.tcl``). The larger view took three to five delay
  buffers a column, 24 ps more than release 1.1's view would have asked.
  The latest top registers sit behind the ingress stations' beat gates,
  whose trees end 184.7 ps after the gate: column 3's beat register is
  reached at 595.5 ps through ``clock_stations2_root`` at 336.4 ps and the
  gate at 410.8 ps.

Trial GC1 (not taken)
---------------------

GC1 moved each clock gate of the slice to the mean position of the
registers it drives before the tree was built, then legalised
(``runs/patches/GC1-centre-clock-gates.patch``, applied by hand to the
slice's clock tree hook in a copy of the build), and laid both levels out
again from the slice's clock tree:

.. list-table::
   :header-rows: 1

   * - Figure
     - RL9
     - GC1
   * - Slice tree, the tree builder's report
     - 234.3 to 267.7 ps
     - 216.5 to 240.8 ps
   * - Slice view's clock insertion
     - 184.6 to 273.2 ps
     - 168.9 to 263.0 ps
   * - Slice flow's final hold
     - +4.8 ps
     - +3.0 ps
   * - Slice hold delay cells
     - 1,648
     - 1,777
   * - Top hold delay cells
     - 6,755
     - 5,734
   * - Top flow's final hold
     - +3.6 ps
     - +0.5 ps
   * - Insertion and skew at SS (flat)
     - 597.0 ps, 123.6 ps
     - 558.1 ps, 99.8 ps
   * - Slice sign-off setup and hold (slack group)
     - +33.8 ps, +6.9 ps
     - +40.5 ps, +3.9 ps
   * - Top sign-off setup and hold (slack group, on the flow's slice views)
     - +16.0 ps and +3.6 ps in the flow
     - +18.1 ps, -0.2 ps (fail)

GC1 meets the insertion and leaves 0.2 ps of skew, but it misses hold at
the top (-0.2 ps) and leaves the slice +3.9 ps, under release 1.1's +5 ps.
It was not taken. A fix needs more margin on the skew than GC1 leaves, and
hold repair that follows the earlier clock.

Hand-off
========

The hand-off (``make handoff``) was not run on RL9's build: RL9 ended too
late in the session for its 50 minutes, and release 1.2 is not signed off
in any case. Its read-backs and model comparisons stay to
be run on the release that fixes the clock.

Verdict
=======

Release 1.2 is not signed off at ``74bfef1``. Both levels pass the sign-off
command under the release bars, but the project's clock insertion check
failed at SS, and the top's hold delay cells (6,755, census of RL9's top on
the session's build of the same layout) are 33 over half of release 1.0's.
Both stand in ``signoff/pending``.
