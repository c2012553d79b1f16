=====================================
RL7: release run of release 1.1
=====================================

RL7 ran ``make signoff RELEASE=1`` (no ``-j``) from a clean clone of commit
``acfa456``, with an empty build folder, from 13:57 to 16:47 on 2026-12-26.
Its sources are release 1.0's with the changes of runs AR1 and HO3: hold
repair only where it misses, delay cells for hold repair alone, the repair
hook on global routes, SRAM clock gates, the slice's ingress hold budget,
the setup ECOs, and the hand-off's comparison of all twelve models. CI ran
from 13:12 to 13:26 on the same commit, beside a first start of the run
(below), and passed 18 of 18 steps.

Both levels' layouts came out byte for byte as RC2's (the final DEF of each
level compared by checksum), so the figures that RC2 recorded in
``runs/signoff.csv`` are this run's too.

Sign-off
========

.. code-block:: text

   signoff run signoff/mpa_slice.toml -j 8 --release  --out build/signoff/mpa_slice
   PASS  slack        48 of 48 items passed, 238 s
   PASS  drc          3 of 3 items passed, 1274 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mpa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/mpa_top.toml -j 8 --release  --out build/signoff/mpa_top
   PASS  slack        48 of 48 items passed, 582 s
   PASS  drc          3 of 3 items passed, 4643 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mpa_top: 31 passed; not applicable: frozen, antenna, faults

The slice's layout and views were built from 13:58 to 14:02, its sign-off
ran from 14:02 to 14:26, the top's synthesis and layout from 14:26 to 14:30
and its sign-off from 14:30 to 15:48, 4,643 s of it in DRC. The slice's
figures equal those that RC2 recorded; the top's IR drop is VDD 0.55% and
VSS 0.77% (AVDD 0.03%), under 1.0's 0.85% and 1.19% with a third less
power, and 26 of its 30 mutants and 17 of its 20 control mutants are
caught, as in 1.0.

A first start of RL7, from a clone of the same commit at 13:12, passed the
slice's sign-off and then stopped at 13:42 in the top's layout when the
machine's disk filled with the trial builds of AR1 (``cannot write the
database: No space left on device``). The trial folders were removed and
RL7 was started again from a fresh clone and an empty build folder at
13:57; the figures here are the second start's.

Own checks
==========

The project's own checks ran from 15:48 to 16:13, three at a time, and all
twelve passed:

.. code-block:: text

   Flat timing: func slow setup worst 30.5 ps, total 0.0 ps
   Flat timing: func fast hold worst 5.8 ps, total 0.0 ps
   Flat timing: shift slow setup worst 3750.7 ps, total 0.0 ps
   Flat timing: shift fast hold worst 5.8 ps, total 0.0 ps
   Clock insertion: 588.7 ps (at most 595), skew 78.5 ps (at most 100)
   Clock insertion: 386.9 ps (at most 595), skew 60.2 ps (at most 100)
   PASS  scan_en reaches 159297 endpoints of the top within the budget, worst margin 3564.0 ps
   PASS  scan_en reaches 16860 endpoints of the slice within the budget, worst margin 5512.5 ps
   PLL checks: 18 checks, 0 failed
   scan shift: mpa_top SCAN SHIFT PASS (exit 0)
   scan shift: mpa_slice SCAN SHIFT PASS (exit 0)
   SLVT share: top     5852 of  68993 cells, 8.5% (at most 35%)
   SLVT share: slice   3747 of  55997 cells, 6.7% (at most 35%)
   Clock slew: func typical worst 54.9 ps at u_slice5/u_lookup.u_pending.u_gate.u_cell/GCLK over 187351 pins (limit 60)
   signoff-checks: 0 of 12 failed

Hand-off
========

``make handoff`` ran from 16:13 and wrote every view of both levels and the
PLL. It read the slice's six stand-alone SDC files back within 1 ps of the
sign-off figures, and then stopped at the top's functional constraints at
SS:

.. code-block:: text

   Read-back: mpa_top func ss setup    16.182 ps, sign-off    10.874 ps, gap   5.308 ps  FAIL
   FAIL  read-back of build/handoff/mpa_top/mpa_top_func_ss.sdc is more than 1.0 ps from the sign-off run
   make: *** [Makefile:51: signoff] Error 2
   EXIT 2

``make -k handoff-check`` then ran the rest on the same build, from 16:48 to
16:55. The other five read-backs of the top passed, and all twelve model
comparisons passed:

.. code-block:: text

   handoff: model comparisons
     compare-mpa_slice-func_ss PASS 62 arcs compared, 0 failed; above 50 ps +0.39% (out_credit setup core_clk), at or below 50 ps -0.57 ps (reg_req_valid setup core_clk)
     compare-mpa_top-shift_ss PASS 59 arcs compared, 0 failed; above 50 ps +0.40% (out_data[0] early core_clk), at or below 50 ps -0.05 ps (ahb_hwdata[31] hold fabric_clk)
   handoff: 12 model comparisons, 0 failed

The top's worst setup path at SS runs from ``scan_in[60]`` to
``u_slice7/scan_in[0]`` (+10.9 ps at sign-off). The top's sign-off reads the
slice's view from the layout flow (``build/flow/mpa_slice/views``), which the
flow writes from its own constraints: the functional ones with ``scan_en``
left free, and the port budgets counted from the register that the flow
takes as the mean clock arrival. The hand-off writes the slice's models from
the stand-alone constraints, with ``scan_en`` held at 0 and the sign-off
command's reference register. The two models differ by 3.7 to 3.8 ps on
``scan_in``'s setup and hold tables (setup -16.6 against -20.4 ps at the
smallest slews), so the read-back on the hand-off's model finds 5.3 ps more
setup than the sign-off on the flow's. In release 1.0 the top's worst setup
path ran from an input port to a top register and did not pass a slice's
model, and the read-back passed.

Correction (run HO4): the reading above of the gap's cause was wrong. The
hand-off's functional and shift models of the slice agree on ``scan_in``,
so the mode's constraints do not part the two models. They part on the
parasitics: the flow writes its views on its own extraction, the hand-off
its models on the sign-off run's, and the flow's extraction gives the
slice's data paths more delay (16 ps more on the path from ``scan_in[0]``).
``runs/HO4-slice-signoff-views.rst`` has the figures and the fix.

Verdict
=======

Release 1.1 is not signed off. Both levels pass the sign-off command under
the release bars and every own check passes, but the hand-off's read-back of
one of the twelve stand-alone SDC files is 5.3 ps off, against 1 ps allowed.
The fix is to write the slice views that the top's sign-off reads exactly as
the hand-off writes the slice's models (or to sign the top off on the
hand-off's models), and then to make the release run again; it was not made
in this session.
