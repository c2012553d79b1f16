====================================================
RL4 and RL5: release runs, 21:10 UTC and after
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

   handoff: the sign-off run in /work/rel4/build/signoff/mpa_top did not pass (FAIL)
   make: *** [tools/handoff.mk:161: /work/rel4/build/handoff/mpa_top/mpa_top_ss.spef] Error 1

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

   PASS  read-back of /work/rel5/build/handoff/mpa_top/mpa_top_shift_ff.sdc within 1.0 ps of the sign-off run
     evt_credit                   setup core_clk   timer     83.62 ps  model     69.59 ps  gap  -14.03 ps (-16.78%)  FAIL
   FAIL  the func ss model of mpa_slice differs from its timing
   handoff: compare_model_mpa_slice_func_ss FAILED

Every other sampled arc of that model lay within 1.7%. The model gives
``evt_credit`` a setup of 69.59 ps at the smallest transition, where the
timer on the routed netlist and its parasitics gives 83.62 ps. The cause was
not analysed: an sta session of the slice with the comparison's timer
constraints found no path from ``evt_credit``, so the timer step's figure
was not traced to its endpoint here. The remaining models (the slice's other
five, the top's six) were not compared in RL5; HO2 compared the models of
earlier layouts of both levels within 2%.

Release 1.0 is therefore not signed off, for this item alone: both levels
give SIGNOFF PASS under the release bars and every own check passes on the
release's layouts.
