================================================================
RL1 to RL3: the release runs, 14:53 to 17:08 UTC and after them
================================================================

RL1 ran ``make -j2 signoff RELEASE=1`` from a clean clone, with an empty build
folder, on the sources of commit ``2fea2f7``. It rebuilt both levels, ran the
sign-off command with the release bars on the slice, and ran the project's own
checks beside it. It did not reach the end: the sign-off process of the slice
was killed by the kernel for lack of memory, so the top's sign-off never
started and 1.0 is not signed off.

Attempts before it
==================

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Start
     - What stopped it
     - Fix
   * - 14:53
     - With ``make -j2`` the flow's own make ran the slice's GDS merge beside
       its final stage, which had not written the final DEF yet.
     - The flow's make runs one job at a time (``35ed6eb``).
   * - 15:05
     - The sign-off command refuses ``--release`` with ``--record``: a release
       compares its figures with the record.
     - The figures were recorded in ``--only`` runs on the same layouts
       (CL7), and ``RECORD`` is no longer passed with ``RELEASE``.
   * - 15:50
     - Stopped by hand: run alone, the top's power check had counted each
       slice at its Liberty power, and recorded 22.7 mW for the top.
     - The top's configuration counts each slice at its own run's power,
       and the top's power was recorded again at 276.7 mW (``2fea2f7``).

RL1
===

The flows rebuilt the slice byte for byte as CL5 (DEF and SPEF). The top's
synthesis netlist equalled CL6's, but its layout did not: the floorplan
stage's timing repair swapped pins on 45 instances here and on 46 in CL6, and
the final top holds 343,989 components against 346,350. The top's flow is
therefore not repeatable run to run at eight threads, and the own checks below
judged RL1's own top.

The slice's sign-off passed every group that finished (lock, placement,
size, grid, structure, design, equiv, lvs, electrical, parasitics, corners,
slack, crossings and coverage) and was then killed while it ran its later groups beside three
of the own checks and other timer sessions on the machine:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 539 s
   make: *** [Makefile:58: signoff-slice] Killed
   Out of memory: Killed process 13540 (python3) ... anon-rss:8163208kB

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Check
     - Result
     - Figures or cause
   * - fourstate
     - pass
     -
   * - scan-shift (slice)
     - pass
     - 8 chains
   * - scan-shift-top
     - pass
     - 68 chains of the routed netlists; chain 3 with 3 lockup latches
   * - check-slice
     - pass
     - 47 checks
   * - clock-insertion-top
     - pass
     - 590.0 ps (at most 595), skew 87.4 ps at SS; 382.4 ps, 61.4 ps at FF
   * - slvt-share-top
     - pass
     - top 6.8%, slice 8.7%; worst clock-tree pin 49.5 ps at TT
   * - test-mode-resets-top
     - pass
     - synthesized and final netlists, 13 kept gates found
   * - scan-enable-timing
     - fail
     - The check counted the spare scan flops (44 in a slice, 410 at the
       top), whose scan enable is tied low, as scan cells that ``scan_en``
       does not reach. A fault of the check: it now leaves out a scan flop
       with its clock and scan enable tied low (``a9c5a4a``), and passed on
       the slice of the same layout, worst margin 5,498.5 ps.
   * - pll-checks-top
     - fail
     - The lock trace ended at the D pins of the four column reset stages
       and at the slices' ``rst_n``, which the kept reset selection now
       reaches from the raw request. Each stage register has the same
       request on its asynchronous clear, which holds it while D changes,
       and ``rst_n`` clears the slice's registers at once. The trace now
       passes both (``c859e81``) and gave 18 of 18 on CL6's top.
   * - flat-timing-top
     - fail
     - Setup at SS in func mode misses by 70.8 ps (total -11,251.6 ps) at
       568 asynchronous clears inside ``u_slice4``, ``u_slice0`` and
       ``u_slice7``, on the 1,000 ps bound from ``ref_clk`` to ``core_clk``:
       from ``u_pll_ctrl.applied_bypass`` through the kept lock gate, the
       core request and a column's reset selection, then down the slice's
       reset tree. The top alone meets the bound at the slices' pins. Hold
       at FF misses by 3.3 ps in both modes, from ``in_desc[0]`` to
       ``u_ingress_port.skid_beat[512]``: the flat port delays count from
       the mean arrival over both levels' registers, later than the top's
       own, which the flow's 5 ps of port hold margin did not cover.

The flat misses are faults of the design's margins, not of the check. The
bound on the controller's flags was written for the core reset's
asynchronous input. The controller requests the core reset five reference
cycles before it changes the PLL, so a bound of one reference period is the
one that the design needs. That change, and more port hold margin at the top,
need the top's layout and its sign-off again, and are not made here.

RL2
===

RL2 ran the sign-off command with the release bars on each level alone, in
RL1's clone and on RL1's layouts, after the clone was brought to commit
``abf3f30``. That commit changes the two corrected own checks and documents;
every file that the sign-off command reads is as at ``2fea2f7``.

The slice gave SIGNOFF PASS (17:15 to 17:46), every check passing and its
figures within 2% of the record:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1516 s
   PASS  gatesim      22 of 22 items passed, 1534 s
   PASS  ir           2 of 2 items passed, 1544 s
   PASS  mutants      2 of 2 items passed, 1679 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mpa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - RL2, ``mpa_slice``
   * - Setup, hold (both modes)
     - +28.4 ps at SS, +7.8 ps at FF
   * - Static drop
     - VDD 0.20%, VSS 0.23% (at most 0.5%)
   * - Coverage
     - lines 99.4%, branches 98.9%
   * - Mutants
     - 27 of 30, 17 of 20
   * - Per connection, lowest run
     - 15.89 bytes per cycle (bench ``small``), 15.92 in ``single``, over
       the testbench's windows
   * - Clock pins
     - 37.9 ps at TT; port skew 23.9 ps at SS
   * - Power
     - 31.76 mW at TT on the sustained workload
   * - Cells, area
     - 46,926 synthesized, 58,757 placed, 65.4% of the core
   * - DRC, LVS
     - no marker over the deck's 258 rules; LVS clean

The corrected own checks ran on RL1's top in the same clone. The PLL checks
passed 18 of 18 at SS and FF. The scan enable check passed at both levels:
159,257 endpoints at the top with a worst margin of 4,045.0 ps and 410 spare
flops left out, and 16,855 in the slice with 5,498.5 ps and 44 spares left
out.

The top's sign-off with the release bars, started at 17:46, failed hold at
FF on RL1's top, in both modes, on three endpoints fed from input ports:

.. code-block:: text

   FAIL  slack        46 of 48 items passed, 537 s
     fail hold/func/FF: -0.002186 ns (at least 0), in_desc[0] to
       u_ingress_port.skid_beat[512]$_DFF_P_/D; 3 of 53236 endpoints miss,
       by 0.00269 ns in all

It is the path on which RL1's flat timing missed by 3.3 ps. CL6's top, from
the same netlist and scripts, held there by +6.5 ps alone, but RL1's floorplan
repair took a different course (see above), and the flow's 5 ps of extra
input hold did not cover this port on RL1's layout. Every other group that
had finished by then passed (lock, structure, design, crossings, grid,
coverage, parasitics, electrical, corners, rtl and gatesim). The fix is a
hold ECO on the routed top as a scripted stage, or more input hold margin in
the top's flow, and the top's sign-off again; neither is made here. So 1.0
is not signed off at the top.

RL3
===

The top's flow now holds its core inputs 12 ps beyond their budget instead
of 5 (``f645054``). RL3 rebuilt the top in RL1's clone at that commit, on
RL2's slice, and ran the top's sign-off with the release bars from 18:09 to
19:25. It gave SIGNOFF PASS, every check passing and its figures within 2% of
the record:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4217 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mpa_top: 31 passed; not applicable: frozen, antenna, faults

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - RL3, ``mpa_top``
   * - Setup, hold (both modes)
     - +36.3 ps at SS, +5.8 ps at FF
   * - Static drop
     - VDD 0.85%, VSS 1.19% (at most 2%); AVDD 0.03%, AVSS 0.05%
   * - Power
     - 276.7 mW at TT with the eight slices
   * - Cells, area
     - 43,999 synthesized, 74,238 placed; die 299,613 um²
   * - Clocks
     - port skew 47.7 ps; worst clock pin 25.9 ps at TT
   * - DRC
     - no marker

The project's flat timing in func mode on RL3's layout held at FF by +2.8 ps,
so the port's hold miss is gone, and still missed setup at SS by 70.9 ps on
the bound from the PLL controller's flags into the slices' reset clears.
Flat timing in shift mode and the other own checks were not run on RL3's
top, nor was ``make handoff``.
