=======================
Koherun-MPA integration
=======================

You receive ``mpa_top`` as one hardened block. It contains the eight
``mpa_slice`` partitions (``u_slice0`` to ``u_slice7``), the analog team's core
PLL ``core_pll`` (``u_pll``) as a black box and, inside the slices, 40 SRAM
macros. The block makes its 1.0 GHz core clock from your 100 MHz reference,
takes TCP payload at its west edge, hands the checked payload to the DDP
placement engine at its east edge, and is reached over AHB-Lite and the event
port at its north edge. The ports, formats and registers are specified in the
interface specification, and the function, clocking and budgets behind them in
the Koherun-MPA specification. Neither is repeated here.

Every figure from a run names that run, and nearly all of them stand in the
tables below, so that a later release replaces them in one place. The runs and
their records are listed in the project's run table. The release run of
release 1.2 is RL10, which rebuilt both levels from a clean checkout of
commit ``ca63636``, signed both off under the release bars, passed every own
check and every check of its hand-off; a figure that names RL10 comes from
it, from the project's own checks on its layouts or from its hand-off.
RL10's slice is that of run RC5 byte for byte, and its top that of run RC6,
so a figure that names RC5 or RC6 was measured on the same layout. Release
1.2 changed the layout of both levels (run GC2), so figures that name RL8,
RL6, RL1, CL6, CL7, TS3 or an older run describe release 1.1's, 1.0's or an
earlier layout of the same design and were not measured again on RL10's.
They are kept where RL10 gave no figure of its own, as the order of size to
expect.

Outline and pins
================

The block is a rectangle with the eight slices in two rows along a horizontal
spine. The south row is mirrored about the x axis, so that every slice faces the
spine, and the PLL sits at the middle of the south edge between ``u_slice5`` and
``u_slice6``. Coordinates below are in um from the block's lower left corner.

.. list-table:: Outline and placement, from RL1's final DEF
   :header-rows: 1
   :widths: 30 50 20

   * - Item
     - Place (um)
     - Orientation
   * - Outline
     - 0, 0 to 951.696, 314.820 (core area 1.08 inside each edge)
     -
   * - ``u_slice0`` to ``u_slice3``, 220.86 x 123.66 each
     - lower edge at y 190.08, west edges at x 19.44, 250.128, 480.96 and
       711.792
     - R0
   * - ``u_slice4`` to ``u_slice7``
     - lower edge at y 1.08, west edges at x 1.152, 231.84, 498.96 and 729.792
     - MX
   * - Spine
     - y 124.74 to 190.08, the whole width
     -
   * - ``u_pll``, 30.024 x 40.500
     - 460.86, 1.08 to 490.884, 41.58
     - R0
   * - PLL keep-out (the PLL and its 8 um halo)
     - 452.86, -6.92 to 498.884, 49.58, of which the strip below y 0 lies
       outside the block
     -

All 1,439 pins stand on the block's edges. Each group alternates between two
layers from pin to pin, so that neighbouring pins sit on different tracks.

.. list-table:: Pins, from RL1's final DEF
   :header-rows: 1
   :widths: 40 10 30 20

   * - Group
     - Edge
     - Span along the edge (um)
     - Layers
   * - Ingress, ``in_valid``, ``in_ready``, ``in_data``, ``in_desc`` (578)
     - west
     - y 127.40 to 187.41
     - M4, M6
   * - Egress, ``out_valid``, ``out_ready``, ``out_data``, ``out_desc`` (578)
     - east
     - y 127.40 to 187.41
     - M4, M6
   * - AHB-Lite, events, ``fabric_clk``, ``fabric_rst_n``, ``core_rst_n``,
       ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]`` (153)
     - north
     - x 455.87 to 495.85, over the centre channel
     - M5, M7
   * - Chains of ``u_slice0`` to ``u_slice3`` (16 pins each)
     - north
     - x 6.16 to 14.16, 241.07 to 249.10, 702.59 to 710.61 and 937.50 to
       945.49, over the channel or margin beside each slice
     - M5, M7
   * - Chains of ``u_slice4`` to ``u_slice7`` (16 pins each)
     - south
     - x 125.72 to 133.71, 356.46 to 364.50, 587.24 to 595.22 and 817.98 to
       826.00, over the middle of each column
     - M5, M7
   * - ``ref_clk``, ``ref_rst_n``
     - south
     - x 454.86 and 456.85, just west of the PLL
     - M5, M7

Note that the scan pins are not all on the north edge. Chain ``4 + 8s + c``
enters over the column of slice ``s``, so the 32 chains of the south slices
(``scan_in[36]`` to ``scan_in[67]`` and the matching ``scan_out``) are at the
south edge. The pin script (``flow/mpa_top/pins.tcl``) places every group by
query and stops if a port is left out or placed twice.

The block uses every metal layer over its whole outline, so route no chip
signal over it.

.. list-table:: Layers
   :header-rows: 1
   :widths: 15 85

   * - Layer
     - Use inside the block
   * - M1, M2
     - Cell rails of both levels
   * - M1 to M6
     - Slice signals, and the slice's own supply grid up to its M6 pins
   * - M2 to M7
     - Top signals, clock nets from M4 up. Scan wires of the top cross the
       slices on M7
   * - M5
     - Top supply straps in the spine and channels, 0.12 um every 5.4 um
   * - M7
     - Top supply straps over the slices, 0.544 um every 10.8 um, joining the
       slices' M6 supply pins to the mesh
   * - M8
     - VDD and VSS mesh, horizontal, 2.0 um straps, one of each net every 10 um
   * - M9
     - VDD and VSS mesh, vertical, 2.0 um straps, one of each net every 7 um,
       where the bumps land. AVDD and AVSS straps over the PLL

PLL and its halo
================

The PLL stands on the south edge, over its own bumps, with its 13 signal pins on
M5 along its north edge, facing the gap between ``u_slice5`` and ``u_slice6``.
Inside the block the layout keeps its rules as follows.

* No cell stands within 8 um of the PLL. A placement blockage covers the halo
  and the rows under it are cut, so that no tap or filler cell lands there
  either.
* Every layer from M1 to M9 is obstructed over the PLL. The only wires over it
  are its own AVDD and AVSS straps on M8 and M9, and an M9 strap of each supply
  that the grid lays over the PLL's M9 pin straps for the bumps to land on.
* ``clk_out`` drives a single root buffer at the edge of the halo, and the
  trunk runs north through the gap to the spine.

The PLL stands a core margin away from the block's south edge, so part of its
8 um halo lies outside the block (the keep-out row of the placement table).
Keep chip cells out of that part, and keep every chip wire, fill shape and bump
off the PLL itself, but for its AVDD and AVSS bumps. Bring ``ref_clk`` and
``ref_rst_n`` to their pins from the south.

Supply and bumps
================

The block expects a flip-chip bump array directly over it. Its M9 straps carry
the current from each bump to the M8 mesh below, which feeds the top's cells
through the M5 straps in the spine and channels and each slice through the M7
straps over its M6 supply pins (see the layer table). The core bumps stand on a
checkerboard, VDD and VSS alternating, so that every 14 um pad covers two M9
straps of its own net. The PLL's AVDD and AVSS come from their own two bump
pairs over the PLL (Koherun-MPA specification, section Floorplan). Bring them to
the package separately from the core supply.

The IR analysis of the sign-off command feeds the mesh at the points listed in
``signoff/mpa_top_bumps.toml``, which ``scripts/bump_plan.py`` writes from the
top's final DEF. Your bump map must place a bump of the right net over each
group of those points. If it cannot, run the analysis again with your bump
positions.

.. list-table:: Bump plan, from ``scripts/bump_plan.py`` on RL1's final DEF
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Core pads
     - 14 um, on a grid of 40 um (x) by 20 um (y), first pad centre at 27.38,
       12.0 um, none within 5 um of the PLL
   * - Core bumps
     - 172 VDD and 170 VSS, with up to 10 feed points each on two M9 straps
   * - AVDD feed points (M8 to M9 joins over the PLL)
     - 466.86, 9.08; 466.86, 25.08; 478.86, 9.08; 478.86, 25.08
   * - AVSS feed points
     - 472.86, 17.08; 472.86, 33.08; 484.86, 17.08; 484.86, 33.08
   * - Current per core bump, derived
     - about 2.3 mA (276.7 mW of CL7 at 0.7 V over 172 VDD bumps), an
       estimate

The specification shares the static drop out between the levels, because their
drops add (Koherun-MPA specification, section Budgets). The figures below are
taken from the bump feed points inward. Any drop in the package, the bumps and
the redistribution layer comes on top, so allow for it in the chip's own
budget.

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 36 16 28 20

   * - Rail and span
     - Limit
     - Measured
     - Run
   * - VDD inside a slice
     - 0.5%
     - 0.21% (1.44 mV)
     - RL10
   * - VSS inside a slice
     - 0.5%
     - 0.25% (1.76 mV)
     - RL10
   * - VDD, bumps to the slices' pins
     - 2.0%
     - 0.55% (3.83 mV)
     - RL10
   * - VSS, bumps to the slices' pins
     - 2.0%
     - 0.77% (5.38 mV)
     - RL10
   * - Both levels, worst figures added
     - 2.5%
     - VDD 0.75%, VSS 1.02%
     - RL10
   * - AVDD, bumps to the PLL's pins
     - 2%
     - 0.03% (0.22 mV)
     - RL10
   * - AVSS
     - 2%
     - 0.05% (0.33 mV)
     - RL10
   * - Power on the sustained workload at TT
     -
     - 186.6 mW, an estimate
     - RL10

Clocks
======

You supply two clocks. The core clock is made inside by the PLL and is not a
port. The periods, sources and the relation between the clocks are the
specification's (Koherun-MPA specification, section Clocks, resets and modes).

.. list-table:: Clocks that you supply
   :header-rows: 1
   :widths: 16 14 35 35

   * - Pin
     - Edge
     - Functional mode (``func``)
     - Scan shift mode (``shift``)
   * - ``ref_clk``
     - south
     - 100 MHz reference of the PLL and clock of the PLL controller
     - 100 MHz shift clock, which also clocks the core through the PLL bypass
   * - ``fabric_clk``
     - north
     - 500 MHz AHB-Lite clock, asynchronous to the others
     - 100 MHz shift clock, the same clock as ``ref_clk`` and in phase with it

Matching the neighbouring engines
---------------------------------

The neighbouring engines cannot share the block's core clock tree, so the block
is balanced to them instead. The specification limits the insertion from the
PLL's ``clk_out`` to every flop and SRAM to 595 ps, with at most 100 ps of skew,
which matches the neighbours' own insertion. Drive ``ref_clk`` from the same
reference as the neighbours' PLLs, so that the core clocks run at the same
frequency and phase.

The input and output delays of ``in_*``, ``out_*`` and ``evt_*`` are counted
from the mean arrival of the core clock at the block's registers. They assume
that the registers of the TCP receive engine, the placement engine and the
receive queue manager see their clock at that same time. Any difference between
their arrival and the block's mean, at either corner, comes out of the port
budgets below.

.. list-table:: Core clock figures
   :header-rows: 1
   :widths: 36 12 20 16 16

   * - Figure
     - Limit
     - SS
     - FF
     - Run
   * - Insertion from ``u_pll/clk_out`` to every flop and SRAM, both levels
     - 595 ps
     - 485.3 to 576.0 ps
     - 322.1 to 389.1 ps
     - RL10, flat
   * - Skew over both levels
     - 100 ps
     - 90.7 ps
     - 67.1 ps
     - RL10, flat
   * - Mean arrival at the core clock registers of both levels, midway
       between early and late, the reference of the port delays
     -
     - 496.8 ps
     - 320.1 ps
     - RL1, flat
   * - Port skew of the core clock, sign-off
     - 50 ps
     - 29.7 ps
     - 33.7 ps
     - RL10
   * - Load and transition at ``u_pll/clk_out``
     - 10 fF, 20 ps
     - 3.60 fF, 12.9 ps
     - 4.09 fF, 8.8 ps
     - RL10, PLL checks
   * - Worst clock-tree pin of both levels, at TT
     - 60 ps
     - 54.9 ps
     -
     - RL10, flat

Shift mode
----------

With ``test_mode`` at 1 the PLL is bypassed and ``ref_clk`` clocks the core.
The top's scan chain 3 runs from core clock registers through the fabric and
reference clock registers and back, with a lockup latch at each change of
clock, and the interface specification (section Test and scan) asks you to drive
``fabric_clk`` and ``ref_clk`` from one shift clock, in phase, while you shift.
The block's shift-mode constraints therefore time ``core_clk``, ``fabric_clk``
and ``ref_clk`` as one synchronous group at the 10 ns shift period, so the
setup and hold of every lockup latch are checked. The constraints take the two
pins' edges as simultaneous, so any skew that the chip adds between the
``fabric_clk`` and ``ref_clk`` pins must stay within the margin that flat timing
in shift mode reports for those latches.

PLL lock and divider
--------------------

The PLL controller powers the PLL up with the divider of 10 after every
reference reset, which gives 1.0 GHz from the 100 MHz reference. That is the
only setting that the block is timed for. Another divider or reference changes
the core period, which neither the block's constraints nor the neighbours' port
timing cover. Leave PLL_CTRL at its reset value unless the chip is timed again
for the new clock. Bypass in functional mode runs the core from ``ref_clk``
through the PLL. Use it for bring-up only, since no functional timing run covers
it.

A loss of lock resets the core at once (Koherun-MPA specification, section
PLL controller), so a disturbance on AVDD or on ``ref_clk`` that drops lock
costs the chip every connection. Keep both clean. How software changes the PLL
setting is given in the interface specification, section Changing the core
clock.

Resets and test mode
====================

The three resets, their minimum lengths and what each resets are specified in
the interface specification (section Resets). Each is asserted asynchronously
and released through a synchroniser inside the block, so you need no timing
relation between a reset pin and any clock. The minimum lengths count edges of
the synchronisers' clocks, so keep ``ref_clk`` and ``fabric_clk`` running at
their frequencies while the resets are low.

The block's constraints bound the assertion of each reset from its pin to every
register that it reaches (4 ns for ``core_rst_n``, 20 ns for ``fabric_rst_n``
and ``ref_rst_n``, half of each minimum length). The chip's reset tree up to
the pins is yours to time.

A core reset from ``core_rst_n``, a loss of lock or the reference reset drops
``in_ready``, ``out_valid`` and ``evt_valid`` at once, at any phase of the core
clock (interface specification, section What each port does). Reset the TCP
receive engine, the placement engine and the receive queue manager with the
block in those cases, or synchronise these three signals at their inputs.
During a PLL_CTRL change the three fall on a core clock edge.

Power-up
--------

1. Hold all three resets low, and ``test_mode`` and ``scan_en`` at 0, while
   VDD and AVDD come up. Start ``ref_clk`` and ``fabric_clk``.
2. Keep each reset low for at least its minimum length with the clocks running.
3. Release the resets in any order. Release ``fabric_rst_n`` together with the
   AHB-Lite master's reset.
4. The PLL powers up and locks, and the core leaves reset and clears its SRAMs
   on its own. Wait for STATUS bit 0 before you set up a connection (interface
   specification, section Setting up a connection).

Into and out of shift mode
--------------------------

All three resets must be low across every change of ``test_mode``, so that no
scanned value reaches the running PLL or the core.

1. Assert ``ref_rst_n``, ``fabric_rst_n`` and ``core_rst_n``.
2. Set ``test_mode`` to 1. The PLL is held bypassed and powered down at the
   divider of 10, and ``ref_clk`` clocks the core.
3. Switch ``ref_clk`` and ``fabric_clk`` to one 100 MHz shift clock, in phase.
4. Release the resets. In test mode each comes straight from its pin, without a
   synchroniser, so hold them high while you shift and capture.
5. Shift with ``scan_en`` at 1 and capture with ``scan_en`` at 0. The clock
   gates then work as in functional operation.

To leave shift mode, assert the three resets, set ``scan_en`` and ``test_mode``
to 0, return ``ref_clk`` to the reference and ``fabric_clk`` to 500 MHz, and
continue from step 2 of the power-up. The PLL controller starts again from its
reset.

Port budgets
============

The specification gives the functional port delays (Koherun-MPA specification,
section Budgets). The block's constraints (``flow/mpa_top/func.sdc`` and
``shift.sdc``) apply them as maximum input and output delays from the mean
clock arrival at the block's registers of the port's clock, as above, with a
minimum of 0 ps. Your side may therefore use at most the listed delay, and its
shortest path, counted from the same reference, must take at least 0 ps. In the
constraints every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output
drives 10 fF.

.. list-table:: Port budgets and slack at the ports, func mode
   :header-rows: 1
   :widths: 30 12 14 16 16 12

   * - Ports
     - Clock
     - Outside, max
     - Setup slack, SS
     - Hold slack, FF
     - Run
   * - ``in_valid``, ``in_data``, ``in_desc``
     - core
     - 400 ps
     - +51.2 ps
     - -3.3 ps
     - RL1, flat
   * - ``in_ready``
     - core
     - 400 ps
     - +197.1 ps
     - +143.6 ps
     - RL1, flat
   * - ``out_valid``, ``out_data``, ``out_desc``
     - core
     - 500 ps
     - +117.6 ps
     - +90.4 ps
     - RL1, flat
   * - ``out_ready``
     - core
     - 500 ps
     - +103.7 ps
     - +2.7 ps
     - RL1, flat
   * - ``evt_valid``, ``evt_data``
     - core
     - 450 ps
     - +148.5 ps
     - +92.9 ps
     - RL1, flat
   * - ``evt_ready``
     - core
     - 450 ps
     - +98.5 ps
     - +16.0 ps
     - RL1, flat
   * - AHB-Lite inputs
     - fabric
     - 900 ps
     - +579.9 ps
     - +51.3 ps
     - RL1, flat
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - fabric
     - 900 ps
     - +665.5 ps
     - +88.9 ps
     - RL1, flat

The scan ports take 400 ps outside in func mode, and in shift mode every port
takes 4,000 ps, 40% of the shift period. The partitions' budgets inside the
block (0.60 ns outside and 0.40 ns inside a slice) are the specification's and
are given with their reasons in the document Slice port budgets, next to the
slice's flow settings. You need them only to time the slice alone.

The constraints in ``flow/`` find the mean clock arrival with a procedure of the
sign-off command, which is not part of the hand-off. Use the stand-alone SDC of
each mode from the hand-off folder instead (see Rebuilding the views).

.. list-table:: Timing of both levels flat
   :header-rows: 1
   :widths: 44 20 16 20

   * - Figure
     - Mode
     - Value
     - Run
   * - Worst setup slack, SS, into ``u_event_merge.evt_data[21]``
     - func
     - +48.2 ps
     - RL10, flat
   * - Worst hold slack, FF, from ``out_ready`` into
       ``u_egress_port.u_skid.count[1]``
     - func
     - +8.1 ps
     - RL10, flat
   * - Worst hold slack, SS, on the same path
     - func
     - +4.1 ps
     - RL10, flat
   * - Worst setup slack, SS
     - shift
     - +3,940.7 ps
     - RL10, flat
   * - Worst hold slack, FF, on a scan hop into
       ``u_ingress.desc_queue[3535]`` of a slice
     - shift
     - +8.4 ps
     - RL10, flat
   * - Worst setup and hold slack of the top alone, sign-off, on the
       slice's sign-off views
     - both
     - +47.0 ps (SS), +8.5 ps (FF)
     - RL10
   * - Worst setup and hold slack of the slice alone, sign-off
     - both
     - +36.4 ps (SS), +8.2 ps (FF)
     - RL10

Connecting the neighbouring engines
===================================

The event port has one consumer, the receive queue manager, but two other
engines act on its events. Route them as follows, by a copy of ``evt_*`` or
through the queue manager.

* The drop events and TRIMMED must reach the TCP receive engine, which must not
  acknowledge bytes that the block did not take. The block raises no event for
  a segment that it takes.
* FPDU_GOOD and FPDU_BAD must reach the placement engine, which holds the
  completion of a status-3 FPDU until its verdict arrives.
* While ``evt_ready`` is low the slices' event buffers fill and the slices stop,
  so the ingress soon stops too. Take events promptly.

Estimates, weaknesses and open items
====================================

Estimates
---------

* The SRAMs' Liberty is a single typical view. The constraints derate their
  arcs by 10% instead of 5%, and every timing figure through an SRAM is an
  estimate. The kit's SRAM views have no layout, so each SRAM is an empty cell
  of its own name in the block's GDS, to be filled at the chip's merge.
* The PLL's views (``views/core_pll.lef`` and its Liberty at SS, TT and FF) are
  written by ``views/gen_core_pll_views.py`` from the requirements' figures,
  not from the analog team's characterisation. The TT and FF arcs are the SS
  estimate scaled, and the constraints derate the PLL's arcs by 10%. The PLL is
  an empty cell in the GDS. When the analog team's views arrive, put them in
  ``views/``, rebuild the top and run the PLL checks and flat timing again.
* The power figure of RL10 comes from the sustained workload's activity at TT
  and is an estimate. Each SRAM is clocked only in the cycles that read or
  write it, and counts its Liberty view's energy for those edges and the
  1.5 mW that the specification states for it.

Known weaknesses
----------------

* Margins are thin in places (RL10). Hold repair mends only the ends that
  miss its margin, so many ends sit near it: the top alone holds at FF by
  +8.5 ps on a scan hop and the slice alone by +8.2 ps. Read flat, both
  levels hold by +8.1 and +8.4 ps at FF in the two modes, and by +4.1 ps at
  SS from ``out_ready`` into ``u_egress_port.u_skid.count[1]``, where the
  top's own sign-off reads +11.5 ps (the difference was not analysed). The
  clock skew over both levels is 90.7 ps at SS against 100, its latest
  register in an ingress station of column 0, and the clock tree's worst
  slew at TT is 54.9 ps against 60.
* The flat checks (flat timing, clock insertion, clock-tree slew) read both
  levels' layout-flow extractions, which give the slice's data paths more
  delay than the sign-off runs' extractions do. A trial session of flat
  timing on the release's layouts with the sign-off runs' parasitics gave
  hold +5.5 ps at FF and setup +31.9 ps at SS in mode ``func`` (run HO4).
* The top is placed and routed on the layout flow's views of the slice, and
  signed off and handed off on the slice's sign-off views, written on the
  slice's sign-off parasitics. The two differ by up to 18 ps a table entry
  at the slice's inputs (HO4). Time the slices from the sign-off views,
  which are in the hand-off as ``mpa_slice_<corner>.lib``.
* ``scan_en`` is held constant in both timing modes, so neither the layout nor
  the sign-off command times it. ``make scan-enable-timing`` measures its
  arrival at every scan flop, scan multiplexer and clock gate against the
  10 ns shift clock, at SS only. Its hold and the fast corner are not checked.
  Change ``scan_en`` midway between shift clock edges, or with the shift clock
  stopped, so that its tree has half a period on either side.
* The shift-mode constraints cut one check that the test procedure covers
  instead: the hold from the fabric clock into D of the 36 core-side payload
  scan flops ``u_reg_block.u_core_dest.issue_payload``, which take their scan
  input while ``scan_en`` is 1. It rests on the rule that a reset port changes
  only while the shift clocks are stopped (interface specification, section
  Test and scan), and no testbench checks your side of that rule.
* The scan shift simulation of all 68 chains runs on the routed netlists
  without cell delays.
* The top's Liberty models have no arcs for the ports of the core clock in
  functional mode, because that clock starts at ``u_pll/clk_out`` inside the
  block. Time those ports from the stand-alone constraints
  (``mpa_top_func_<corner>.sdc`` in the hand-off) on the block's netlist and
  parasitics, or with the port budgets above. The models carry the reset
  ports' crossings as ordinary check arcs with the block's clock latency in
  them, where those constraints bound the crossings by a maximum delay without
  hold, so the model comparison lists them as not comparable. Time the reset
  ports from the constraints too (HO2).
* The slice's timing model gives ``rst_n`` 90 to 98 ps of setup at SS, but
  inside the slice the reset passes about 290 ps of buffers before the
  registers' clears, whose recovery is another 35 ps (CR1). The top's own
  sign-off, which reads the slices as models, therefore under-states the
  reset paths into the slices; flat timing judges them. Time a changed reset
  path into a slice flat, with the slice's netlist and parasitics.
* Every Liberty model, the slice's views and the hand-off's models, is the
  model writer's with the delay of the adders'
  CON-to-SN arcs added by the project's own step, since the writer leaves
  those arcs out (Design review, case 13; run MA1). Only the slice's
  ``evt_credit`` reaches one, so only its setup and hold tables moved (setup
  +12.8 to +14.5 ps at SS). Each difference, timed at the port's zero
  slew, is added alike at every slew of a table.
  The top was synthesized, placed and routed on the slice's models as
  written and signed off on the finished ones; at the top the paths into
  ``evt_credit`` keep over 200 ps of setup either way.
* The functional constraints bound the raw core reset request into each
  column's reset gate by two core periods, not one: the column's stage
  register, cleared by the same request, releases the column and its slices
  on the third core edge at the earliest (Design review, case 12). Keep the
  four ``g_column_reset`` stages and their kept gates if the top's netlist is
  edited, since ``make column-release`` asserts the premise on the RTL only.
* The DRC check of TS3 judged 615 of the block's 3,072 windows, and did not
  judge the 395,274 markers of rule classes that stock blocks also break. Run
  the chip's full DRC over the block's GDS once the SRAM and PLL layouts are
  merged.

Open items
----------

The open items are those of the README, section What is closed and what is
open.

* Both levels exceed the planned cell counts (Design review, R14). RL10
  places 529,117 cells over both levels (eight slices of 57,506 and the
  top's 69,069) against about 216,000. Release 1.1 asked for at most 55,000
  and 68,000; these two targets are missed after three attempts or more
  each and stand in ``signoff/pending`` (runs AR1, CK1 and GC2).
* The sign-off command writes no record in a release run, so
  ``runs/signoff.csv`` was not recorded by RL10 itself. Its figures were
  recorded by runs RC5 (the slice) and RC6 (the top) on layouts that RL10
  rebuilt byte for byte, and RL10 compared every one of them.

Rebuilding the views
====================

Every view is built from a clean checkout with the installed tools, listed with
their versions in the Tools document in ``tools/``. Results go to ``build/``,
which is not part of the repository. The slice is built first, because the top
is synthesized and placed on the slice's routed views.

.. list-table:: Make targets
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - Builds
     - Folder
   * - ``make views-slice``
     - The slice from synthesis to GDS, with its LEF, Liberty at SS, TT and
       FF (as written, ``*_written.lib``, and finished with the adders'
       CON-to-SN arcs), netlist, SPEF, the SDC with its port budgets and the
       scan chain list
     - ``build/flow/mpa_slice/views``
   * - ``make views-top``
     - The top from synthesis on the slice's written views to its final DEF,
       netlist, SPEF, GDS merged with the slices', and its constraints
     - ``build/mpa_top/final``
   * - ``make signoff-views-slice``
     - The slice's sign-off views: Liberty at SS, TT and FF for both modes,
       written and finished as the hand-off's models are, on the slice's
       sign-off run's parasitics; the top's sign-off and hand-off read them
     - ``build/flow/mpa_slice/signoff_views``
   * - ``make signoff``
     - Every level rebuilt, the sign-off command on each (the slice's sign-off
       views written between the two), and the project's own
       checks (flat timing, clock insertion, SLVT share and clock-tree slew,
       PLL checks, scan shift, four-state reset simulation)
     - ``build/signoff``, ``build/flow/mpa_top/checks``
   * - ``make handoff``
     - The hand-off of every level in a folder of its own with a MANIFEST:
       layout, the top's LEF abstract, Liberty at SS, TT and FF for each mode,
       the slice's sign-off views at SS, TT and FF, on which the top's files
       are made, netlists, SPEF at each corner, a stand-alone SDC for each
       mode and the PLL's views. It ends with ``make handoff-check``
     - ``build/handoff/mpa_slice``, ``build/handoff/mpa_top``,
       ``build/handoff/core_pll``
   * - ``make handoff-check``
     - Reads each stand-alone SDC back against the sign-off figures, and
       compares each of the twelve models (both modes at SS, TT and FF, at
       each level) with its level's own timing at the same corner. A model
       passes when every sampled arc lies within 2% of the timer's figure,
       or within 1 ps where that figure is 50 ps or less. All twelve run, and
       one failure fails the target
     - ``build/handoff``

The hand-off takes its parasitics from the sign-off runs' own extraction, so
run ``make signoff`` before ``make handoff``. Two inputs are generated and
committed. Run ``python3 scripts/bump_plan.py build/mpa_top/final/mpa_top.def
signoff/mpa_top_bumps.toml`` after any change of the top's outline or grid, and
``python3 views/gen_core_pll_views.py`` after any change of the PLL's figures,
and commit what they write.

The times below were taken from RL8's log, the flow's stage logs and the
times of its files. The layout steps ran with eight threads, and RL8 ran
nearly alone on the machine (CI ran beside it, at a lower priority, from
19:19 to 19:36).

.. list-table:: Build times
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Time
     - Run
   * - Synthesis of the slice, and of the top on the slice's views
     - 20 s and 17 s
     - RL8
   * - Slice floorplan and placement
     - 22 s
     - RL8
   * - Slice clock tree, routing, setup ECO and GDS
     - 42 s
     - RL8
   * - Slice views: LEF and three models, each written and finished
     - 2 min 16 s
     - RL8
   * - Top floorplan and placement
     - 32 s
     - RL8
   * - Top clock tree, routing, setup ECO, final files and GDS
     - 2 min 35 s
     - RL8
   * - Sign-off command, slice, whole, release bars
     - 22 min (``-j 8``)
     - RL8
   * - Slice sign-off views, three models on the sign-off parasitics
     - 3 min
     - RL8
   * - Sign-off command, top, whole, release bars
     - 69 min (``-j 8``), most of it in DRC (4,133 s)
     - RL8
   * - The project's own checks, three at a time
     - 24 min
     - RL8
   * - ``make handoff``, with its read-back and twelve model comparisons
     - 49 min
     - RL8

Spare cells
===========

Both levels hold groups of spare cells, so that a later fix can be made in the
metal layers alone. A group lies in one row and holds, west to east, a
``TIELOx1`` and a ``TIEHIx1``, then ``NAND2x1``, ``NOR2x1``, ``AND2x2``,
``OR2x2``, ``AOI22x1``, ``OAI22x1``, two ``INVx2``, two ``BUFx2``, an
``AO22x1`` and an ``SDFHx1`` scan flop, all at the regular threshold. The kit
has no multiplexer cell, so the ``AO22x1`` with one of the group's inverters on
its select serves as a 2:1 multiplexer. The inputs of the ``NOR2x1``,
``OR2x2``, ``OAI22x1`` and of the second inverter and buffer are on the high
tie, every other input is on the low tie, and every output is open.

The groups are placed after global placement, before detailed placement, at
the points of a regular grid over the core: 24 x 22 um in the slice and
40 x 40 um in the top. Each group takes the free place in a row nearest to its
point, within half a pitch, so a point inside a macro or a keep-out gets no
group. The cells are fixed (``FIRM``), and they and their tie nets are
``dont_touch``, so that repair, the clock tree and resizing neither move, size
nor remove them. The scan flop alone has no ``dont_touch``, because the tree
builder stops on a register that has it. In RL10 the slice holds 44 groups
(616 cells, 1.1% of its 57,506 placed cells) and the top 58 groups (812 cells,
1.2% of its 69,069).

The cells of group ``N`` are named ``spare_gN_KIND``, with ``KIND`` one of
``nand2``, ``nor2``, ``and2``, ``or2``, ``aoi22``, ``oai22``, ``inv0``,
``inv1``, ``buf0``, ``buf1``, ``ao22`` and ``sdfh``. Its ties are
``spare_gN_tielow`` and ``spare_gN_tiehigh``, which drive the nets
``spare_gN_low`` and ``spare_gN_high``. In the top, the spares of slice ``s``
are ``u_slice<s>/spare_gN_KIND``. The layout flow writes each level's groups to
``spare_cells.txt`` beside its results.

To use a spare gate in a metal-only change, clear ``dont_touch`` on the cell
and its tie net, move the inputs that you need from the tie net to the
functional nets, and connect the output to its loads. The inputs that you do
not use stay tied. The spare flop has its clock, data, scan input and scan
enable on the low tie, so it has no clock, no timing path and no place on a
scan chain. To use it, connect ``CLK`` to the nearest leaf net of the clock
tree, ``D`` to the new logic and ``QN`` to its loads, and check hold at the
leaf, which was balanced without it. You can then either leave ``SI`` and
``SE`` tied, so that the flop stays out of scan, or link it between two
neighbouring cells of the nearest chain: ``SI`` from the previous cell's
``QN``, its ``QN`` to the next cell's ``SI`` and ``SE`` onto the scan enable's
net. Its ``QN`` inverts, so the chain's inversion changes, and the chain list
must be updated to match.

The spares are outside the synthesized netlist and take no part in the
function. The final netlist holds them, and the checks that count flops leave
out a scan flop whose clock is tied.

.. The tables below are generated by scripts/spare_table.py from the final layouts.

Spare groups of ``mpa_slice``:

=============  ================  =====
Group          Origin x, y (um)  Cells
=============  ================  =====
``spare_g0``   10.530, 12.150    14
``spare_g1``   34.560, 12.150    14
``spare_g2``   58.536, 12.150    14
``spare_g3``   82.566, 12.150    14
``spare_g4``   106.542, 12.150   14
``spare_g5``   130.572, 12.150   14
``spare_g6``   154.548, 12.150   14
``spare_g7``   178.578, 12.150   14
``spare_g8``   202.554, 12.150   14
``spare_g9``   10.530, 34.020    14
``spare_g10``  34.560, 34.020    14
``spare_g11``  58.536, 34.020    14
``spare_g12``  82.566, 34.020    14
``spare_g13``  106.542, 34.020   14
``spare_g14``  130.572, 34.020   14
``spare_g15``  154.548, 34.020   14
``spare_g16``  178.578, 34.020   14
``spare_g17``  202.554, 34.020   14
``spare_g18``  34.560, 56.160    14
``spare_g19``  58.536, 56.160    14
``spare_g20``  82.566, 56.160    14
``spare_g21``  106.542, 56.160   14
``spare_g22``  130.572, 56.160   14
``spare_g23``  154.548, 56.160   14
``spare_g24``  178.578, 56.160   14
``spare_g25``  194.454, 55.890   14
``spare_g26``  34.560, 78.030    14
``spare_g27``  58.536, 78.030    14
``spare_g28``  82.566, 73.440    14
``spare_g29``  107.190, 78.030   14
``spare_g30``  130.572, 73.440   14
``spare_g31``  154.548, 73.440   14
``spare_g32``  178.578, 78.030   14
``spare_g33``  194.454, 78.030   14
``spare_g34``  34.560, 100.170   14
``spare_g35``  107.190, 100.170  14
``spare_g36``  125.172, 100.170  14
``spare_g37``  178.578, 100.170  14
``spare_g38``  194.454, 100.170  14
``spare_g39``  34.560, 122.040   14
``spare_g40``  107.190, 122.040  14
``spare_g41``  125.172, 122.040  14
``spare_g42``  178.578, 122.040  14
``spare_g43``  194.454, 122.040  14
=============  ================  =====

Spare groups of ``mpa_top``:

=============  ================  =====
Group          Origin x, y (um)  Cells
=============  ================  =====
``spare_g0``   457.758, 61.020   14
``spare_g1``   491.886, 61.020   14
``spare_g2``   457.758, 100.980  14
``spare_g3``   491.886, 100.980  14
``spare_g4``   18.630, 141.210   14
``spare_g5``   58.644, 141.210   14
``spare_g6``   98.658, 140.940   14
``spare_g7``   138.672, 141.210  14
``spare_g8``   178.632, 141.210  14
``spare_g9``   218.646, 141.210  14
``spare_g10``  258.660, 141.210  14
``spare_g11``  298.674, 140.940  14
``spare_g12``  338.634, 141.210  14
``spare_g13``  378.648, 141.210  14
``spare_g14``  418.662, 141.210  14
``spare_g15``  458.676, 141.210  14
``spare_g16``  498.636, 140.940  14
``spare_g17``  538.650, 141.210  14
``spare_g18``  578.664, 141.210  14
``spare_g19``  618.678, 141.210  14
``spare_g20``  658.638, 141.210  14
``spare_g21``  698.652, 140.940  14
``spare_g22``  738.666, 141.210  14
``spare_g23``  778.680, 141.210  14
``spare_g24``  818.640, 141.210  14
``spare_g25``  858.654, 141.210  14
``spare_g26``  898.668, 140.940  14
``spare_g27``  938.682, 141.210  14
``spare_g28``  18.630, 181.170   14
``spare_g29``  58.644, 181.170   14
``spare_g30``  98.658, 180.900   14
``spare_g31``  138.672, 181.170  14
``spare_g32``  178.632, 181.170  14
``spare_g33``  218.646, 181.170  14
``spare_g34``  258.660, 181.170  14
``spare_g35``  298.674, 180.900  14
``spare_g36``  338.634, 181.170  14
``spare_g37``  378.648, 181.170  14
``spare_g38``  418.662, 181.170  14
``spare_g39``  458.676, 181.170  14
``spare_g40``  498.636, 180.900  14
``spare_g41``  538.650, 181.170  14
``spare_g42``  578.664, 181.170  14
``spare_g43``  618.678, 181.170  14
``spare_g44``  658.638, 181.170  14
``spare_g45``  698.652, 180.900  14
``spare_g46``  738.666, 181.170  14
``spare_g47``  778.680, 181.170  14
``spare_g48``  818.640, 181.170  14
``spare_g49``  858.654, 181.170  14
``spare_g50``  898.668, 180.900  14
``spare_g51``  938.682, 181.170  14
``spare_g52``  11.880, 221.130   14
``spare_g53``  937.710, 221.130  14
``spare_g54``  11.880, 261.090   14
``spare_g55``  937.710, 261.090  14
``spare_g56``  11.880, 301.050   14
``spare_g57``  937.710, 301.050  14
=============  ================  =====
