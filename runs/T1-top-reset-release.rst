==============================================
Top floorplan and core reset release, T1 to T5
==============================================

These runs placed ``mpa_top`` on an abstract of the slice placement before
them (P3 for T1, P4 for T2), written one corner per session. They ran from
00:40 to 01:16 on the working tree of that day, before the commit that carries
the top's constraints and floorplan scripts.

Floorplan
=========

The die is 951.696 x 314.82 um (3.02:1), with a spine 65.34 um high. The north
row of slices is centred with 9.9 um channels between them. The south row is
mirrored (MX) and leaves a 46.26 um gap for the PLL at the centre of the south
edge, where the rows are cut and a hard blockage keeps 8 um around the PLL. The
``in_*`` pins stand on the west edge and the ``out_*`` pins on the east edge
over the spine, the north group over the centre channel, and ``ref_clk`` and
``ref_rst_n`` on the south edge beside the PLL.

Two parts of the floorplan failed at first. The power grid generator shorted the
top's mesh to the PLL's own M9 straps, a grid of the PLL's own with a halo
clashed with the rows, and an empty one was refused. Obstructions on M8 and M9
over the PLL fixed it, and the PLL's AVDD and AVSS straps stay pins of its LEF.
A north channel of 10.12 um after track snapping failed the floorplan check, so
the rows now grow outward from the centre with 9.9 um channels. The top's
floorplan check passed its 23 items in every run from T1 on.

Cause
=====

T1a bounded the paths from the reset ports by 1 ns and missed by 141.4 ps from
``core_rst_n`` to ``u_slice0/rst_n``. T1b bounded the reset assertion by half
the minimum reset length instead. The miss that remained was the core reset
release, from the one synchroniser at the centre of the spine to the far slices.

.. list-table:: Reset release paths of T1b
   :header-rows: 1
   :widths: 70 30

   * - Path
     - Slack (ps)
   * - ``u_reset_gen.u_core_sync.release_stage2`` to ``u_slice7/rst_n``
     - -32.6
   * - same, to ``u_slice3/rst_n``
     - -26.0
   * - same, to ``u_slice4/rst_n``
     - -24.1

The path to ``u_slice7`` spent 754 ps in wire and buffers against 721 ps
required, while the slice's abstract asked for about 250 ps inside the slice.
From T2 to T3 the miss moved between -17 and -51 ps with the slice's abstract
and placement, so it could not be closed by the layout alone.

Fix
===

The RTL now releases the core reset through one register stage per column
(commit "Release the core reset through one register stage per column", 01:02).
T4 and T5 met setup, with the worst slack at ``u_slice7/rst_n`` (+12.9 ps) in
T4 and +7.9 ps in T5. The log does not say whether T4's RTL already had the
stage. T5 ran after the commit.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 16 16 12 12 16 14 14

   * - Run
     - Time
     - WNS (ps)
     - TNS (ps)
     - Hold WNS before repair (ps)
     - Worst routing tile
     - Top's own cells after synthesis
   * - T1a
     - 00:40 to 00:46
     - -141.4
     - -312
     - -5.5
     -
     -
   * - T1b
     - 00:40 to 00:46
     - -32.6
     - -82.7
     - -5.6
     - 128%
     - 44,064
   * - T2
     - 00:51 to 00:53
     - -16.9
     - -18.3
     - -5.6
     - 132%
     - 44,037
   * - T3
     - 00:53 to 00:56
     - -51.0
     - -55.1
     - -5.5
     - 131%
     -
   * - T4
     - 00:57 to 01:01
     - +12.9
     - 0
     - -5.8
     - 132%
     - 44,505
   * - T5
     - 01:12 to 01:16
     - +7.9
     - 0
     - -5.5
     - 130%
     - 44,426

T3's synthesis gave 44,021 cells. In T2 and T4 the worst routing tile of the
trial global route lay at the north pin group over the centre channel. In T1b no
part of the die was over 100%.

Other findings
==============

Each exception of the functional constraints was held against the paths that it
covers. Every bound between clocks matched paths except the one from the core
clock to the reference clock, which had none and was removed. In shift mode the
PLL's control pins have no path, because they are constants in test mode, so
that exception was removed too. The 64 scan outputs ``scan_out[4]`` to
``scan_out[67]`` were unconstrained at the top, because the slices' RTL tied
their scan outputs low and the abstract had no arc for them.

.. figure:: images/top_placed.png
   :width: 100%

   ``mpa_top`` after detailed placement in T5, with the two rows of slices on
   either side of the spine and the PLL at the centre of the south edge.

Not checked
===========

Hold was not repaired and the clocks were ideal in these runs. The top's own
logic, about 44,000 cells after synthesis, is over the plan's 16,000 cells and
the specification's ceiling of 32,000. The scan outputs stayed unconstrained
until the slices had scan.
