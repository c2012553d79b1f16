===================================
HO3: every timing model compared
===================================

``make handoff`` writes a Liberty model of each level in each mode at SS, TT
and FF, twelve in all, but until this run it compared only the four SS models
with their level's own timing (RL6). The TT and FF models were written and
finished with the adders' arcs (MA1) the same way and handed off unchecked.
HO3 compares all twelve, under the same rule: every sampled arc of the model
must lie within 2% of the figure that the timer gives on the routed netlist
and parasitics, or within 1 ps where that figure is 50 ps or less.

The runs below were made on 2026-12-26 (UTC) on a copy of RL6's build folder
(``make signoff RELEASE=1`` of ``b5fb774``). The branch's sources differ from
``b5fb774`` in documents, the comparison script, ``tools/handoff.mk`` and the
manifest texts only, so RL6's views are those that it builds.

Change
======

Each level, mode and corner now has a comparison target of its own
(``compare-mpa_slice-func_tt`` and so on). ``make handoff-liberty`` runs all
twelve with ``-k``, so that one failure does not hide the others, then lists
each verdict from its log and fails on any failure or missing verdict. Each
comparison first removes its old logs and table, so that an earlier run's
verdict can't be read as this one's. The comparison also ends with a line
that names its widest gap above 50 ps and at or below 50 ps.

Nothing in the comparison had to change for TT and FF. Each session already
reads the corner's cell libraries, the corner's parasitics and the level's
stand-alone constraints of that mode and corner, and at the top the slice's
and the PLL's views of the same corner. The constraints set the 5% global
derates at every corner, and both steps of the comparison apply them. The
three parasitics files of each level are one extraction (their checksums are
equal), so the corners differ in the cell libraries alone.

Results
=======

The eight new comparisons first ran from 10:41 to 10:44, four at a time, and
passed. A whole ``make -j4 FLOW_CORES=1 handoff`` then ran from 10:54 to
10:59 and ended with exit 0. It rewrote the three manifests (the manifest
script had changed), read the twelve stand-alone SDC files back within 1 ps of
the sign-off figures, checked the signed layouts and ran the twelve
comparisons:

.. code-block:: text

   handoff: model comparisons
     compare-mpa_slice-func_ss PASS 62 arcs compared, 0 failed; above 50 ps +0.87% (evt_credit hold core_clk), at or below 50 ps -0.90 ps (reg_req_valid setup core_clk)
     compare-mpa_slice-func_tt PASS 62 arcs compared, 0 failed; above 50 ps +0.55% (evt_credit hold core_clk), at or below 50 ps -0.42 ps (reg_req_valid setup core_clk)
     compare-mpa_slice-func_ff PASS 62 arcs compared, 0 failed; above 50 ps +0.52% (evt_credit hold core_clk), at or below 50 ps -0.23 ps (reg_req_valid setup core_clk)
     ...
     compare-mpa_top-shift_ff PASS 59 arcs compared, 0 failed; above 50 ps -0.47% (core_rst_n setup ref_clk), at or below 50 ps +0.06 ps (ahb_hwdata[31] hold fabric_clk)
   handoff: 12 model comparisons, 0 failed

.. list-table:: Model comparisons on RL6's hand-off
   :header-rows: 1
   :widths: 22 8 26 26 10 8

   * - Model
     - Arcs
     - Widest gap above 50 ps
     - Widest gap at or below 50 ps
     - Not comparable
     - Result
   * - slice, func, SS
     - 62
     - +0.87%, ``evt_credit`` hold
     - -0.90 ps, ``reg_req_valid`` setup
     - 0
     - pass
   * - slice, func, TT
     - 62
     - +0.55%, ``evt_credit`` hold
     - -0.42 ps, ``reg_req_valid`` setup
     - 0
     - pass
   * - slice, func, FF
     - 62
     - +0.52%, ``evt_credit`` hold
     - -0.23 ps, ``reg_req_valid`` setup
     - 0
     - pass
   * - slice, shift, SS
     - 56
     - +0.52%, ``scan_in[0]`` setup
     - +0.09 ps, ``in_data[0]`` setup
     - 0
     - pass
   * - slice, shift, TT
     - 56
     - -0.15%, ``in_data[511]`` hold
     - -0.14 ps, ``scan_in[0]`` hold
     - 0
     - pass
   * - slice, shift, FF
     - 56
     - -0.22%, ``scan_in[0]`` hold
     - +0.10 ps, ``scan_in[0]`` setup
     - 0
     - pass
   * - top, func, SS
     - 26
     - -0.35%, ``ahb_hwrite`` setup
     - -0.12 ps, ``ahb_hwdata[31]`` hold
     - 31
     - pass
   * - top, func, TT
     - 26
     - +0.17%, ``ahb_hsel`` hold
     - -0.27 ps, ``ahb_hwrite`` setup
     - 31
     - pass
   * - top, func, FF
     - 26
     - -0.20%, ``ahb_htrans[1]`` setup
     - -0.12 ps, ``ahb_hwrite`` setup
     - 31
     - pass
   * - top, shift, SS
     - 59
     - -0.47%, ``fabric_rst_n`` setup
     - -0.12 ps, ``ahb_hwdata[31]`` hold
     - 1
     - pass
   * - top, shift, TT
     - 59
     - -0.43%, ``fabric_rst_n`` setup
     - +0.08 ps, ``ahb_hwdata[31]`` hold
     - 1
     - pass
   * - top, shift, FF
     - 59
     - -0.47%, ``core_rst_n`` setup (``ref_clk``)
     - +0.06 ps, ``ahb_hwdata[31]`` hold
     - 1
     - pass

Every arc is timed against ``core_clk`` in the slice and against
``fabric_clk`` at the top unless named. The items not comparable are those
of HO2, alike at every corner. At the top in func mode they are the 21
sampled ports timed against the core clock, which starts inside the block,
and 10 figures of the reset ports ``fabric_rst_n`` and ``ref_rst_n``, whose
crossings the constraints bound by a maximum delay without hold; in shift
mode one such hold figure. The four SS rows equal RL6's logs. No comparison
failed, so no fix was needed. Above 50 ps no TT or FF model has a wider gap
than the SS model of its level and mode, and below 50 ps the widest at TT
and FF is 0.42 ps.

Failing input
=============

The comparison was run once on a bad TT model. In a copy of
``build/handoff/mpa_slice/mpa_slice_func_tt.lib``, the ``cell_rise`` table of
the second of the two clock arcs of ``evt_data[0]``, the one that sets its
late clock-to-output time, was scaled by 1.10. The
copy was put in place of the model with the original's date, so make rebuilt
nothing, and ``make -j4 FLOW_CORES=1 handoff-liberty`` ran all twelve
comparisons (10:49 to 10:53) and ended with exit 2:

.. code-block:: text

     evt_data[0]                  late  core_clk   timer    310.58 ps  model    341.74 ps  gap   31.17 ps (10.03%)  FAIL
   FAIL  the func tt model of mpa_slice differs from its timing
   handoff: compare_model_mpa_slice_func_tt FAILED
     compare-mpa_slice-func_tt FAIL 62 arcs compared, 1 failed; above 50 ps +10.03% (evt_data[0] late core_clk), at or below 50 ps -0.42 ps (reg_req_valid setup core_clk)
   handoff: 12 model comparisons, 1 failed

The other eleven passed. The top's func TT comparison read the same bad model
in its timer step and passed with the same widest gaps as before, because
every top port whose path starts in a slice is timed against the core clock,
which the top's model can't carry (HO2). The model was then put back, its
checksum equal to the original's.

What was not run
================

The views themselves were not rebuilt. The copy of RL6's build lacked three
of the slice flow's input stamps (floorplan, place and route). They were
written by their own make rule from the unchanged sources and dated before
the stage results they guard, and every source file was dated before the
build, so make found every layout, model and flat timing report up to date.
The comparisons are therefore those of RL6's models, not of models written
anew. ``FLOW_CORES=1`` held any layout step that make might have started to
one thread; none started. The manifests name the branch's commit
``0ccb555``, whose sources build the same files.
