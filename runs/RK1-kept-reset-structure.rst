==============================================
RK1: kept reset and lock gates, 12:08 to 12:45
==============================================

This run put every gate on a raw reset or lock path of ``mpa_top`` behind a
wrapper of a kept kit cell, and rebuilt the top from synthesis to its final
layout on the slice views of SO5.

Cause
=====

The test-mode selection of each reset synchroniser and column stage, the core
reset request and the two crossing-reset ANDs were written as plain logic.
Synthesis had folded them into OA222 gates, and two written reasons rested on
that form: the func-mode ``other`` reset crossings of the sign-off
configuration, and the shift-mode false path from
``u_pll_ctrl.core_enable`` to the core's asynchronous pins. A later synthesis
or repair could build the same functions in a form where a raw reset or lock
edge reaches the clears as a glitch, and the reasons would no longer hold.

Fix
===

Three wrappers in ``rtl/common`` each instantiate one kit cell, as the clock
gate does. ``mpa_reset_select`` (OA21x2) gives ``rst_in_n AND (release_n OR
test_mode)``, and serves each synchroniser, each column stage and the core
request. ``mpa_lock_gate`` (OA21x2) gives ``(lock OR bypass) AND enable``.
``mpa_reset_and`` (AND2x2) joins the two resets of each crossing. The lock gate
now reads the controller's ``applied_bypass`` register instead of the PLL's
bypass pin, which is ``test_mode OR applied_bypass``, so no gate of synthesis
lies between a register and the request. Synthesis sets dont_touch on the 13
cells by name and type, and the layout flow does the same before the floorplan
(``flow/mpa_top/kept_cells.tcl``, which stops unless it finds 13). Their nets
may still get buffers.

The test-mode reset proof now first lists the 13 instances by name and cell
and fails when one is missing or has another cell. The benches and the unit
test take the kit's OA and SIMPLE cell models beside the clock gate's.

In shift mode the kept selection's ``test_mode`` input blocks the arc from
the request, so the timer finds no path from ``u_pll_ctrl.core_enable`` to the
core's asynchronous pins. With that false path taken out of the shift
constraints, a probe in sta found 0 such paths on RK1's final netlist and 14
on R22's, so the exception is removed. The two func-mode ``other`` crossing
entries now describe the kept gates, and the general one is bounded to the
register block and the PLL controller, because without a destination it also
covered the columns.

Results
=======

Synthesis kept all 13 cells (``kept reset and lock gates: 13``), and the
floorplan stage set dont_touch on 13 (``Kept cells: 13 reset and lock
gates``). In the final database all 13 still have their names, their cells and
dont_touch set. Sourced on R22's floorplan database, the flow's script stopped
with ``expected 13 kept reset and lock gates, found 0``. The proof, run with
``make test-mode-resets-top``::

  PASS every asynchronous pin is a function of the input ports in test mode (13 nets), with the 13 kept reset and lock gates
  PASS every asynchronous pin is a function of the input ports in test mode (214 nets), with the 13 kept reset and lock gates

On a copy of the synthesized netlist with
``u_reset_gen.u_ref_crossing_and.u_cell`` changed to AND2x4 it failed::

  Test-mode resets: missing u_reset_gen.u_ref_crossing_and.u_cell AND2x2_ASAP7_75t_R
  FAIL 1 of 13 kept reset and lock gates missing or of another cell

``signoff run signoff/mpa_top.toml --only crossings,equiv,rtl`` passed all
three groups (equiv 6 of 6, rtl 6 of 6, crossings 9 of 9). The raw request now
reaches every clear through one kept gate, so the two func-mode entries cover
1,232 and 704 crossings against 320 and 296 on TS3. Without the column entry
the crossings check failed on 1,248 unlisted crossings, and without the
general entry on 704, so each entry is needed. A further run with ``--only
design,exceptions`` passed both (design 14 of 14, exceptions 3 of 3 with 23
exceptions), so every remaining exception still matches real paths. The four-state reset run,
``make sim SIM_TESTS="resets pll"`` and ``make units`` passed, and passed again
once the 20-byte FPDU changes of the slice (F1 to F3) were merged in.

.. list-table:: The top before and after
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - R22
     - RK1
   * - Cells after synthesis
     - 44,123
     - 44,005
   * - Kept reset and lock gates
     - 0
     - 11 OA21x2, 2 AND2x2
   * - Standard cells, final
     - 82,752
     - 86,137
   * - Timing repair buffers, final
     - 24,477
     - 27,790
   * - Setup slack, flow's final report
     - +24.58 ps
     - +5.39 ps
   * - Hold slack, flow's final report
     - +7.99 ps
     - +11.12 ps
   * - Shift-mode exceptions on the reset pins
     - 1 false path
     - none
   * - Func-mode ``other`` reset crossings
     - 320 and 296
     - 1,232 and 704

What failed or went unchecked
=============================

The layout was rebuilt only as far as the checks above needed. Slack,
electrical, structure, gatesim and the other sign-off groups were not run on
RK1, so the setup margin of +5.39 ps in the flow's report is not
a sign-off figure. The layout has 3,385 more cells than R22, mostly repair
buffers (1,600 endpoints needed hold repair after the clock tree against 1,320
in R22). The synthesized netlist differs from R22's beyond the 13 cells, and
the cause of the extra buffers was not traced. The PLL checks, the scan shift
and the flat timing were not rerun. RK1's layout takes SO5's slice views and
was built before the F3 slice was merged, so the top must be built again on
the F3 slice's views.

The crossing entry for shift mode still matches no crossing, as in TS3,
because the check does not search shift mode. Its reason was restated for the
kept gates and was not verified by a run. The reasons of the ``other`` entries
are not verified by the check either. That no selection gate glitches rests on
reasoning about each cell's function, not on a simulation with delays. A
crossing's AND gate can pass a short high pulse when one raw reset rises as the
other falls. That is listed as a weakness in the specification, and no test
covers it.

The first attempt at ``make synth-top`` began to rebuild the slice, because the
slice views were copied into a build folder that holds no slice layout for make
to trace them to. It was stopped during the slice's clock tree, and the top was
then built with the slice views marked as up to date (``make -o``).
