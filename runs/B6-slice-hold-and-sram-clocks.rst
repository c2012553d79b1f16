=================================================
Slice hold repair and SRAM clocks, B6, B7 and SO2
=================================================

B5 repaired hold twice, once after the clock tree and again after global route,
and SO1 found the SRAM clock pins late against their registers. B6 and B7
changed the hooks for both, and SO2 signed off the result. The runs were made
from 01:56 to 02:22, on the working tree of that day before the commit that
carries the clock tree and route hooks. B6's change was tried first in a
scratch build folder and then run through the whole flow.

B6, hold repaired once
======================

In B5 the repair after the tree padded 1,994 hold paths with placement
parasitics, and global route then added 1,824 more. B6 repairs setup only after
the tree (``repair_timing_helper -setup`` in ``flow/hooks/cts_repair.tcl``) and
leaves hold to the repair after global route, on routed parasitics.

Three other tree settings were tried on B4's placement and kept out: a slew
limit of 65 ps (no gain), a skew target of 20 ps (latency 258 to 275 ps and
2,773 hold buffers, which is worse) and sink clusters of 32 (skew 35.9 ps, no
gain).

B7, SRAM clocks at the level of their registers
===============================================

SO1 had the SRAM clock pins 50 to 70 ps after the mean of the registers at SS
and 30 to 40 ps at FF. The buffer that B3 gives each SRAM clock pin was fed like
the nearest leaf buffer. The hook now tries the nets from that leaf upward, four
at most, and keeps the one whose arrival at the SRAM, taken midway between early
and late at the slow corner, comes nearest that of the leaf's registers. The
ingress SRAMs, the hole list and the context are now fed one level above their
leaf and the pending SRAM two, and every arrival lies within -3 to +8 ps of its
target.

.. list-table:: B7 by stage
   :header-rows: 1
   :widths: 24 11 8 12 21 8 16

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells, taps included
   * - Clock tree and setup repair
     - +19.8
     - 0
     -
     -
     -
     - 54,666 before repair
   * - Global route and repair
     - +11.7
     - 0
     - +9.7
     - 17 edges, all with free tracks
     -
     - 57,860
   * - Final, extracted
     - +11.5
     - 0
     - +4.0
     -
     - 0
     - 57,860

The hold buffers of B7 protect 854 SRAM inputs, 950 data inputs, 983 scan
inputs and 186 other pins. The SRAM inputs need about one buffer each because
the SRAMs' view asks 50 ps of hold and the hook adds 25 ps of margin, not
because of skew. This figure is an estimate, since the SRAMs have a typical
view only.

SO2
===

SO2 ran the slack, electrical and clock checks on B7 from 02:01 to 02:20 and
passed every one::

  PASS  electrical   13 of 13 items passed, 302 s
  PASS  slack        48 of 48 items passed, 303 s
        note: paths that touch fakeram7_64x256, fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
  PASS  clocks       10 of 10 items passed, 1017 s
  figures: period_ns=1 setup_slack_ns=0.023621 hold_slack_ns=0.005602

The worst setup paths at SS ran from ``u_lookup.u_marker.next[0]`` to
``u_lookup.u_marker.verdict_accept`` (+23.6 ps), from ``out_credit`` to
``u_packer.credit_empty`` (+24.1 ps) and from ``u_tokens.tokens[1838]`` to
``u_ingress.unread_rows[6]`` (+25.1 ps). The worst hold at FF ran from
``in_data[442]`` to ``u_ingress.beat_data[442]`` (+5.6 ps).

.. list-table:: Before and after
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - B5 and SO1
     - B6
     - B7 and SO2
   * - Hold buffers, tree and global route
     - 1,994 + 1,824
     - 68 + 3,293
     - 2,971
   * - Cells, taps included
     - 58,640
     - 58,184
     - 57,860
   * - Standard cell area (um²)
     - 10,278
     - 10,250
     - 10,227
   * - Setup WNS, flow's final report (ps)
     - +40.7
     - +32.3
     - +11.5
   * - Setup WNS, sign-off SS (ps)
     - +43.4
     -
     - +23.6
   * - Hold WNS, sign-off (ps)
     - +6.5
     -
     - +5.6
   * - Register clock skew (ps)
     - 39.0
     -
     - 29.3
   * - Port register skew (ps)
     - 21.1
     -
     - 13.1

B7's hold buffers are 2,969 delay cells and 2 ``BUFx2`` cells. B6 and B7 had no
DRC violation after the detailed route.

Scan shift
==========

A scratch simulation, which is not a test of the project, shifted B7's netlist
from 02:04 to 02:22. It used Icarus with the kit's cell models, SRAM read data
unknown, ``rst_n`` high, ``scan_en`` high and 4,300 random cycles on
``scan_in[7:0]``. Every chain shifted with no mismatch. Chains 0 to 6 lag 2,039
cycles and do not invert, and chain 7 lags 2,038 cycles and inverts. Tracing
the netlist's structure alone was not enough, because repair swaps the inputs
of the AO22 scan multiplexers and folds some of them into rebuilt logic.

Not checked
===========

B7 lost setup margin in the flow's report (+11.5 ps), which B8 took up. SO2 ran
the slack, electrical and clock checks only. The SRAM arrivals and hold margins
rest on the SRAMs' typical view. The scan shift used the kit's functional cell
models without timing.
