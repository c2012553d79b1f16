===============================================
TS1: whole sign-off of the top on R5, 04:35 UTC
===============================================

The sign-off command ran whole on ``mpa_top`` with a copy of its configuration
that pointed at a snapshot of R5's routed layout and the slice's final views,
with six cores, from 04:35 to 06:09 UTC. The slice's passing run (SO4) stood
for the ``levels`` check. The run decided the last fixes of the top, most of
which were made while it ran and have been checked since by partial runs on
later layouts, not by a whole run.

Lines from the run's log::

    PASS  bench        15 of 15 items passed, 667 s
    PASS  gatesim      22 of 22 items passed, 1394 s
    PASS  mutants      2 of 2 items passed, 2445 s
    FAIL  drc          3 of 5 items passed, 5606 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL mpa_top (not signed off): 20 passed; failed: structure,
    crossings, macros, grid, ir, drc, slack, electrical, exceptions, record

.. list-table:: Failures of TS1 and what followed
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - Failure
     - Fix since
   * - structure
     - ``scan_out[3:0]`` constant, 25 inputs unread (``ahb_haddr[31:12]``
       and others)
     - listed with their reasons; the top's own chains are still missing
   * - crossings
     - 753 crossings unlisted in func, 123 in shift
     - every crossing listed with its scheme; passes on the snapshot
   * - macros, grid, ir
     - no bump sources; the PLL's AVDD and AVSS straps not joined
     - bump plan and joined PLL straps; see the README for the last figures
   * - drc
     - 1,681 markers of the M6 maximum width and 114,295 of the V6 spacing,
       all in the top's own grid at the M6 to M7 connections
     - open
   * - slack
     - setup -12.5 ps, ``evt_ready`` into the event merge, 8 endpoints
     - event pins over the centre channel (R6); +13.0 ps on R7
   * - electrical
     - slew on the inverted ``test_mode`` net and a ``rebuffer`` net up to
       443 ps against 320 ps; 10 ports with no buffer
     - constant nets repaired (R7); two ports without a buffer remained on R7
   * - exceptions
     - 8 exceptions matched no path, 5 had no reason
     - the PLL's views carry arcs, the shift-mode reset path is proved; passes
       on R7
   * - record
     - no row for ``mpa_top`` in ``runs/signoff.csv``
     - needs a passing whole run

.. list-table:: Figures of TS1
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cells of the top's own, synthesized
     - 44,448
   * - Cells of both levels, placed
     - 407,827
   * - Power on the workload, both levels
     - 270.0 mW (estimate, typical SRAM views)
   * - Coverage
     - 98.8% of lines, 98.6% of branches
   * - Mutants
     - 26 of 30, 17 of 20
