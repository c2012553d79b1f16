==========================================
Slice first route and sign-off, B5 and SO1
==========================================

B5 routed B4's layout of ``mpa_slice``, filled it, wrote its GDS and built its
hand-off views, from 01:34 to 01:37. SO1 then ran the sign-off command's slack,
electrical and clock checks on it, from 01:36 to 01:54, as a partial run with
its own output folder and a copy of ``signoff/mpa_slice.toml`` pointed at B5's
netlist, DEF and GDS. Both ran on the working tree of that day, before the
commit that carries the clock tree and route hooks.

Route
=====

.. list-table:: B5 by stage
   :header-rows: 1
   :widths: 22 11 8 12 18 10 19

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells, taps included
   * - Detailed placement
     - -26.5
     - -41.9
     - -4.1, before repair
     -
     -
     - 53,278
   * - Clock tree and repair
     - +21.1
     - 0
     - +6.7
     -
     -
     - 54,666 and 1,994 hold buffers
   * - Global route and repair
     - +21.2
     - 0
     - +6.7
     - 16 edges, all with free tracks
     -
     - 58,640
   * - Detailed route
     -
     -
     -
     -
     - 0 after 6 iterations
     -
   * - Final, extracted
     - +40.7
     - 0
     - +6.6
     -
     -
     - 58,640

The detailed route started with 5,168 violations and ended with none. The worst
routing tile after global route was at 107%. Repair at global route added 1,824
hold buffers to the 1,994 of the tree. The hold chains stayed short: 1,640
sinks with one buffer, 664 with two, 261 with three and 18 with four or five.
The final layout has 1,388 clock buffers, 262 clock gates, 6,756 buffers and
1,513 inverters from timing repair, 7% SLVT cells, and 10,278 um² of standard
cells (16,902 um² with the SRAMs, 63.6% of the core). The flow's estimate of IR
drop was 19.2 mV on VDD (3.0% of 0.63 V) and 20.2 mV on VSS.

A rebuild from the floorplan gave the same layout (WNS +40.6963 ps, 58,640
cells).

Sign-off
========

SO1 passed every check that it ran. The clock check alone took 18 minutes::

  PASS  electrical   13 of 13 items passed, 327 s
  PASS  slack        48 of 48 items passed, 328 s
        note: paths that touch fakeram7_64x256, fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
  PASS  clocks       10 of 10 items passed, 1074 s
  figures: period_ns=1 setup_slack_ns=0.043447 hold_slack_ns=0.006536

.. list-table:: SO1 worst slack by mode and corner (ns)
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
     - +0.0434
     - +0.0211
     - +0.1365
     - +0.0103
     - +0.1929
     - +0.0065
   * - shift
     - +5.6434
     - +0.0211
     - +5.7365
     - +0.0103
     - +5.7929
     - +0.0065

The mean clock arrival at the registers was 230.8 ps at SS, 173.0 ps at TT and
141.7 ps at FF, with 39.0 ps of skew, 21.1 ps of skew across the port registers
and 39.0 ps of clock slew at the typical corner (limit 60 ps). The worst setup
paths at SS ran from ``rst_n`` to a clock gate's enable (+43.4 ps), from
``u_lookup.forwarded`` to the hole list's block words (+45.9 to +47.5 ps) and
from ``evt_credit`` to ``u_events.credits[1]`` (+50.3 ps). The worst hold at FF
was between scan neighbours, ``u_delineator.out[242]`` to ``out[244]``
(+6.5 ps), which is the margin that repair leaves.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - B4's placement
     - B5 routed (SO1)
   * - Setup WNS at SS (ps)
     - -26.5
     - +43.4
   * - Hold WNS (ps)
     - -4.1, before repair
     - +6.5
   * - DRC violations
     -
     - 0
   * - Cells, taps included
     - 53,278
     - 58,640

Not checked
===========

SO1 ran the slack, electrical and clock checks only. The hold margins at the
SRAM inputs are estimates, because the SRAMs have a typical view only. The hold
buffers added at the tree and again at global route were counted but not yet
reduced, which B6 took up.
