=====================================
RL8: release run of release 1.1
=====================================

RL8 ran ``make signoff RELEASE=1`` (no ``-j``) from a clean clone of commit
``3f81274``, with an empty build folder, from 19:13 to 22:09 on 2026-12-26.
Its sources are RL7's with the changes of runs HO4 and CK1: the slice's
sign-off views, which the top's sign-off and hand-off read, the top's SLVT
clock trunk and its hold margin of 7 ps. CI ran from 19:19 to 19:36 on
commit ``9badf80`` (which differs from ``3f81274`` in records and documents
only), beside RL8 at a lower priority, and passed 18 of 18 steps.

The slice's final DEF came out byte for byte as RL7's (and RC2's), and the
top's as K3's (checksums compared), so the figures that RC2 and K3 recorded
in ``runs/signoff.csv`` are this run's too. The slice's three sign-off views
equal those written on RL7's build in HO4.

Sign-off
========

.. code-block:: text

   signoff run signoff/mpa_slice.toml -j 8 --release  --out build/signoff/mpa_slice
   PASS  slack        48 of 48 items passed, 149 s
   PASS  drc          3 of 3 items passed, 1070 s
   PASS  ir           2 of 2 items passed, 1201 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mpa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make --no-print-directory signoff-views-slice
   signoff run signoff/mpa_top.toml -j 8 --release  --out build/signoff/mpa_top
   PASS  slack        48 of 48 items passed, 493 s
   PASS  ir           4 of 4 items passed, 1706 s
   PASS  drc          3 of 3 items passed, 4133 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mpa_top: 31 passed; not applicable: frozen, antenna, faults

The slice's layout and views were built from 19:13 to 19:17, its sign-off
ran from 19:17 to 19:39, the top's synthesis and layout from 19:39 to 19:43,
the slice's sign-off views from 19:43 to 19:47 and the top's sign-off from
19:47 to 20:55, 4,133 s of it in DRC. The top's figures from the report:
setup +21.646 ps at SS and hold +5.577 ps at FF on the slice's sign-off
views, 68,318 placed cells, 186.28 mW, IR drop VDD 0.55% (3.83 mV), VSS
0.77% (5.38 mV), AVDD 0.03%, port skew of the core clock 29.8 ps at SS (at
most 50), and 26 of its 30 mutants and 17 of its 20 control mutants caught,
as in RL7. The slice's are RL7's: setup +33.4 ps, hold +5.5 ps, VDD 0.20%,
VSS 0.22%, 27 of 30 and 17 of 20 mutants, lines 99.4% and branches 98.9%.

Own checks
==========

The project's own checks ran from 20:55 to 21:20, three at a time, and all
twelve passed:

.. code-block:: text

   Flat timing: func slow setup worst 31.1 ps, total 0.0 ps
   Flat timing: func fast hold worst 5.9 ps, total 0.0 ps
   Flat timing: shift slow setup worst 3790.3 ps, total 0.0 ps
   Flat timing: shift fast hold worst 5.9 ps, total 0.0 ps
   Clock insertion: 545.8 ps (at most 595), skew 74.2 ps (at most 100)
   Clock insertion: 371.1 ps (at most 595), skew 57.4 ps (at most 100)
   PASS  scan_en reaches 159297 endpoints of the top within the budget, worst margin 3598.5 ps
   PASS  scan_en reaches 16860 endpoints of the slice within the budget, worst margin 5512.5 ps
   PLL checks: 18 checks, 0 failed
   scan shift: mpa_top SCAN SHIFT PASS (exit 0)
   scan shift: mpa_slice SCAN SHIFT PASS (exit 0)
   SLVT share: top     5383 of  68318 cells, 7.9% (at most 35%)
   SLVT share: slice   3747 of  55997 cells, 6.7% (at most 35%)
   Clock slew: func typical worst 54.9 ps at u_slice5/u_lookup.u_pending.u_gate.u_cell/GCLK over 187351 pins (limit 60)
   signoff-checks: 0 of 12 failed

Flat hold at FF in mode ``func`` is now worst on a scan hop inside the
slices (into ``u_packer.held_data[81]``, +5.95 ps), and flat setup at SS on
the path into ``u_event_merge.evt_data[28]`` (+31.05 ps). The PLL's clock
pin drives the SLVT root buffer with 3.00 fF and 11.2 ps at SS (RL7: 2.92 fF
and 11.0 ps on the LVT one).

``make census-mpa_top`` on RL8's build afterwards counted the top's cells
as the sign-off command does and its hold delay cells:

.. code-block:: text

   Census: 68318 placed cells, 4573 delay cells, table build/census/mpa_top/cells.txt

The slice's layout is RL7's, whose census gave 1,474 delay cells.

Hand-off
========

``make handoff`` ran from 21:20 to 22:09. It wrote every view of both
levels and the PLL, with the slice's three sign-off views copied beside the
slice's models of each mode, read all twelve stand-alone SDC files back
within 1 ps of the sign-off figures (every gap under 0.001 ps), checked the
signed layouts and views, and compared all twelve models:

.. code-block:: text

   Read-back: mpa_top func ss setup    21.646 ps, sign-off    21.646 ps, gap   0.000 ps  pass
   Read-back: mpa_top func ff hold      5.577 ps, sign-off     5.577 ps, gap  -0.000 ps  pass
   Read-back: mpa_slice func ss setup    33.437 ps, sign-off    33.437 ps, gap   0.000 ps  pass
   Read-back: mpa_slice func ff hold      5.470 ps, sign-off     5.470 ps, gap   0.000 ps  pass
   handoff: model comparisons
     compare-mpa_slice-func_ss PASS 62 arcs compared, 0 failed; above 50 ps +0.39% (out_credit setup core_clk), at or below 50 ps -0.57 ps (reg_req_valid setup core_clk)
     compare-mpa_top-func_ss PASS 26 arcs compared, 0 failed; above 50 ps -0.22% (ahb_hsize[2] hold fabric_clk), at or below 50 ps -0.06 ps (ahb_hwdata[0] hold fabric_clk)
     compare-mpa_top-shift_ss PASS 59 arcs compared, 0 failed; above 50 ps +0.42% (out_data[0] early core_clk), at or below 50 ps -0.06 ps (ahb_hwdata[0] hold fabric_clk)
   handoff: 12 model comparisons, 0 failed
   handoff: build/handoff/mpa_slice/mpa_slice_ss.lib is the view that the top's sign-off run read
   EXIT 0

The widest model gaps of the twelve are +0.42% above 50 ps (the top's shift
SS model) and -0.57 ps at or below 50 ps (the slice's functional SS model).
The top's functional SS read-back, which failed in RL7, now reads the same
slice views as the sign-off run and agrees with it.

Verdict
=======

Release 1.1 is signed off at ``3f81274``. Both levels pass the sign-off
command under the release bars, every own check passes, and the hand-off's
twelve read-backs and twelve model comparisons pass. Release 1.1's targets
are met but two: the slice places 55,997 cells against 55,000 and the top
68,318 of its own against 68,000, each after three or more attempts (runs
AR1 and CK1), in ``signoff/pending``.
