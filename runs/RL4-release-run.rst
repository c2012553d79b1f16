====================================================
RL4 to RL6: release runs, 21:10 UTC and after
====================================================

RL4
===

RL4 ran ``make signoff RELEASE=1`` (no ``-j``) from a clean clone of commit
``18dd523``, with an empty build folder, from 21:10 to 22:56. It rebuilt both
levels and ran the sign-off command with the release bars on each. The slice
gave SIGNOFF PASS. The top failed one item of one check, and make stopped
there, before the project's own checks and the hand-off:

.. code-block:: text

   SIGNOFF PASS mpa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  record       18 of 19 items passed, 0 s
   SIGNOFF FAIL mpa_top (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, faults

The failed item is ``excepted_endpoints``: the top's exceptions covered
3,317 endpoints, against 3,319 recorded in CR1. The record allows no
difference in what the exceptions cover. CR1 had recorded the figure on
RL3's layout, whose netlist was synthesized before the constraints changed;
the top's synthesis reads the functional constraints, and RL4's netlist has
43,987 cells against RL3's 43,999. Every other recorded figure lay within
its bound.

Fix: the top's exception, endpoint and slack figures were recorded again
with ``--only exceptions,constrained,slack --record`` on RL4's own layout
(22:57 to 23:19, commit ``7b98eb9``), and the release run was started again
from a clean clone (RL5). The slice's figures equal those recorded in CL7,
since RL4 rebuilt the slice byte for byte (the same placed cell count, area,
wire length, power and slack).

Figures of RL4
--------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``mpa_slice``
     - ``mpa_top``
   * - Verdict (release bars)
     - SIGNOFF PASS, 29 checks
     - FAIL on the record only, 30 checks passed
   * - Setup, worst over modes at SS
     - +28.4 ps
     - +8.2 ps, ``in_data[127]`` to ``u_ingress_port.head_beat[127]``
   * - Hold, worst over modes and corners
     - +7.8 ps
     - +10.1 ps at FF, a scan hop in ``g_column[0].u_egress_station``
   * - Static IR drop
     - VDD 0.20%, VSS 0.23%
     - VDD 0.85%, VSS 1.19%, AVDD 0.03%, AVSS 0.05%
   * - Placed cells
     - 58,757
     - 78,028 (synthesis 43,987)
   * - Die area
     - 27,312 um²
     - 299,613 um²
   * - Power at TT
     - 31.76 mW
     - 276.9 mW with the eight slices
   * - Coverage, mutants
     - 99.4% lines, 98.9% branches; 27 of 30, 17 of 20
     - 98.9% lines, 98.7% branches; 26 of 30, 17 of 20

The top's worst setup path, +8.2 ps, is an ingress input with 400 ps
outside: the flow's hold repair put six hold buffers (330 ps) on it, against
12 ps of extra input hold that the flow asks for. RL3's worst setup was
+36.3 ps. The top's flow is not repeatable from run to run (RL1's record),
and this is the spread seen.

Own checks on RL4's layouts
---------------------------

The project's own checks ran on RL4's layouts after its sign-off,
``make signoff-checks CHECK_JOBS=2 FLOW_CORES=4`` from 22:58 to 23:52, beside
the record run and RL5's first hour. All twelve passed:

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Check
     - Result
     - Figures
   * - fourstate
     - pass
     - 8,929 samples, 0 errors
   * - scan-shift (slice)
     - pass
     - 8 chains
   * - scan-shift-top
     - pass
     - 68 chains, the longest 6,087 flops
   * - check-slice
     - pass
     -
   * - flat-timing-top
     - pass
     - func: setup +17.5 ps (SS), hold +8.3 ps (FF); shift: setup
       +3,818.3 ps (SS), hold +8.3 ps (FF)
   * - scan-enable-timing
     - pass
     - worst margin 3,427.3 ps at the top (159,257 endpoints), 5,498.5 ps in
       the slice
   * - clock-insertion-top
     - pass
     - 587.7 ps, skew 83.0 ps (SS); 379.8 ps, skew 57.7 ps (FF)
   * - pll-checks-top
     - pass
     - 18 checks at each corner
   * - slvt-share-top
     - pass
     - top 7.5%, slice 8.7%; clock slew 55.0 ps at TT (limit 60)
   * - test-mode-resets-top
     - pass
     - synthesized and final netlists, 13 kept gates
   * - column-release
     - pass
     - three seeds
   * - column-release-faults
     - pass
     - each of the three faults caught

Hand-off from RL4's layouts
---------------------------

``make handoff`` (23:57 to 00:10) built the slice's folder and the PLL's
(``core_pll/MANIFEST`` lists 4 files), then refused the top's, as it is meant
to, because the top's sign-off run had not passed:

.. code-block:: text

   handoff: the sign-off run in build/signoff/mpa_top did not pass (FAIL)
   make: *** [tools/handoff.mk:161: build/handoff/mpa_top/mpa_top_ss.spef] Error 1

RL5
===

RL5 ran ``make signoff RELEASE=1`` (no ``-j``) from a clean clone of commit
``7b98eb9``, with an empty build folder, from 23:21 on 2026-12-25. Both
levels' layouts came out byte for byte as RL4's (the final DEF of each level
and the top's SPEF compared by checksum), so the top's flow repeated exactly
this time, and the figures of RL4 above are RL5's too.

.. code-block:: text

   signoff run signoff/mpa_slice.toml -j 8 --release  --out build/signoff/mpa_slice
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mpa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/mpa_top.toml -j 8 --release  --out build/signoff/mpa_top
   PASS  slack        48 of 48 items passed, 296 s
   PASS  drc          3 of 3 items passed, 4338 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mpa_top: 31 passed; not applicable: frozen, antenna, faults

The slice's sign-off ended at 23:45 and the top's at 01:01; the top's DRC
group (4,338 s) set the length of the top's run.

The project's own checks then ran on RL5's layouts, three at a time, from
01:01 to 01:36, and all twelve passed (``signoff-checks: 0 of 12 failed``)
with the figures of RL4's table above, the layouts being the same:

.. code-block:: text

   Flat timing: func slow setup worst 17.5 ps, total 0.0 ps
   Flat timing: func fast hold worst 8.3 ps, total 0.0 ps
   Flat timing: shift slow setup worst 3818.3 ps, total 0.0 ps
   Flat timing: shift fast hold worst 8.3 ps, total 0.0 ps
   Clock insertion: 587.7 ps (at most 595), skew 83.0 ps (at most 100)
   Clock slew: func typical worst 55.0 ps at clkbuf_3_5__f__029645_/A over 187463 pins (limit 60)
   PASS  scan_en reaches 159257 endpoints of the top within the budget, worst margin 3427.3 ps
   PLL checks: 18 checks, 0 failed
   scan shift: mpa_top SCAN SHIFT PASS (exit 0)
   signoff-checks: 0 of 12 failed

Hold below +5 ps: none. The thinnest hold is the top alone's +10.1 ps at FF
(a scan hop in ``g_column[0].u_egress_station``) and, flat, +8.3 ps at FF
from ``u_slice0/u_packer.held_data[449]`` into the scan input of
``held_data[405]``, a chain hop inside the slice, which the scan flop checks
in both modes. The top's thinnest setup, +8.2 ps at SS, is the ingress input
``in_data[127]`` into ``u_ingress_port.head_beat[127]``, where hold repair
put six hold buffers (330 ps) on the path; flat, the same path has +17.5 ps.

``make handoff``, the last step of ``make signoff``, ran from 01:36 to 02:04.
It built the folders of both levels and the PLL (the top's ``MANIFEST``
lists 26 files), ran flat timing again for the hand-off's reports, and read
each of the twelve stand-alone SDC files back within 1 ps of the sign-off
figures. The first Liberty model comparison then failed, and make stopped
(``make exit 2``, 163 minutes after the start):

.. code-block:: text

   PASS  read-back of build/handoff/mpa_top/mpa_top_shift_ff.sdc within 1.0 ps of the sign-off run
     evt_credit                   setup core_clk   timer     83.62 ps  model     69.59 ps  gap  -14.03 ps (-16.78%)  FAIL
   FAIL  the func ss model of mpa_slice differs from its timing
   handoff: compare_model_mpa_slice_func_ss FAILED

Every other sampled arc of that model lay within 1.7%. The model gives
``evt_credit`` a setup of 69.59 ps at the smallest transition, where the
timer on the routed netlist and its parasitics gives 83.62 ps. The cause was
not analysed in RL5: an sta session of the slice with the comparison's timer
constraints found no path from ``evt_credit``, so the timer step's figure
was not traced to its endpoint here (MA1 later traced it through a full
adder's CON-to-SN arc, which the model writer leaves out). The comparison
covers each level's SS models, one a mode, so three comparisons were left:
the slice's shift model and the top's two. They were not run in RL5; MA1
ran them on RL5's hand-off files, and they passed.

Release 1.0 is therefore not signed off, for this item alone: both levels
give SIGNOFF PASS under the release bars and every own check passes on the
release's layouts.

RL6
===

RL6 ran ``make signoff RELEASE=1`` (no ``-j``) from a clean clone of commit
``b5fb774``, with an empty build folder, from 03:08 to 06:05 on 2026-12-26.
Its sources differ from RL5's in the timing models alone: each written model
is finished with the adders' CON-to-SN arcs that the writer leaves out, and
the top's synthesis and layout read the slice's models as written (run MA1).
CI ran beside it from 03:08 to 03:21, and the record runs RC1 from 05:00 to
05:13.

Both levels' layouts came out byte for byte as RL5's (the final DEF and
netlist of each level, the top's synthesized netlist and the flow's SPEF,
compared by checksum), and every figure of both sign-off reports equals
RL5's but the simulator's run time:

.. code-block:: text

   signoff run signoff/mpa_slice.toml -j 8 --release  --out build/signoff/mpa_slice
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mpa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/mpa_top.toml -j 8 --release  --out build/signoff/mpa_top
   PASS  slack        48 of 48 items passed, 297 s
   PASS  drc          3 of 3 items passed, 4170 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mpa_top: 31 passed; not applicable: frozen, antenna, faults

The slice's sign-off ran from 03:13 to 03:37 and the top's from 03:41 to
04:50. The top's sign-off read the finished slice views; at the top the
paths into the slices' ``evt_credit`` keep over 200 ps of setup with them
(MA1), and its figures equal RL5's.

The project's own checks ran from 04:50 to 05:24, three at a time, and all
twelve passed, each log equal to RL5's but for paths and times:

.. code-block:: text

   Flat timing: func slow setup worst 17.5 ps, total 0.0 ps
   Flat timing: func fast hold worst 8.3 ps, total 0.0 ps
   Flat timing: shift slow setup worst 3818.3 ps, total 0.0 ps
   Flat timing: shift fast hold worst 8.3 ps, total 0.0 ps
   Clock insertion: 587.7 ps (at most 595), skew 83.0 ps (at most 100)
   PASS  scan_en reaches 159257 endpoints of the top within the budget, worst margin 3427.3 ps
   PLL checks: 18 checks, 0 failed
   scan shift: mpa_top SCAN SHIFT PASS (exit 0)
   SLVT share: top     5860 of  78028 cells, 7.5% (at most 35%)
   signoff-checks: 0 of 12 failed

``make handoff`` ran from 05:24 to 06:05. Each of the twelve models was
written and then finished; the slice's three functional models moved on
``evt_credit`` alone, and no other model moved. Every stand-alone SDC read
back within 1 ps, and all four model comparisons passed, 203 arcs in all:

.. code-block:: text

   Model arcs: 4 figures differ, table build/handoff/work/model_arcs_mpa_slice_func_ss.txt
   Model arcs: 0 figures differ, table build/handoff/work/model_arcs_mpa_slice_shift_ss.txt
   Model arcs: 0 figures differ, table build/handoff/work/model_arcs_mpa_top_func_ss.txt
   PASS  read-back of build/handoff/mpa_top/mpa_top_shift_ff.sdc within 1.0 ps of the sign-off run
   Liberty comparison: 62 arcs compared, 0 failed, 0 figures and 0 ports not comparable, 0 ports without a path
   PASS  the func ss model of mpa_slice within 2% of its timing, with 0 items not comparable
   Liberty comparison: 56 arcs compared, 0 failed, 0 figures and 0 ports not comparable, 3 ports without a path
   PASS  the shift ss model of mpa_slice within 2% of its timing, with 0 items not comparable
   Liberty comparison: 26 arcs compared, 0 failed, 10 figures and 21 ports not comparable, 2 ports without a path
   PASS  the func ss model of mpa_top within 2% of its timing, with 31 items not comparable
   Liberty comparison: 59 arcs compared, 0 failed, 1 figures and 0 ports not comparable, 9 ports without a path
   PASS  the shift ss model of mpa_top within 2% of its timing, with 1 items not comparable

The widest gap above 50 ps was ``evt_credit``'s hold, +0.88 ps (0.87%);
below 50 ps, where 1 ps is allowed, ``reg_req_valid``'s setup, -0.90 ps.
The comparison's failure on a bad input stands from RL5 and MA1, where it
failed on the written model. ``make`` ended with exit 0, 177 minutes after
the start.

Release 1.0 is signed off at ``b5fb774``: both levels give SIGNOFF PASS
under the release bars, every own check passes on the release's layouts,
and the hand-off's read-back and model comparisons pass.

Record on the release's layouts (RC1)
-------------------------------------

The sign-off command writes no record in a release run. ``runs/signoff.csv``
held the top's size, area, wire length and power from CL7, on an earlier
top layout. From 05:00 to 05:13 the size, routing, power and placement
groups ran with ``--record`` on a build whose top DEF, netlist and SPEF
equal RL5's and RL6's byte for byte, with the finished slice views, and
wrote:

.. code-block:: text

   figures: synth_cells=43987 wire_length_um=1.8154e+06 power_mw=276.92
   figures: die_area_um2=2.9961e+05 core_area_um2=2.9688e+05 cell_area_um2=14089

Every figure of the file now comes from a layout that RL6 rebuilt byte for
byte: the slice's from CL7, the top's exceptions, endpoints and slack from
RL4, and the rest of the top's from RC1. RL6 itself compared against the
file as it stood before RC1 and passed; its figures equal those that RC1
wrote.

