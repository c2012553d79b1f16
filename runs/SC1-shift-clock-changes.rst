=================================================
SC1: shift-mode clock changes on chain 3, timed
=================================================

Chain 3 of the top runs from core clock registers to the fabric clock's,
then to the reference clock's and back to the core clock's, with a lockup
latch at each change of clock: ``scan_lockup3_0`` (core to fabric),
``scan_lockup3_1`` (fabric to reference) and ``scan_lockup3_2`` (reference to
core). The shift constraints kept ``fabric_clk`` asynchronous to ``ref_clk``
and ``core_clk``, with a maximum delay of one shift period and a hold false
path in each direction. With ``scan_en`` at 1 the functional paths between
these clocks end at the scan multiplexers, so those lines mainly took the
clock checks off the hops out of ``scan_lockup3_0`` and ``scan_lockup3_1``,
which kept a 10 ns path delay and no hold check.

Constraints
===========

Shift mode now times its clocks as one synchronous clock of 10 ns.
``fabric_clk`` and ``ref_clk`` are defined on their ports in phase, as the
interface asks of the tester, and ``core_clk`` is still ``ref_clk`` through
the PLL bypass. The four exceptions between the fabric clock and the other
two are gone. Timed this way, the first sign-off run on the routed top
(``--only timing``, build/so-shift) failed shift-mode hold and removal at
every corner on two groups of non-scan paths that the old lines had covered:

* ``fabric_rst_n`` into the clears of the core side of the register
  crossings (8 endpoints, removal -420.1 ps at SS and -303.2 ps at FF). The
  fabric reset is timed from the fabric clock's mean arrival, about 0.6 ns
  ahead of the core clock's. The reset ports are held while the chains shift
  and change only with the shift clocks stopped, which the interface now
  states, so the removal check of this port into the core clock is cut and
  its recovery check stays.
* D of the 36 core-side payload scan flops ``u_reg_block.u_core_dest.issue_payload``
  from the fabric payload registers (hold -540.8 ps at SS and -365.2 ps at
  FF). With SE at 1 these flops take SI, but the kit's scan flop views keep
  an unconditional hold check on D. Only that hold check, from the fabric
  clock into those D pins, is cut, so no scan path (which enters on SI) is
  covered.

The bound on the PLL's lock stays as it was. The runs below were made on the
routed top of TS3 with that layout's shift constraints, which still held the
false path from the PLL controller's core enable that RK1 takes out. The
constraints now carry both changes, which have not been timed together.

The slice's shift constraints hold one clock and no false path, maximum
delay, multicycle path or clock group, so none of them can hide a scan path.
Their only case analysis holds ``scan_en`` at 1, which is the mode itself.

.. list-table:: Shift-mode exceptions between the clocks
   :header-rows: 1
   :widths: 64 18 18

   * - Exception
     - Before
     - After
   * - maximum delay 10 ns, fabric to core and reference
     - yes
     - removed
   * - hold false path, fabric to core and reference
     - yes
     - removed
   * - maximum delay 10 ns, core and reference to fabric
     - yes
     - removed
   * - hold false path, core and reference to fabric
     - yes
     - removed
   * - hold false path, ``fabric_rst_n`` to the core clock
     - no
     - added
   * - hold false path, fabric clock to D of ``u_core_dest.issue_payload``
     - no
     - added

Clock gates in the flat checks
==============================

Flat timing in shift mode had counted 180,640 unconstrained endpoints and
passed. Every register behind a clock gate was among them: the kit's clock
gates condition the falling arc from CLK to GCLK on the enable, and with SE
held at 1 the timer also dropped the rising arc, so those registers saw only
the falling edge of their clock (at a gate in column 3, CLK rose at 614.9 ps
and GCLK had no rising arrival). The hop into ``scan_lockup3_0`` and the hop
out of ``scan_lockup3_2`` were therefore not timed in the project's flat
runs. The sign-off command times the gated registers (TS3 reported the hop
into ``scan_lockup3_0`` as its worst shift setup, 4708.6 ps at SS). The flat checks now read
copies of the sequential libraries without that condition, made by
``scripts/clock_gate_arcs.awk`` under the build folder, and flat timing
fails on any unconstrained endpoint.

Flat timing also lists the setup and hold slack of each latch's in hop (into
D) and out hop (through Q) in shift mode, and fails a hop that has no check
or only a path delay. On the old constraints that part failed with 8
missing or path-delay checks, so it is seen to catch what the exceptions
hid.

Hop slack
=========

Before is the old constraints with the kit's libraries, after is the new
constraints with the clock gate copies. Before is from sta on the top's final
netlist and parasitics with the slices' timing views. After is from
``make flat-timing-top FLAT_TIMING_MODES=shift``, both levels flat. The hops
lie wholly in the top, and sta on the top alone gave the same figures at SS
and FF. A dash is a check that the timer did not make.

.. list-table:: Lockup hops, slack in ps
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Hop
     - SS setup before
     - SS hold before
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``scan_lockup3_0`` in (core)
     - --
     - --
     - 4698.1
     - 159.4
     - 4832.1
     - 72.2
   * - ``scan_lockup3_0`` out (to fabric)
     - 9493.2 (path delay)
     - --
     - 3789.6
     - 5927.1
     - 4311.6
     - 5524.4
   * - ``scan_lockup3_1`` in (fabric)
     - 4745.5
     - 184.9
     - 4745.5
     - 184.9
     - 4855.5
     - 89.4
   * - ``scan_lockup3_1`` out (to reference)
     - 9637.7 (path delay)
     - --
     - 4600.1
     - 5251.8
     - 4784.4
     - 5118.3
   * - ``scan_lockup3_2`` in (reference)
     - 4869.3
     - 81.4
     - 4869.3
     - 81.4
     - 4921.3
     - 30.1
   * - ``scan_lockup3_2`` out (to core)
     - --
     - --
     - 5092.8
     - 4671.0
     - 5092.4
     - 4762.1

The worst hop is ``scan_lockup3_0`` out for setup (3789.6 ps at SS) and
``scan_lockup3_2`` in for hold (30.1 ps at FF). Each out hop has about half a
shift period of hold, as a lockup latch gives: it opens on the falling edge
of its own clock and the next run captures on the following rising edge. No
hop fails hold, so the layout needs no hold repair for these constraints.

Flat timing and sign-off
========================

::

  Flat timing: 0 unconstrained endpoints
  Flat timing: shift slow setup worst 3789.6 ps, total 0.0 ps
  Flat timing: shift slow hold worst 25.3 ps, total 0.0 ps
  PASS  flat timing in shift mode at the slow corner
  Flat timing: 0 unconstrained endpoints
  Flat timing: shift fast setup worst 4311.6 ps, total 0.0 ps
  Flat timing: shift fast hold worst 6.9 ps, total 0.0 ps
  PASS  flat timing in shift mode at the fast corner

.. list-table:: Shift mode on the routed top, before and after
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Before (R22 flat run)
     - After (SC1)
   * - Flat unconstrained endpoints
     - 180,640
     - 0
   * - Flat setup worst, SS
     - 4745.5 ps
     - 3789.6 ps
   * - Flat hold worst, SS
     - 36.9 ps
     - 25.3 ps
   * - Flat hold worst, FF
     - 12.4 ps
     - 6.9 ps
   * - Lockup hops timed for setup and hold
     - 2 of 6
     - 6 of 6
   * - Sign-off worst setup in shift, SS
     - 4708.6 ps (TS3)
     - 3791.4 ps
   * - Sign-off exceptions
     - 24 (TS3)
     - 22

The flat figures of after are lower because the registers behind clock gates
are now timed. Flat timing in functional mode with the clock gate copies
(``FLAT_TIMING_MODES=func``) gives the figures of R22 again: setup 30.2 ps at
SS, hold 6.9 ps at FF and no unconstrained endpoint. ``signoff run signoff/mpa_top.toml --only timing`` on the
routed top with these constraints passes its slack (48 of 48 items),
constrained, exceptions, sdc, clocks, electrical, parasitics and corners
checks. Its worst shift-mode setup is the hop out of ``scan_lockup3_0``
(3791.4 ps at SS, 4301.2 ps at FF), and its shift-mode hold (27.9 ps at SS,
10.2 ps at FF) and removal (97.1 ps at SS, 37.7 ps at FF) are as in TS3, on
paths outside the hops.

What failed or went unchecked
=============================

* The two new exceptions rest on the interface's rule that the reset ports
  change only with the shift clocks stopped, and on SE at 1 deselecting D of
  the payload scan flops. No testbench assertion checks the tester's side of
  the rule.
* ``related_clocks`` is left out of the sign-off configuration. It holds in
  every mode, and in functional mode the three clocks are asynchronous.
  ``timing.clock`` already gives every shift clock 10 ns. The crossings check
  was not run on these constraints.
* Read on TS3's layout, which lacks RK1's kept reset gates, the merged
  shift constraints time every hop as above but fail removal at SS from
  ``u_pll_ctrl.core_enable`` into 14 core clock clears, by up to 412.1 ps
  (sta on the top alone). RK1's layout is meant to block those arcs with
  ``test_mode``. The merged constraints have not been timed on it.
* The layout flow still times the functional constraints only, so it does
  not repair the lockup hops. They meet on this layout by about half a
  period out and 30.1 ps in at FF; a rebuilt layout is judged by flat timing
  and the sign-off command, not by the flow.
