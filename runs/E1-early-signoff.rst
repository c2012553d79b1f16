=====================================
Early sign-off on the placed DEFs, E1
=====================================

The sign-off command's early run checks constraints, exceptions and placement on
a placed DEF with ideal clocks and no parasitics. E1 ran it on the slice's
placed DEF of that time and on T4's placed top, each as a partial run with its
own output folder under ``build/flow/signoff/``, on the working tree of that day
before the commit that carries the constraints.

Slice
=====

E1a (00:56 to 00:58) ran with ``signoff/mpa_slice.toml`` as it then stood and
failed in its sdc check, with 10 of 20 items passed::

  FAIL  sdc          10 of 20 items passed, 96 s
        fail derate/func: fakeram7_64x256 -early -cell_check, fakeram_256x64 -early -cell_check, fakeram_256x128 -early -cell_check: the derate helps, by 10%
        fail input_delay/func: evt_credit, in_data[0], in_data[100] and 622 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.6] ns as written at SS)
        fail driver/func: clk, evt_credit, in_data[0] and 623 more: driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver

There were two causes. The constraints derated the SRAMs' early timing checks,
a derate that helps timing, by 10%. The configuration gave no budgets, driver or
load for the slice's ports, because the specification's limits for the slice
have none.

The derate on the SRAMs' cell checks was taken out of the constraints, and the
configuration was given port entries: 0.6 ns for the ``in_``, ``out_``,
``evt_`` and ``reg_`` ports and ``rst_n`` in functional mode, 40% of the period
for the scan ports and for every port in shift mode, a ``BUFx2_ASAP7_75t_R``
driver and a 10 fF load. E1b (00:58 to 01:00) then passed::

  PASS  sdc          20 of 20 items passed, 109 s
  figures: timed_endpoints=36830 exceptions=2 excepted_endpoints=0

Top
===

The first top run, with a trial configuration on the slice's abstract at the
slow, typical and fast corners, failed in sdc, because an input delay set on
``u_pll/lock`` replaced the timing of the paths that reach it. The delay was
removed. E1c (01:06 to 01:11) then passed on T4's placement::

  PASS  constrained  19 of 19 items passed, 168 s
        note: 64 scan pins have no driver yet, which only an early run allows: scan_out[10], scan_out[11], scan_out[12] and 61 more
  PASS  exceptions   3 of 3 items passed, 168 s
        note: paths through the arcs disabled at flow/mpa_top/func.sdc:9 are not timed
        note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at flow/mpa_top/func.sdc:105, flow/mpa_top/shift.sdc:70

.. list-table:: Before and after
   :header-rows: 1
   :widths: 16 14 30 40

   * - Run
     - Level
     - Verdict
     - Failed
   * - E1a
     - slice
     - FAIL
     - sdc, 10 of 20
   * - E1b
     - slice
     - PARTIAL, all run checks pass
     - none
   * - first top run
     - top
     - FAIL
     - sdc, input delay on the PLL's lock
   * - E1c
     - top
     - PARTIAL, all run checks pass
     - none

Not checked
===========

An early run leaves out the clock tree, parasitics and every check that needs a
routed layout. The hold false path from ``u_pll/lock`` (``func.sdc`` line 105,
``shift.sdc`` line 70) needs a proof or a testbench assertion that the lock is
asynchronous, which these runs did not give. The arc disabled at ``func.sdc``
line 9 was later found to zero every delay in the timer, as
`R1-top-clock-tree.rst <R1-top-clock-tree.rst>`_ describes.
