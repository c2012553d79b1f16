==============================
Slice setup margin, B8 and SO3
==============================

B7 closed with +11.5 ps of setup slack in the flow's report and +23.6 ps at
sign-off. B8 has setup repair aim 20 ps past the period
(``SETUP_SLACK_MARGIN`` = 20 in ``flow/mpa_slice/config.mk``), as a reserve for
flat timing across the hierarchy. The setting holds for the repairs of the
floorplan and placement stages too, so the whole flow ran again. B8 ran at
about 02:26 and SO3 from 02:27 to 02:46, on the working tree of that day before
the commit that carries the clock tree and route hooks. B8 is the slice's final
layout.

Trial
=====

On B7's placement in a scratch build folder, the margin gave +49.0 ps after
global route (B7 +11.7 ps), +7.3 ps of hold and 57,701 cells (B7 57,860). It
came out with fewer cells as well as more margin, and was adopted.

Route
=====

.. list-table:: B8 by stage
   :header-rows: 1
   :widths: 24 11 8 12 21 8 16

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells, taps included
   * - Detailed placement
     - -44.6
     - -95.6
     - +0.4, before repair
     -
     -
     - 53,319
   * - Clock tree, before repair
     - -175.4
     -
     -
     -
     -
     - 54,737
   * - Global route and repair
     - +36.1
     - 0
     - +7.0
     - 27 edges, all with free tracks
     -
     - 57,879
   * - Detailed route
     -
     -
     -
     -
     - 0 after 6 iterations
     -
   * - Final, extracted
     - +47.8
     - 0
     - +7.0
     -
     - 0
     - 57,879

The final layout has 10,248 um² of standard cells (16,871 um² with the SRAMs,
63.5% of the core). Its hold buffers protect 1,090 scan inputs, 991 data
inputs, 520 SRAM inputs and 336 other pins. The SRAM clocks are fed one level
above their leaf (two for the pending SRAM) and arrive at 210 to 232 ps against
targets of 214 to 234 ps. The chains keep 2,040 cells (2,039 in chain 7), with
148 to 290 clock leaves and 3.8 to 9.1 mm of scan wire a chain. ``scan_en``
drives 17,107 sinks through a port buffer and a tree of 988 buffers and
inverters in 10 levels, with a fanout of 64 at most.

A rebuild from the floorplan with the final scripts, at 02:47, gave the same
``6_final.def``, ``6_final.v`` and chain list (same MD5). The GDS differed only
in its time stamp.

.. figure:: images/slice_routed.png
   :width: 100%

   ``mpa_slice`` routed in B8.

Sign-off
========

SO3 ran the slack, electrical and clock checks on B8 and passed every one::

  PASS  electrical   13 of 13 items passed, 313 s
  PASS  slack        48 of 48 items passed, 314 s
        note: paths that touch fakeram7_64x256, fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
  PASS  clocks       10 of 10 items passed, 1058 s
  figures: period_ns=1 setup_slack_ns=0.055805 hold_slack_ns=0.006813

.. list-table:: SO3 worst slack by mode and corner (ns)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - +0.0558
     - +0.0204
     - +0.1544
     - +0.0125
     - +0.2020
     - +0.0068
   * - shift
     - +5.6621
     - +0.0204
     - +5.7544
     - +0.0125
     - +5.8020
     - +0.0068

The worst setup path at SS runs from ``u_lookup.u_holes.read_data[36]`` to
``u_lookup.u_marker.verdict_accept`` (+55.8 ps). The worst hold is between scan
neighbours at FF, ``u_lookup.u_holes.read_data[7]`` to ``read_data[8]``
(+6.8 ps), and at SS from ``scan_in[1]`` to ``u_ingress.desc_queue[2742]``
(+20.4 ps). The clock slew at the typical corner is 41.7 ps, against a limit of
60 ps.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - B7 and SO2
     - B8 and SO3
   * - Setup WNS, flow's final report (ps)
     - +11.5
     - +47.8
   * - Setup WNS, sign-off SS (ps)
     - +23.6
     - +55.8
   * - Hold WNS, sign-off (ps)
     - +5.6
     - +6.8
   * - Mean register clock arrival, SS (ps)
     - 233.2
     - 219.3
   * - Register clock skew (ps)
     - 29.3
     - 45.2
   * - Port register skew (ps)
     - 13.1
     - 15.7
   * - Cells, taps included
     - 57,860
     - 57,879

Longest paths
=============

The longest paths from a register to an endpoint in B8's final report, at the
slow corner, are below. Most of them start or end in the lookup.

.. list-table::
   :header-rows: 1
   :widths: 56 14 15 15

   * - Path
     - Cells (logic)
     - Delay (ps)
     - Slack (ps)
   * - ``u_lookup.u_holes.read_data[*]`` to ``u_lookup.u_marker.verdict_accept``
     - 28 (24)
     - 885
     - +47.8
   * - ``u_lookup.u_hole_list.state[256]`` to ``u_tokens.tokens[1692]``
     - 26 (22)
     - 864
     - +52.0
   * - ``u_lookup.forwarded`` to ``u_lookup.u_hole_list.block1_words[10]``
     - 28 (22)
     - 868
     - +52.5
   * - ``u_lookup.forwarded`` to ``u_lookup.u_hole_list.end_offset[15]``
     - 25 (20)
     - 868
     - +53.4
   * - ``u_delineator.suffix_valid`` to ``u_delineator.out[226]``
     - 27 (20)
     - 874
     - +55.5
   * - ``u_writeback.u_fold.accumulator[17]`` to ``accumulator[8]``
     - 15 (12)
     - 883
     - +56.8

At B1's placement the first of these had 33 levels and 1,021 ps, before repair
rebuilt it.

Scan shift
==========

The scratch scan shift simulation of B7 was repeated on B8's netlist, and all
eight chains shifted with no mismatch::

  chain 0: length 2039, inverted 0, mismatches 0 of 2261
  ...
  chain 6: length 2039, inverted 0, mismatches 0 of 2261
  chain 7: length 2038, inverted 1, mismatches 0 of 2262

Not checked
===========

SO3 ran the slack, electrical and clock checks only. The DRC, LVS, IR, power,
antenna, equivalence and gate-level checks of the sign-off command were not run
on B8 in these runs. Register clock skew grew from 29.3 to 45.2 ps, which the
clock check still passed. Timing at the SRAMs rests on their typical view, so
the margins there are estimates. The longest paths still have up to 24 logic
levels, more than the 12 to 15 that the RTL aims at, and meet by repair.
