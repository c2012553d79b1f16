=======================
Koherun-MPA integration
=======================

Koherun-MPA sits between the TCP receive engine, which feeds its west edge, and
the DDP placement engine, which takes its east edge. Its events go north to the
receive queue manager, and software reaches its registers over AHB-Lite from the
north. It makes its own core clock with the analog team's PLL at the middle of
its south edge. These notes list what you provide to the block and what the
engines around it must do. The ports, formats and registers are specified in the
interface specification.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Clock
     - Frequency
     - Notes
   * - ``ref_clk``
     - 100 MHz
     - PLL reference, south edge centre. Clocks the PLL controller and, with
       ``test_mode`` at 1, the whole core for scan shift.
   * - ``fabric_clk``
     - 500 MHz
     - AHB-Lite clock, north edge. Asynchronous to the others.
   * - ``core_clk``
     - 1.0 GHz
     - Made inside from ``ref_clk`` with the reset divider of 10. Not a port.

The block's core clock reaches every flop and SRAM at most 595 ps after the
PLL's output pin, with at most 100 ps of skew, to match the neighbouring
engines. The port delays of ``in_*`` (400 ps), ``out_*`` (500 ps) and ``evt_*``
(450 ps) assume that the TCP receive engine, the placement engine and the
receive queue manager run on a core clock of the same frequency and phase at
their flops. Deliver ``ref_clk`` so that this holds, for example from the same
reference and with the same insertion as the neighbours' PLLs. The AHB-Lite port
delays are 900 ps against ``fabric_clk``.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Reset
     - Minimum low
     - Resets
   * - ``ref_rst_n``
     - 40 ns
     - PLL controller. Powers the PLL down, so the core is reset as well.
   * - ``fabric_rst_n``
     - 40 ns
     - AHB-Lite slave and both register crossings. Traffic goes on.
   * - ``core_rst_n``
     - 8 ns
     - Slices, spine and register ring. Every connection ends.

Each reset is active low, may be asserted at any time and is released through a
synchroniser inside the block, so you need not release it in step with any
clock. The resets may come and go in any order. Release ``fabric_rst_n``
together with the AHB-Lite master's reset. The slave holds ``ahb_hreadyout`` low
while it is in reset, unlike the high level that AHB-Lite recommends, so that no
transfer completes then, and it takes transfers from the third ``fabric_clk``
cycle after the release.

After the core leaves reset the block clears its SRAMs for 256 cycles, with
``in_ready`` low, and then returns its ingress credits. STATUS bit 0 tells
software when the core is ready. The block also resets its own core when the PLL
loses lock, and around every PLL_CTRL change. Every core reset, whatever its
cause, ends every connection, so software must set the connections up again.

Test mode
---------

``test_mode`` at 1 bypasses the PLL and powers it down, so ``ref_clk`` clocks
the core at 100 MHz for scan shift. It also takes each domain's reset straight
from its port, and ``scan_en`` opens the clock gates while the chains shift. Hold all three resets low across
every change of ``test_mode``, into and out of test mode, so that no scanned
value reaches the running PLL or the core. Keep ``test_mode`` and ``scan_en`` at
0 in functional operation.

The block has 68 scan chains. Chains 0 to 3 belong to the top level and chain
``4 + 8s + c`` is chain ``c`` of slice ``s``.

PLL supplies and bumps
======================

The PLL sits at the middle of the south edge, directly over its bumps, with an
8 um cell-free halo. It is powered from its own AVDD and AVSS at 0.7 V and 2 mA,
through two dedicated bump pairs over the PLL. Their straps on M8 and M9 are the
only wires over it. Keep the chip's own routing and fill off the PLL as well.

The AVDD static drop from the bumps to the PLL's pins must stay within 2%
(14 mV), which at 2 mA allows about 7 ohm. Bring AVDD and AVSS to those bumps
separately from the core supply.

The core supply comes from a bump array onto the block's M8 and M9 mesh. The
block's static drop budget is 2.5% of the core supply, 2.0% at the top level and
0.5% inside each slice. Any drop in the package or the bumps comes on top, so
allow for it in the chip's own budget. The IR analysis uses 1.5 mW for each of
the 40 SRAMs.

TCP receive engine
==================

The TCP receive engine sends segments on ``in_*`` as the interface specification
describes. Beyond the bus rules, it has these duties.

* Set a connection up before sending its segments, and send none until the
  CONN_CMD write has ended.
* Send segments aligned to the connection's marker phase, with start and
  length multiples of 4 bytes from the phase. A misaligned segment is dropped
  as DROP_MISALIGNED.
* Keep segments within 4,096 bytes and within the 65,536-byte receive window
  beyond the in-order point.
* Treat a segment that the block dropped (DROP_WINDOW to DROP_MISALIGNED) as
  never received. Do not acknowledge it, so that the peer retransmits it. A
  DROP_DUPLICATE needs no action.
* After a TRIMMED event with position ``q``, treat the bytes from ``q`` to the
  end of that segment as not received, and do not acknowledge beyond ``q`` until
  they have been received again.
* After a connection error, treat the connection as failed. Its later segments
  are dropped until software sets it up again.

The block raises no event for a segment that it takes, so the TCP engine learns
of a drop only from its event. Events carry 17 bits of sequence number, which
you extend from the connection's window. The events go to the receive queue
manager on ``evt_*``, so the drop and TRIMMED events must also reach the TCP
engine, by a copy of the port or through the queue manager.

An in-order segment of a connection that is set up, aligned to the marker phase
and within the rules above is never dropped. You can therefore acknowledge
in-order data as you send it, up to any TRIMMED position. A segment's drop
event leaves ``evt_*`` before any event of a later segment of the same
connection, but the block gives no sign that it has taken an out-of-order
segment. Before you acknowledge bytes that an out-of-order segment brought, make
sure that no drop event for that segment can still come.

DDP placement engine
====================

The placement engine takes one beat per cycle on ``out_*``. It may hold
``out_ready`` low at any time, at the cost of throughput.

* Every beat carries a complete descriptor. Place its bytes at ``offset``
  within the ULPDU of the FPDU at ``fpdu_seq`` on connection ``conn``. Beats of
  different connections interleave in any order, and a connection's beats come
  in stream order.
* Status 1 and 2 on an FPDU's last beat are its CRC verdict.
* Status 3 means that the verdict comes later as an FPDU_GOOD or FPDU_BAD event
  with the same connection and the low 17 bits of ``fpdu_seq``. Hold the FPDU's
  completion until that event arrives. The event can arrive before the beat,
  because the two ports are not ordered with each other.
* A status-3 FPDU gets no verdict if its connection is torn down, set up again,
  reset or ended by a connection error first. Discard it then.
* After a core reset, or a connection error, an FPDU whose last beat has not
  come will not be completed. Discard it.

The verdict events go to the receive queue manager with the others. Route them
to the placement engine as well, or let the queue manager pass them on.

Receive queue manager
=====================

The receive queue manager takes events on ``evt_*``, one per cycle at most, and
may hold ``evt_ready`` low. While it does, the slices' event buffers fill and
the slices stop, so the ingress will soon stop too. Take events promptly.

Hand-off views
==============

The repository's Makefile builds the views below from its own checkout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - ``mpa_top`` with the eight slices, and ``mpa_slice`` alone
   * - LEF
     - Abstract of ``mpa_top`` and of ``mpa_slice``, and of ``core_pll`` (about
       30 x 40 um, pins as the analog team gives them, obstruction over M1 to
       M7)
   * - Liberty
     - ``mpa_slice`` and ``core_pll`` at SS, TT and FF
   * - Netlist
     - Verilog netlist of each level, scan inserted
   * - SPEF
     - Extracted parasitics of each level, for flat timing across both
   * - SDC
     - Constraints of each level in the ``func`` and ``shift`` modes
   * - Partition budgets
     - The slice's port budgets, 0.60 ns outside and 0.40 ns inside, as a
       document and as SDC

Flat timing across both levels uses the top's netlist and SPEF with the slice's
netlist and SPEF read for each of the eight instances. The SRAMs' Liberty is a
typical view only, so every timing figure through an SRAM is an estimate until
the kit gives corner views.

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
builder stops on a register that has it. In run SP1 the slice holds 44 groups
(616 cells, 1.1% of its placed cells) and the top 58 groups (812 cells, 1.1%).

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
