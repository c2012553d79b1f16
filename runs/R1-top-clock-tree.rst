=========================
Top clock tree trials, R1
=========================

R1 built the clock tree of ``mpa_top`` on T5's placement and the slice's placed
abstract, from 01:21 to 01:40, with eight threads. The top's synthesis gave
44,053 cells of its own. The runs were made on the working tree of that day,
before the commit that carries the top's clock tree script
(``flow/mpa_top/clock_tree.tcl``).

Tree
====

The script builds the trunk by hand before the tree builder runs. The PLL's
``clk_out`` drives a root buffer (``BUFx12f``) at the edge of the PLL's halo,
8.3 um north of the pin. From there a trunk runs up through the PLL gap to the
middle of the spine, and on west and east, with a repeater halfway on each side,
to four taps. The taps stand at x = 124.5, 355.2, 604.2 and 835.0 um, each at
the mean of its two slices' clock pins, and each drives a ``BUFx12f`` beside
each of those two pins and the root buffer of its stations' clock net. The top's
own sinks, 1,180 flops and 70 clock gates, go to the nearest tap (46, 704, 456
and 44). By estimate on M5, the taps' outputs switch 264 ps after ``clk_out``.

.. list-table:: Trials
   :header-rows: 1
   :widths: 32 38 30

   * - Trial
     - Result
     - Decision
   * - Stations and gated nets in one call of the tree builder
     - Top registers at 940 to 1,268 ps, the gated flops 200 to 330 ps after
       the ungated ones
     - The builder does not balance a gated net against its parent in the
       same call.
   * - Gated trees first, in a call of their own, then the stations
     - Station trees at 204 to 282 ps with the delay behind each gate, 14 to
       48 ps of skew a column
     - Kept.
   * - The slice's placed abstract, whose clock pin has 1,261 fF and no
       insertion delay
     - Output slew of 1.47 ns at the slices' clock drivers, 26 to 35 delay
       buffers a column, hold -375 ps at ``u_slice4/in_data`` and 14,945 hold
       buffers before repair stopped at its limit
     - A placed abstract cannot set the tree, so the tree waits for the
       routed slice's view.

The routed slice's view has a clock pin of 2.6 fF and gives the slice's
insertion delay, so the top's tree can balance the slices against the stations.

PLL arc exception
=================

A flat check of the clock insertion on a later, routed trial of the top
reported 0.0 ps of insertion and passed. The cause was in the functional
constraints::

  set_disable_timing -from ref_in -to clk_out [get_cells u_pll]

In OpenSTA and in OpenROAD this line left every arc of the design at 0.00 ps,
clock arrivals included, while the flow's own timing reports were not affected.
Without it, the clock created on ``clk_out`` stops ``ref_clk`` there, and the
core registers see ``core_clk`` alone, as a query of each register's clocks
showed. The line was replaced by a comment that says so, and the flat timing
scripts now fail when the core clock reaches a register at 0 ps. The early
sign-off run E1c had already noted that the paths through this arc were not
timed.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - With the exception
     - Without it
   * - Arc delays in OpenSTA and OpenROAD
     - 0.00 ps on every arc
     - as the libraries give them
   * - Clocks at the core registers
     - not measured
     - ``core_clk`` only
   * - Flat insertion check on 0 ps of insertion
     - passed
     - fails

Not checked
===========

The top's route and its sign-off are not recorded here. The trunk's delay is an
estimate from placement. The constraints' other exceptions were held against
paths in T1, but the hold false path from ``u_pll/lock`` still needs a proof or
a testbench assertion.
