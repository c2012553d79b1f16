===================================================
R12 to R15: the top's grid, port buffers, hand-off
===================================================

These runs rebuilt ``mpa_top`` from synthesis with the committed scripts and
the slice's final views, between 05:36 and 06:17 UTC. R14 is the hand-off in
``build/mpa_top/final``, and the scripts of commit ``1dda824`` rebuild it.

Supply grid
===========

A partial run on the grid of TS1's fixes read a drop of 2.07% on VDD and 2.31%
on VSS, worst inside ``u_slice0``, against the top's 2.0%. The M8 and M9
straps were 1.6 um every 20 um, and a 14 um VSS bump covered one strap. R12
widened both to 2.0 um, the widest that M8 allows, every 10 um on M8 and every
7 um on M9 for each net, so that every bump covers two straps of its net. The
PLL's AVDD and AVSS bump points fell on the macro's own pin straps, which the
checker does not count as wire; a script now lays an M9 strap of each supply
over the PLL's pin straps after the grid.

Port buffers and scan pins
==========================

R11 had missed setup by 127 ps on ``scan_in[22]``: its pin stood over slice 2,
the nearest site for its first buffer was at the centre channel 112 um away,
and the port drove 60 fF along the 1 um strip above the slice. R12 placed the
north slices' chain pins over the gaps beside them. Timing repair also removed
the input buffers of a few ports; a script now puts a buffer back on any port
left wired straight to logic after the routing repair, and fails if one is
left. R13 moved every port buffer of a pin over a slice into the spine and
missed setup by 18 ps inside the event merge, so R14 does so only for pins
more than 20 um from a gap.

Lines from R14's partial sign-off::

    slack 48/48 PASS: setup func SS +10.0 ps ... hold ... FF +3.9
    electrical 7/13 FAIL, slew only: func and shift SS 10 pins over
    (worst rebuffer25983/A 542 ps ... limit 320)
    ir 4/4 PASS: VDD 0.83% (5.83 mV at u_slice6), VSS 1.16% (8.15 mV at
    u_slice0), AVDD 0.031%, AVSS 0.048%

.. list-table:: Before and after
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - R11
     - R14
     - R15 (trial)
   * - Flow's final setup WNS
     - -127.4 ps
     - +3.1 ps
     - +1.0 ps
   * - Slew misses in the flow's report
     - 5
     - 19
     - 0
   * - Sign-off setup, hold
     -
     - +10.0 ps, +3.9 ps
     - not run
   * - IR drop, VDD and VSS
     - 2.07%, 2.31% (grid before R12)
     - 0.83%, 1.16%
     - not run
   * - Flat insertion, skew (SS)
     -
     - 577.8 ps, 92.2 ps
     - not run

The slew misses of R14 sit on the far AHB write-data ports, whose rebuffered
nets run along the strip above slice 2 beside the centre channel: the north
group of 153 pins spans the centre by 45 um either side and sends about 68
nets along each channel edge. R15 spread the group over 20 um either side and
removed every slew miss in the flow's report, with setup +1.0 ps, but it was
not signed off and ``pins.tcl`` still spreads the group as R14 does. Clock
insertion at FF and the SLVT share were not rerun on R14.
