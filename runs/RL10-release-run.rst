=====================================
RL10: release run of release 1.2
=====================================

RL10 ran ``make signoff RELEASE=1`` (no ``-j``) from a clean clone of commit
``ca63636``, with an empty build folder, from 14:49 to 17:50 on 2026-12-27;
its log ends with the hand-off's last line and holds no error from make
(the exit status itself was not captured). Its sources are those of RL9 (``74bfef1``) with
the changes of run GC2: the slice's clock gates moved to the middle of their
registers before the tree, the slice's tree buffers at most 60 um apart,
13 ps of hold margin in the slice and 10 ps at the top, and the final
stage's wiring check after the setup ECO. Before it, the same sources were
laid out in the session's own build and recorded with ``--record`` (RC5 and
RC6, run GC2). RL10's final DEF files equal RC5's and RC6's (checksums
compared), so ``runs/signoff.csv`` holds RL10's figures. CI passed 18 of 18
steps on ``8cae0d5``, which differs from ``ca63636`` in records and
documents only.

Sign-off
========

.. code-block:: text

   signoff run signoff/mpa_slice.toml -j 8 --release  --out build/signoff/mpa_slice
   PASS  slack        48 of 48 items passed, 317 s
   PASS  drc          3 of 3 items passed, 1304 s
   PASS  ir           2 of 2 items passed, 1411 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mpa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/mpa_top.toml -j 8 --release  --out build/signoff/mpa_top
   PASS  slack        48 of 48 items passed, 586 s
   PASS  ir           4 of 4 items passed, 1664 s
   PASS  drc          3 of 3 items passed, 4419 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mpa_top: 31 passed; not applicable: frozen, antenna, faults

The slice's layout and views were built from 14:49 to 14:54, its sign-off
ran from 14:54 to 15:20, the top was laid out and the slice's sign-off
views written from 15:20 to 15:27, and the top's sign-off ran from 15:27 to
16:41, 4,419 s of it in DRC. The slice's figures: setup +36.4 ps, hold +8.2 ps, 47,144
synthesized and 57,506 placed cells, IR drop VDD 0.21% and VSS 0.25%, 27 of
its 30 mutants and 17 of its 20 control mutants caught, lines 99.4% and
branches 98.8%. The top's: setup +47.0 ps at SS
and hold +8.483 ps at FF on the slice's sign-off views, 43,577 synthesized
and 69,069 placed cells, 186.58 mW, IR drop VDD 0.55% (3.83 mV), VSS 0.77%
(5.38 mV), AVDD 0.03% and AVSS 0.05%, and 26 of its 30 mutants and 18 of its
20 control mutants caught.

Own checks
==========

The project's own checks ran from 16:41 to 17:06, three at a time, and all
twelve passed. Their figures equal those of the same checks on RC5's and
RC6's layouts in the session's build (run GC2).

.. code-block:: text

   Flat timing: func slow setup worst 48.2 ps, total 0.0 ps
   Flat timing: func slow hold worst 4.1 ps, total 0.0 ps
   Flat timing: func fast hold worst 8.1 ps, total 0.0 ps
   Flat timing: shift slow setup worst 3940.7 ps, total 0.0 ps
   Flat timing: shift fast hold worst 8.4 ps, total 0.0 ps
   Clock insertion: func at the slow corner, 156849 sinks, 485.3 to 576.0 ps
   Clock insertion: 576.0 ps (at most 595), skew 90.7 ps (at most 100)
   Clock insertion: func at the fast corner, 156849 sinks, 322.1 to 389.1 ps
   Clock insertion: 389.1 ps (at most 595), skew 67.1 ps (at most 100)
   PASS  scan_en reaches 159303 endpoints of the top within the budget, worst margin 3574.6 ps
   PASS  scan_en reaches 16860 endpoints of the slice within the budget, worst margin 5497.6 ps
   PLL checks: 18 checks, 0 failed
   scan shift: mpa_top SCAN SHIFT PASS (exit 0)
   scan shift: mpa_slice SCAN SHIFT PASS (exit 0)
   SLVT share: top     6480 of  69069 cells, 9.4% (at most 35%)
   SLVT share: slice   4257 of  57506 cells, 7.4% (at most 35%)
   Clock slew: func typical worst 54.9 ps at u_slice5/u_lookup.u_pending.u_gate.u_cell/GCLK over 193879 pins (limit 60)
   PASS every asynchronous pin is a function of the input ports in test mode (209 nets), with the 9 kept reset and lock gates
   signoff-checks: 0 of 12 failed

The four-state reset simulation, the slice's floorplan and scan check and
the column reset release bench with its three planted faults passed too.
``make census`` on RC5's and RC6's layouts in the session's build counted
57,506 placed cells with 2,293 delay cells in the slice and 69,069 with
4,028 at the top. The flat hold at SS, +4.1 ps from ``out_ready`` into
``u_egress_port.u_skid.count[1]``, is the smallest hold figure of the
release; the top's own sign-off reads the same path at +11.5 ps at SS. The
difference between the two was not analysed.

Hand-off
========

``make handoff`` ran from 17:06 to 17:50. It wrote every view of both
levels and the PLL, read all twelve stand-alone SDC files back against the
sign-off figures (24 figures, setup and hold, each within 1 ps; the widest
gap -0.197 ps, the top's shift setup at FF), and compared all twelve models
with their levels' timing:

.. code-block:: text

   Read-back: mpa_top func ss setup    47.035 ps, sign-off    47.035 ps, gap   0.000 ps  pass
   Read-back: mpa_top func ff hold      8.483 ps, sign-off     8.483 ps, gap   0.000 ps  pass
   Read-back: mpa_slice shift ff hold      8.207 ps, sign-off     8.207 ps, gap   0.000 ps  pass
   Read-back: mpa_top shift ff setup  4353.924 ps, sign-off  4354.121 ps, gap  -0.197 ps  pass
   compare-mpa_slice-func_ss PASS 62 arcs compared, 0 failed; above 50 ps -0.53% (out_credit setup core_clk), at or below 50 ps -0.21 ps (reg_req_valid setup core_clk)
   compare-mpa_top-func_ss PASS 26 arcs compared, 0 failed; above 50 ps -0.38% (ahb_hwdata[0] hold fabric_clk), at or below 50 ps +0.04 ps (ahb_hwrite hold fabric_clk)
   compare-mpa_top-shift_tt PASS 58 arcs compared, 0 failed; above 50 ps +0.36% (out_desc[63] early core_clk), at or below 50 ps -0.08 ps (ahb_hwdata[0] hold fabric_clk)
   handoff: 12 model comparisons, 0 failed
   handoff: build/handoff/mpa_slice/mpa_slice_ss.lib is the view that the top's sign-off run read

The widest model gaps of the twelve are -0.53% above 50 ps (the slice's
functional SS model) and -0.36 ps at or below 50 ps (the slice's functional
TT model).

Verdict
=======

Release 1.2 is signed off at ``ca63636``: both levels pass the sign-off
command under the release bars, all twelve of the project's own checks pass
(clock insertion 576.0 ps and skew 90.7 ps at SS, against 595 and 100), and
every check of the hand-off passes. Two of release 1.1's cell targets stay
missed and stand in ``signoff/pending``: 57,506 placed cells in the slice
against 55,000 and 69,069 at the top against 68,000. The top's hold delay
cells, 4,028, are under half of release 1.0's 13,445.
