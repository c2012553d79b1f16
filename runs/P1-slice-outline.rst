=====================================
Slice outline and placement, P1 to P7
=====================================

These runs placed ``mpa_slice`` with timing-driven global placement, at the slow
corner with ideal clocks, and checked the result with
``scripts/check_floorplan.tcl``. They ran from 00:31 to 01:16 on the working
tree of that day, before the commit that carries the constraints and the
floorplan, pin, macro and grid scripts. P7 checked that those files, as they
were then committed, run end to end.

P1, the outline from the first synthesis
========================================

P1 took its outline from S0: 10,192 um² of cells and 6,623 um² of SRAMs (by
their LEF) at 56% give a core of 232.524 x 129.06 um. The SRAMs stand as the
plan places them, all against the far edge: the hole list mirrored on the west
edge, the context and the ingress pair with a 30 um channel between them, and
the pending SRAM on the east edge. The 1,304 signal pins lie on the south edge,
alternating between M3 and M5 at a pitch of 0.178 um.

P1 met setup at placement with a worst slack of +41.9 ps, and a trial global
route found no part of the die over 100% (worst tile 107%). Its longest paths
still had 20 to 32 logic levels, against the 12 to 15 that the RTL aims at.

.. list-table:: Worst setup paths of P1
   :header-rows: 1
   :widths: 62 12 14 12

   * - Path
     - Levels
     - Delay (ps)
     - Slack (ps)
   * - ``u_ingress.desc_read[4]`` to the pending SRAM's ``ce_in``
     - 22
     - 873
     - +41.9 (est.)
   * - ``u_lookup.u_hole_list.state[44]`` to ``u_tokens.tokens[1220]``
     - 21
     - 884
     - +56
   * - ``u_lookup.u_marker.next[0]`` to ``u_lookup.u_marker.verdict_accept``
     - 26
     - 867
     - +62
   * - ``u_lookup.u_hole_list.start2[0]`` to ``u_tokens.tokens[*]``
     - 28 to 32
     - about 870
     - +66 to +79

P1 also showed the SRAMs snapped 0.04 um above the top edge of the core.

P3, the outline derived again
=============================

The clock gates of S1 took the slice's cells from 10,192 to 8,265 um², so P3
derived the outline again at 56%: a core of 218.7 x 121.5 um (4,050 sites by
450 rows) and a die of 220.86 x 123.66 um. The control channels beside the
hole-list and pending SRAMs shrank from 42.9 to 36.0 um, and the top's die
followed at 951.696 x 314.82 um.

P3 met setup with +41.8 ps. Its hold misses before repair, down to -20.3 ps,
were at registers behind input ports (``u_ingress.beat_data`` and
``u_ingress.desc``, about -17 ps) and at SRAM data inputs, both left to hold
repair after the clock tree. The trial route found its worst tile at 136%, with
no part of the die over 100%.

The floorplan check was seen to fail once on a bad input. In a copy of P1's DEF
the pending SRAM was turned to R270, and the check failed three items and
exited with 1::

  FAIL  u_lookup.u_pending.u_macro in R270 (R0 or MY)
  FAIL  u_lookup.u_pending.u_macro against the far edge (top 62.85, core 130.14)
  FAIL  u_lookup.u_pending.u_macro on the east edge, pins inward (R270)
  ...
  35 checks, 3 failed

P4 to P7, later RTL
===================

P4 to P7 kept P3's outline and placed each newer netlist. P6 used constraints
without the SRAMs' early cell-check derate, as E1 found. Every run passed the 35
floorplan checks.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure
     - P1
     - P3
     - P4
     - P5
     - P6
     - P7
   * - Core (um)
     - 232.5 x 129.1
     - 218.7 x 121.5
     - 218.7 x 121.5
     - 218.7 x 121.5
     - 218.7 x 121.5
     - 218.7 x 121.5
   * - Synthesized cells
     - 
     - 
     - 43,176
     - 43,916
     - 44,533
     - 45,446
   * - Placed logic cells
     - 77,747
     - 49,643
     - 47,115
     -
     - 48,785
     -
   * - Utilization
     - 57.8%
     - 57.2%
     - 55.2%
     - 55.4%
     - 56.4%
     - 56.5%
   * - Setup WNS (ps)
     - +41.9 (est.)
     - +41.8
     - +43.8
     - +63.5
     - +59.1
     - +67.4
   * - Hold WNS before repair (ps)
     - -6.75 (est.)
     - -20.3 (est.)
     - -5.1
     - -20.2
     - -20.7
     - -18.5
   * - Worst routing tile
     - 107%
     - 136%
     - 124%
     - 125%
     - 115%
     - 123%

The share of SLVT cells stayed between 2.6% and 3.7%. In P4 and P6 the worst
paths ran in the lookup, from ``u_lookup.forwarded`` or the hole-list read data
to the hole list's block words and to ``u_lookup.u_marker.verdict_accept``,
with 28 and 29 levels.

.. figure:: images/slice_placed.png
   :width: 100%

   ``mpa_slice`` after detailed placement in P7, with the five SRAMs along the
   north edge and the pins on the south edge.

Not checked
===========

Hold was not repaired in these runs and the clocks were ideal. Congestion comes
from a trial global route only. Paths of 20 to 32 levels remained at placement
and were left to the RTL. Scan was not in the netlist yet, so the floorplan
check left its scan items open.
