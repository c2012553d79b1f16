===========================================================
SP0 and SP1: spare cells in both levels, 12:13 to 13:45 UTC
===========================================================

Both levels now carry groups of spare cells for a later fix in the metal
layers alone. ``flow/hooks/spare_cells.tcl`` runs before detailed placement
(``PRE_DETAIL_PLACE_TCL``) and lays one group at each point of a regular grid
over the core, 24 x 22 um in the slice and 40 x 40 um in the top
(``SPARE_PITCH_UM``). A group takes the free row place nearest its point,
within half a pitch, clear of taps, macros with their halos and placement
blockages, so points inside an SRAM, a slice or the PLL's keep-out get none.
Each group lies in one row and holds a low and a high tie, ``NAND2x1``,
``NOR2x1``, ``AND2x2``, ``OR2x2``, ``AOI22x1``, ``OAI22x1``, two ``INVx2``,
two ``BUFx2``, an ``AO22x1`` (the kit has no multiplexer) and an ``SDFHx1``,
14 cells at the regular threshold (``SPARE_GROUP``). Every input is tied and
every output open. The cells are FIRM, and all but the flop are
``dont_touch``, as are the tie nets. The integration notes give the names,
the ECO steps and the generated table of groups.

The stage was chosen so that the scan stitch, which runs after global
placement, and placement's repair never see the spares, while detailed
placement clears the standard cells from under them. The flop's clock, data,
scan input and scan enable are on the low tie, so the tree builder, the chain
reorder and timing pass it by. It is left without ``dont_touch`` because the
tree builder stops on a ``dont_touch`` register.

Faults on the way
=================

The first slice build named each tie net as its tie cell. The sign-off's
``rtl`` check failed at once: its netlist reader can't hold a cell and a net
of one name (``Cannot add cell `\spare_g0_tiehigh' because a signal with the
same name was already created``). The nets are now ``spare_gN_low`` and
``spare_gN_high``.

The spare flops broke two of the project's scan checks. The floorplan check
(``make check-slice``) failed ``16319 of 16363 scan cells on the chains``, and
the scan tracer of the scan-shift target stopped with ``44 scan flops on no
chain, first spare_g0_sdfh``. Both now leave out a scan flop whose clock is
tied. The floorplan check adds a check that every such flop has D, SI and SE
tied as well, and the tracer fails if such a flop is found on a chain. The
SLVT share script was left as it is, and counts the spares as cells of the
regular threshold. The flat timing script was left as it is too, since the
spare flop has no clock.

At a 36 x 30 um grid the top took 87 groups (1,218 cells, 1.7%), three rows
of them in the spine, so its grid was widened to 40 x 40 um.

Checks seen to fail
===================

The floorplan check was run on a copy of the placed slice's DEF in which
``spare_g0_sdfh`` had SE on ``scan_en`` instead of its tie. It failed::

    FAIL  44 spare scan flops with the clock tied, off the chains, each with D,
          SI and SE tied (1 not, such as spare_g0_sdfh)

``scripts/spare_table.py`` was run with a placement list in which
``spare_g5`` had moved by 1 um. It failed and left the document unchanged::

    spare table: ERROR mpa_slice: spare_g5 at (130.572, 12.150), placed at (131.572, 12.150)

The tracer's new failure, a tied-clock flop on a chain, was not provoked.

Runs
====

SP1 is the build with spares, from synthesis on, with the scripts of commit
``9a8bf9b``, whose last change, after the build, reworded only the spare
comment in both ``config.mk`` files. Synthesis ran from a copy of its script
with fewer threads. SP0 is the same commit built again with
``PRE_DETAIL_PLACE_TCL`` empty, the top on SP0's slice views, and timed by the
sign-off command (slack and electrical) with a copy of each level's
configuration that points at it. Its placed cells (55,110 and 70,627) and its
sign-off slacks equal those of SO5 and TS3, the signed-off layouts.

Lines from the partial sign-off runs of SP1::

    mpa_slice  PASS  lvs          7 of 7 items passed, 193 s
    mpa_slice  PASS  equiv        6 of 6 items passed, 235 s
    mpa_slice  PASS  rtl          7 of 7 items passed, 570 s
    mpa_slice  PASS  electrical   13 of 13 items passed, 614 s
    mpa_slice  PASS  slack        48 of 48 items passed, 616 s
    mpa_slice  PASS  placement    4 of 4 items passed, 25 s
    mpa_slice  PASS  structure    7 of 7 items passed, 34 s
    mpa_slice  PASS  constrained  19 of 19 items passed, 1932 s
    mpa_slice  PASS  clocks       10 of 10 items passed, 1932 s
    mpa_top    PASS  equiv        6 of 6 items passed, 476 s
    mpa_top    PASS  lvs          7 of 7 items passed, 870 s
    mpa_top    PASS  rtl          6 of 6 items passed, 956 s
    mpa_top    PASS  electrical   13 of 13 items passed, 970 s
    mpa_top    PASS  slack        48 of 48 items passed, 974 s

.. list-table:: Both levels without (SP0) and with (SP1) spares
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - Slice SP0
     - Slice SP1
     - Top SP0
     - Top SP1
   * - Spare groups, cells
     - 0
     - 44, 616
     - 0
     - 58, 812 (and 616 in each slice)
   * - Placed cells (taps and fill left out)
     - 55,110
     - 55,509
     - 70,627
     - 74,263
   * - Spares' share of the placed cells
     -
     - 1.11%
     -
     - 1.09%
   * - Repair buffers and inverters
     - 7,524
     - 7,461
     - 24,481
     - 27,352
   * - Clock tree buffers
     - 1,418
     - 1,376
     - 1,334
     - 1,355
   * - Standard cell area (um²)
     - 10,141
     - 10,195
     - 13,508
     - 13,858
   * - Utilization of the core
     - 63.4%
     - 63.6%
     - 78.7%
     - 78.8%
   * - Setup slack, flow's final report
     - +46.0 ps
     - +69.0 ps
     - +24.6 ps
     - +13.9 ps
   * - Setup slack, sign-off, func SS
     - +53.5 ps
     - +73.2 ps
     - +26.6 ps
     - +13.5 ps
   * - Hold slack, sign-off, FF
     - +3.6 ps
     - +4.5 ps
     - +10.2 ps
     - +9.1 ps
   * - Timed endpoints, sign-off
     - 68,744 (SO5)
     - 68,744
     -
     -
   * - lvs, equiv, rtl
     - not run (passed in SO5)
     - PASS
     - not run (passed in TS3)
     - PASS

The repair and clock tree figures are the classes of the flow's final
report. The utilization of the top counts the slices and the PLL.

The slice's spares cost 399 placed cells in all: 616 spares, and 217 fewer
cells from placement's repair and the clock tree. Its setup slack rose by
19.7 ps and its hold slack by 0.9 ps. Detailed placement and repair take other
paths once the spares are in, and no run here separates that from any effect
of the spares themselves. The top's cells grew by 3,636, of which 812 are
spares and 2,866 repair buffers, and its setup slack fell by 13.1 ps. The top's worst setup path now runs
from ``scan_in[35]`` into ``u_slice3``'s scan input (+13.5 ps), next to
``out_ready`` into the egress skid buffer's clock gate (+13.9 ps), where SP0's
ran from ``out_ready`` to ``u_egress_port.u_skid.count[0]`` (+26.6 ps).
The top is synthesized on the slice's views, and the slice with spares has
other port timing, so the top's netlist (44,045 cells against 44,123) and its
repair differ as well. SP1's top was not built on SP0's slice views, so the
part of that change due to the top's own spares was not measured.

Other checks of SP1
===================

``make check-slice`` passed 47 of 47 checks on the placed slice, with 44
spare scan flops off the chains and utilization at 61.7%. The scan-shift
target passed on the routed slice (``SCAN SHIFT PASS``, eight chains of 2,039
and 2,040 flops, 44 spare flops left out). The tracer alone passed on the
top's final netlist with the slice's, 68 chains, 154,899 flops on the chains
and 410 spare flops (58 of the top and 44 in each slice) left out. The
macro and supply check (``scripts/check_placed_layout.tcl``) passed on the
placed slice, spares included.
The PLL checks passed 18 of 18 on SP1's top (both corners), and clock
insertion passed at both corners: 558.9 ps with 52.8 ps of skew at the slow
corner and 364.0 ps with 41.4 ps at the fast one (limits 595 and 100 ps).
The top's scan shift in the simulator passed on its 68 chains
(``SCAN SHIFT PASS``, 12,198 shift cycles, no wrong bit).

SP1's top fails the SLVT share and clock slew check (``make
slvt-share-top``). The SLVT shares pass (top 7.1%, slice 8.8%, at most
35%; the spares count as regular-threshold cells), but the clock slew at the
typical corner is 65.8 ps at ``clkbuf_leaf_0__029615_/A`` in both modes,
against the specification's 60 ps. SP0's top passes the same check in both
modes at 54.7 ps. The failing net is one branch of the tree builder's tree for a
gated clock of the top: a ``BUFx24`` at (28.8, 155.8) um drives 24 leaf
buffers over the west end of the spine, the farthest at (8.2, 129.3) um. The
spare group ``spare_g4`` at (18.6, 141.2) um lies within that stretch. SP0
built that clock's tree otherwise (31 leaves, no ``BUFx24``) on its own
netlist and placement, so the cause was not pinned on the spares or on the
slice's changed views, and it was not mended in this run.

``make check-top`` on the top's placed layout failed 8 of 31 checks: pin sides
(64 misplaced, such as ``scan_in[36]``), flops without scan, and the tracing
of the top's four chains, which it follows only through buffers and
inverters. Its spare check passed (58 spare scan flops tied). The same check
on SP0's placed top failed 7 of 30 in the same way, so these failures come
before the spares; they were not looked into further here. The tracer and
the scan shift above judge the top's chains on the final netlist.

What was not run
================

No whole sign-off was run, and of the sign-off command's checks only those
listed above. Its ``lvs`` has no device deck for the kit: it traces the GDS's
metal and vias to the cells' pins, so it says nothing about the spare cells'
insides. Of the project's own checks (``SIGNOFF_CHECKS``), flat timing across both
levels passed in func mode at the slow corner (setup +22.0 ps, hold +21.8 ps)
and at the fast corner (setup +219.2 ps, hold +6.9 ps), with no unconstrained
endpoint. Its two shift mode runs were stopped unfinished at the end of the
session. The four-state runs
were not made; they read the RTL, which the spares don't touch. The spares were not used in a trial ECO, so the
metal-only steps in the integration notes rest on the layout, not on a run.
