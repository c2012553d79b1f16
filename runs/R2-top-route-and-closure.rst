=====================================================
R2 to R11: the top routed, and its timing closed
=====================================================

These runs took ``mpa_top`` from its placement on the slice's views to a
routed, filled layout and GDS, between 01:46 and 05:24 UTC. R2 and R3 ran on
the working tree of that time, in their own folders; R5 and later ran from the
committed scripts. The flat figures come from the project's flat timing and
clock-insertion scripts on both levels' final netlists with each slice copy's
parasitics.

The slices' scan pins
=====================

R2 routed with no router violation, but the flow's final report missed setup
by 246 ps and flat timing failed on every slice's first scan flop::

    flat timing func SS: setup -241.6 ps, TNS -8,068 ... FAIL (scan only)

The slices' chain pins stood in the north centre group, 500 to 700 um from the
outer slices, while the top and the slice each keep 40% of the period for
scan ports. R3 moved each slice's 16 chain pins onto the north edge over its
column, and R7 moved the south row's to the south edge. Hold buffers fell from
24,651 to 12,301 with the first move.

The event port
==============

R3 and R5 missed setup on ``evt_data[30]`` by 34 ps in the flow's report, with
two port nets over the 320 ps slew limit. The event merge's output buffers
stood in the 9.9 um centre channel while the pins sat over the slices beside
it. R6 placed the event pins over the centre channel and moved the north
group's port buffers to the top of the channel before repair.

Shift mode and the PLL's pins
=============================

Flat timing in shift mode missed reset removal by 388 ps on 15 endpoints. The
paths run from ref-clock flops to the core's reset pins through one gate into
which synthesis folded each test-mode choice, so the timer could not see that
test mode selects the reset port alone. A proof on the netlist
(``scripts/test_mode_resets.tcl``) shows that with ``test_mode`` high every
asynchronous reset pin depends on input ports alone, and ``shift.sdc`` cuts
those paths with that reason. It fails on a netlist whose test-mode input is
tied low. The PLL's Liberty views gained an arc for ``lock`` and setup checks
on the static control pins, so that no exception matches nothing. A
``set_disable_timing`` on the PLL's reference arc, found in R3, had zeroed
every delay in the timer and was taken out.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - R2
     - R3
     - R6
     - R7
   * - Flow's final setup WNS
     - -246.2 ps
     - -34.3 ps
     - +12.9 ps
     - +5.3 ps
   * - Flow's final hold WNS
     - +14.3 ps
     - +6.3 ps
     - +13.8 ps
     - +0.2 ps
   * - Router violations
     - 0
     - 0
     -
     - 0
   * - Standard cells, taps included
     - 100,140
     - 89,134
     -
     -
   * - Flat func SS setup, hold
     - -241.6, +21.4 ps
     - +1.6, +23.9 ps
     - +17.0, +23.9 ps
     - +5.9, +18.2 ps
   * - Insertion and skew, SS
     - 568.8, 81.6 ps
     - 546.3, 77.3 ps
     -
     -

The partial sign-off on R7 (slack, constrained, clocks, exceptions and sdc)
passed with setup +13.0 ps and hold +0.6 ps. Its electrical check failed on two
ports whose input buffers the timing repair had removed. Two ways of keeping
them (R8, R9) each broke the slew limit on other port nets and were taken out.
R10 and R11 rebuilt from R7's placement with the scripts as they then stood
and missed setup by 127 ps on ``scan_in[22]``: R7 had been built before the
hold false paths on ``lock`` were removed, so the repairs read other
constraints. The clock-slew check of the project, which holds every tree pin
to 60 ps at the typical corner, failed at 70.8 ps on one leaf buffer inside a
slice, behind a clock gate.
