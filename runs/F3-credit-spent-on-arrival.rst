=====================================================
F3: an egress credit spent on arrival, 12:40 UTC
=====================================================

After F2 the slice sent three beats in four cycles, 0.75 per cycle, and a
connection of 20-byte FPDUs needs 0.8. Four credits would cover the loop, but
each one is another 576-bit entry in each of the eight egress station FIFOs,
which the top's cell count has no room for.

Cause
=====

The station's credit register is loaded at edge ``t + 2`` for a beat sent at
``t``. The slice counted the credit at ``t + 3`` and could load its output
register again only at ``t + 4``, one edge later than the credit allows.

Fix
===

The packer spends a credit in the cycle that it reaches the slice. When the
counter is empty, a beat that waits for a credit, in the held register or
coming from the group, is sent as soon as the credit input rises. The output
data is loaded either way, so the credit input reaches only the output valid,
the credit counter, its empty flag, the held beat's valid and the stall flag.
Each of them is computed both with and without a credit, and the credit input
selects between the two. The loop is then three cycles, and three credits let
the slice send a beat in every cycle. The plan states that the egress credit
passes a few gates in the slice before its registers.

Result
======

::

  FIGURE connection_bytes_per_cycle 15.89
  [tb 9753250] window: 920 beats, 56640 bytes in 3564 cycles
  Note: [FLOW-040] 46931 cells, 16589 of them registers, area 14911.8

Every testbench run and unit bench passed. With the held beat's valid left
set after a late credit, the small run failed at once (``beat mismatch``, the
beat of the FPDU before sent twice), so the testbench covers the late path.
The window is 0.79 output beats per cycle. What remains against the single
run's 15.92 is the one cycle that a range takes when its last group also
begins an FPDU. Counted from the stream that the generator builds, 7 of the
window's 40 segments end that way, and 40 x 89 groups + 7 = 3,567 cycles
against the 3,564 measured from the window's first to its last input beat.

A first version fed the credit input through the whole send decision. It
placed with the worst path from ``out_credit`` to the packer's stall flag at
-21.3 ps, and the version above was written to shorten it.

.. list-table:: Frozen RTL (``2902b65``) against F3 (``ec60b0f``), synthesis and placement at 4 threads
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - F3
   * - small, 20-byte FPDUs (bytes per cycle, window)
     - 9.99
     - 15.89
   * - single (bytes per cycle, window)
     - 15.92
     - 15.92
   * - workload (bytes per cycle, window)
     - 64.00
     - 64.00
   * - First-beat latency (cycles)
     - 21
     - 21
   * - Synthesized cells, registers
     - 45,446, 16,319
     - 46,931, 16,589
   * - Synthesized area (um², SRAMs included)
     - 14,571.8
     - 14,911.8
   * - Placed standard cells, area (um²)
     - 53,319, 16,403.5
     - 55,410, 16,764.7
   * - Placed WNS, TNS (ps)
     - -44.64, -95.56
     - -59.04, -311.72
   * - Worst placed slack at the delineator, CRC engine, packer (ps)
     - +28.3, +44.7, +6.9
     - +61.8, +13.8, -16.3

The worst placed path of both layouts ends at the marker locator's
``verdict_accept``, which the change does not touch. The packer's worst path
runs from ``out_credit`` through seven gates to ``credits[3]``, 351 ps of the
slice's 400 ps budget at placement, before repair.

Routed
======

Both netlists were then taken through the clock tree, routing and the final
stage with the same scripts and 4 threads (runs F0-R and F3-R). Both route
with no DRC violation. The figures come from the flow's final report, on
extracted parasitics::

  F0-R  worst slack max 45.97   tns max 0.00   hold +6.63
  F3-R  worst slack max 39.89   tns max 0.00   hold +4.13

.. list-table:: Routed, frozen RTL against F3
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - F0-R
     - F3-R
   * - Setup WNS, TNS (ps)
     - +45.97, 0
     - +39.89, 0
   * - Hold WNS (ps)
     - +6.63
     - +4.13
   * - Worst path
     - fold accumulator
     - marker locator ``verdict_accept``
   * - Worst slack at the delineator, CRC engine, packer (ps)
     - +59.1, +103.5, +48.5
     - +93.7, +58.2, +41.5
   * - Standard cells (fill excluded), area (um²)
     - 58,026, 16,849.5
     - 60,093, 17,214.9

The slice closes at 1.0 GHz with 6 ps less margin than the frozen RTL. The CRC
engine's running register lost 45 ps, to the second multiplexer in front of it
and the fanout of the group's word count, and keeps 58 ps.

Coverage and mutants
====================

The sign-off command's coverage and mutant checks passed on the RTL of commit
``ec60b0f`` (run MU6)::

  PASS  coverage     3 of 3 items passed, 178 s
  PASS  mutants      2 of 2 items passed, 494 s

Lines are covered to 99.4% and branches to 98.9%, and no point of the new
logic is left uncovered. 27 of 30 mutants of all modules and 17 of 20 of the
control logic were killed. The survivors are those that MU4 left (12, 16 and
20 of all modules, 99, 103 and 104 of the control logic), which stay open.

Not run
=======

No sign-off check of timing, layout or equivalence and no protocol model. No
reset changed, but the group's second part is a flag without reset, so the
four-state simulation of the top was run on F3's RTL and passed (``FOURSTATE
PASS``, 8,929 samples, no unknown control output). SO5's sign-off figures (+53.5 ps)
come from the sign-off command on a layout with later fixes, so the routed
comparison above is between two runs of this session. The cell counts of the
top are unchanged, since no top RTL changed.
