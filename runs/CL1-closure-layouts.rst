==================================================================
CL1 to CL7: both levels closed on the new RTL, 12:15 to 16:15 UTC
==================================================================

These runs took both levels from the layouts of the first freeze to the
layouts that the release run rebuilds: the slice on the RTL with the 20-byte
FPDU change (F3), the top with the kept reset gates (RK1), both with their
spare cells (SP1). Each was judged by the sign-off command with ``--only``
on the groups named, on a build of the commit given. Hold is the worst of the
three corners, always at FF here.

.. list-table::
   :header-rows: 1
   :widths: 8 8 36 12 12 24

   * - Run
     - Level
     - Change
     - Setup (ps)
     - Hold (ps)
     - Other
   * - SO5
     - slice
     - signed-off layout, frozen RTL, hold margin 6 ps
     - +53.5
     - +3.6
     -
   * - CL1
     - slice
     - frozen RTL, hold margin 10 ps (``d1c4bc5``)
     - +38.1
     - +7.3
     - clocks passed
   * - CL2
     - slice
     - F3's RTL
     - +47.0
     - +2.4
     - slew failed on 4 pins, worst 0.46 ns against 0.32
   * - CL3
     - slice
     - slew repair after the route stage's hold repair
     - +25.5
     - -3.2
     - slew passed
   * - CL4
     - slice
     - hold repaired again after that slew repair
     - +25.8
     - +9.0
     - slew passed
   * - CL5
     - slice
     - spares and the shared clock repeaters (``305fb86``)
     - +28.4
     - +7.8
     - lvs, structure, placement passed
   * - CL5
     - top
     - the same commit, on CL5's slice
     - +39.8
     - +0.5
     - lvs, structure passed; clock-tree slew 51.1 ps
   * - CL6
     - top
     - core inputs held 5 ps beyond their budget in the flow (``87f85e7``)
     - +37.6
     - +3.9
     - electrical passed

Slice hold
==========

At a hold margin of 6 ps the flow's own final report gave the slice's worst
hold at FF as +6.2 ps on an ingress port, where the sign-off command read
+2.4 ps on the same path. The two timers take the mean clock arrival, which
the port delays count from, at different registers, and the routed
parasitics add the rest. CL1 raised the margin to 10 ps. On F3's RTL, CL2
then failed the slew limit at four hold buffers (``HB1xp67``) that the route
stage's hold repair had put on the long wires to the SRAMs' edge pins, since
that stage repairs slew before hold and never after. A slew repair after it
(``flow/hooks/route_slew_repair.tcl``, CL3) resized hold buffers up and broke
hold on one port by 3.2 ps, so the hook now repairs hold again and then the
slew of what that adds (CL4). The flow also holds the slice's data inputs 5 ps
beyond their budget, which covers the difference between the two timers'
reference registers.

Top clock slew and hold
=======================

On RK1's layout the project's clock slew check failed at 70.8 ps at TT on
``clkbuf_1_0__f_clock_stations1/A``, a leaf buffer of a gated station branch
some 100 um from its driver, and SP1's build failed it at 65.8 ps elsewhere on
such a branch. The slice's repeaters on long clock wires are now shared
(``flow/hooks/clock_repeaters.tcl``) and run in the top's clock-tree hook as
well. They put 22 repeaters on the top's branches, and the worst tree pin over
both levels fell to 51.1 ps.

CL5's top held at FF by +0.5 ps, from ``out_ready`` to the egress skid's read
pointer and from ``scan_in[2]`` into a station register, both against a flow
margin of 6 ps. With the top's core inputs held 5 ps beyond their budget in
the flow, the worst port path read +6.5 ps (``in_data[496]``). The worst hold
of CL6 is +3.9 ps, from ``u_ingress_port.head_beat[495]`` to the scan input of
``head_beat[498]``: a chain hop between neighbouring flops, where the clock of
the second arrives 56 ps after the first's and the first flop's ``QN`` drives
the short wire straight to ``SI``. The kit's scan flop checks hold at ``SI``
in both modes, so the hop counts in the functional figure too.

Record
======

CL7 ran the groups that give the recorded figures (bench, size, placement,
routing, exceptions, constrained, slack and power) with ``--record`` on the
layouts of CL5 (slice) and CL6 (top), which the release's scripts rebuild
byte for byte (the slice's DEF was compared). Every group passed. The release
run is compared with this record, since the sign-off command writes a record
only outside a release.

The top's first power figure was 22.7 mW: run alone, the top's power check
found no whole run of the slice and counted each slice at what its Liberty
view states. The top's configuration now gives each slice the 31.76 mW of the
slice's own run, and the top's power reads 276.7 mW with its eight slices.

.. code-block:: text

   mpa_slice figures: synth_cells=46926 die_area_um2=27312 cell_area_um2=10659
     wire_length_um=5.3634e+05 power_mw=31.756 setup_slack_ns=0.028437
     hold_slack_ns=0.007757 timed_endpoints=69836
   mpa_top figures: synth_cells=43999 die_area_um2=2.9961e+05 cell_area_um2=14002
     wire_length_um=1.8202e+06 power_mw=276.72 setup_slack_ns=0.037631
     hold_slack_ns=0.003935 timed_endpoints=1.0909e+05 exceptions=21

Not checked
===========

These runs judged only the groups named. The release run is the first whole
run on these layouts. The top's hold margin of 6 ps was not raised, so its
chain hops stay the thinnest hold paths.
