=======================================
CT1: the top's floorplan and scan check
=======================================

``make check-top`` holds the top's layout to its floorplan and scan targets:
partitions, channels, the PLL's halo and keep-out, pin sides, routing layers,
and the scan chains. On the placed top of the current flow it failed 7 of its
31 checks, although the routed netlist's 68 chains pass the scan shift
simulation. Every failure came from the check itself, which had not been
brought up to date with the scan scripts and the pin plan. On the final
layout it did not finish.

Causes
======

Pin sides. The check wanted every ``scan_*`` pin on the north edge. The
south slices' chains, 36 to 67, come in from the south edge over their own
slice, as the specification (section Pins) and the interface specification
(section Ports) place them, so 64 pins were reported as misplaced.

Flops without scan. The check took a flop with an asynchronous reset as a
scan cell only where an AO22 drove its D directly. In 8 flops, placement's
repair had put a buffer between the multiplexer and D (``rebuffer21602`` in
front of ``g_column[2].u_egress_station.west_credit``, for example). The
stitch walks past such buffers, and all 8 stand in its chain list, so they
were on the chains all along.

Broken chains. Chains 0 and 2 stopped where the next cell was one of those 8
flops (``_024318_`` feeds ``scan_mux_298/B1``, whose flop was not known as a
scan cell). Chain 3 stopped at ``_003555_``, which feeds ``scan_lockup3_0``:
the tracer followed buffers and inverters but no lockup latch. The balance
and count checks failed as a result.

Final layout. The signal layer check called a method that the database's
wire object does not have, so the check ended with a Tcl error after the
pin check on both levels' final layouts. Once that was fixed, the final top
showed one more flop without scan, and the final slice 22. Timing repair
after routing had rebuilt their scan multiplexers from other gates: an AO22
with its two pairs swapped (``remap30055`` at the top), an AOI22 with an
inverter, an AO32 that took in a term of the data, and an AO21 after an AND2
that holds the scan enable and the chain.

Fix
===

``scripts/check_floorplan.tcl`` now finds a flop's chain input by function.
It walks from D through buffers, inverters and up to three levels of AND, OR,
AO and OA gates, with the scan enable's nets set by their polarity, and takes
the one input that D follows in shift and ignores with the scan enable at 0.
A scan flop must have its SE on the scan enable, not its inverse. The tracer
passes lockup latches and reads every scan cell's clock back through the
clock tree and clock gates to its source. A change of clock must have exactly
one lockup latch, clocked as the cell before it. Each chain begins and ends
on ``u_pll/clk_out``, the scan ports' clock, and every chain but
``SCAN_SHARED_CHAIN`` holds that clock only. The pin check places chains 0 to
35 north and each of chains 36 to 67 on the south edge within the span of
slice ``(n - 4) / 8``, and a port that no rule names now counts as
misplaced. The signal layer check reads each wire with the database's wire
decoder. ``make check-top`` gives the check the chain list from the clock
tree stage on, when the reorder has written it.

Results
=======

.. list-table:: Checks failed, before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Layout
     - Before
     - After
   * - Top, placed (current flow)
     - 7 of 31
     - 0 of 31
   * - Top, placed, rebuilt from this branch, with the stitch's list
     -
     - 0 of 32
   * - Top, final, with the reorder's list
     - stopped after 2 failures
     - 0 of 32
   * - Slice, placed, rebuilt from this branch
     - 0 of 47
     - 0 of 47
   * - Slice, final, with the reorder's list
     - stopped after 0 failures
     - 0 of 48

The placed top now reads::

  pass  24347 scan cells, 0 flops without scan
  pass  chain 0 from scan_in[0] to scan_out[0], 6087 cells, 0 lockup latches, clocks u_pll/clk_out
  pass  chain 3 from scan_in[3] to scan_out[3], 6086 cells, 3 lockup latches, clocks u_pll/clk_out, fabric_clk, ref_clk, u_pll/clk_out
  pass  24347 of 24347 scan cells on the chains

These are the figures of R20's chain table, 163 fabric and 92 reference
clock registers included, and the final layouts' traced chains equal the
reorder's chain lists cell for cell.

Before the fix the final top also failed ``routing keep-out over the PLL on
M1 to M7 (7 layers open)``. That run read the DEF that the flow writes with
the final database, from which the flow's final report deletes the routing
obstructions. The DEF that ``make check-top TOP_STAGE=6_final`` exports from
the final database keeps them, and passes.

Checks seen to fail
===================

Each copy below is the placed or final top with one fault written in by a
short database script, and the check exited with 1 on each:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fault
     - Check's verdict
   * - SI of one chain 0 flop disconnected
     - ``chain 0 ... 1485 cells ... broken: 0 chain loads on _023972_``,
       chains unbalanced, 19745 of 24347 on the chains
   * - ``scan_lockup3_0`` bypassed
     - ``chain 3 ... broken: 0 lockup latches from u_pll/clk_out to
       fabric_clk before u_reg_block.u_ref_source.request_payload[8]``
   * - Select pins A2 and B2 of ``scan_mux_100`` swapped
     - chains 1 and 2 broken, 13644 of 24347 on the chains
   * - ``scan_in[40]`` and ``scan_in[60]`` placed at each other's pins
     - ``pin sides (2 misplaced, such as scan_in[40] (south))``
   * - Enable pins A1 and B1 of the rebuilt ``remap30055`` swapped (final)
     - ``1 flops without scan, such as
       u_event_merge.slice_evt_credit[7]``, chain 2 broken at ``_024336_``

Not checked
===========

The slice's check was run on its final layout and on a placed slice rebuilt
from this branch. No fault was written into a slice layout. The
check does not look at routed wires over the PLL and relies on the
obstructions being in the DEF. A lockup latch is known by the cell family of
``SCAN_LOCKUP_CELL``, and a clock gate by the ICG cells. A multiplexer built
from other gate families than AND, OR, AO and OA, or deeper than three levels
of them, would show as a flop without scan and fail. The specification states
no scan target of its own beyond its modes and the lockup latch rule (section
Clocks), and the interface specification's section Test and scan gives the
chains. The check holds every flop to a chain.
