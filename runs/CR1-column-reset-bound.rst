=============================================
CR1: the core request's bound into the columns
=============================================

Flat timing of both levels, on RL3's layouts (top rebuilt at ``f645054``,
slice from RL1), failed setup at SS in mode ``func`` by 70.9 ps, with a total
of -13,086.6 ps over the slices' reset pins. The path ran from the PLL
controller's ``applied_bypass`` register (``ref_clk``) through the kept lock
gate, the core reset request and column 0's reset gate to the clears of
``u_slice4``'s registers, 1,105.7 ps against the one core period that the
functional constraints gave every path from ``ref_clk`` to ``core_clk``. The
top's own sign-off, which reads each slice as its timing model, passed.

Cause
=====

The bound was wrong for this input, not the layout. A column's reset is the
kept OA21x2 of its reset stage: the raw request AND (the stage register OR
``test_mode``). The stage register is cleared by the same request and loads
the core synchroniser's output, which stays low for two core edges after the
request's release reaches the synchroniser, so the register rises on the
third core edge at the earliest. A release that reaches the gate within two
core periods finds the register low and passes no edge; the columns and the
slices are released by the stage registers, on core paths that flat timing
times (+125.8 ps at SS). The request's assertion from the controller comes
five reference periods before the PLL is powered down.

Fix
===

``flow/mpa_top/func.sdc`` bounds the request into each column's gate by two
core periods: both edges from ``ref_clk`` (the controller's flags and the raw
lock, which the PLL's view launches from ``ref_in``), and the release from
``core_rst_n``, whose assertion keeps half of the port's reset length. Every
other path from ``ref_clk`` to ``core_clk`` keeps one core period.

The first form of the reference-domain bound started at the clock
(``-from [get_clocks ref_clk]``). The timer applied it (flat timing below,
and sta at the top alone, where it bounds the bypass path into
``u_slice4/rst_n`` at 2,000 ps), but the sign-off command's exception audit
found no path under it (``--only exceptions,constrained``, 20:14 to 20:35):

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 1238 s
           fail paths: 1 of 23 exceptions match no path in any mode: set_max_delay at flow/mpa_top/func.sdc:170

The bound now names its sources: the clock pins of the controller's core
enable and applied bypass registers, and the PLL's ``ref_in``, from which
its view launches the raw lock. sta at the top alone applies it to both the
bypass and the lock paths (2,000 ps).

Record
======

With the named sources, the same groups ran again with ``--record`` on RL3's
layouts (20:47 to 21:09) and passed; the figures that moved were written to
``runs/signoff.csv`` for the release run to be compared with:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 1273 s
   PASS  exceptions   3 of 3 items passed, 1274 s
   figures: timed_endpoints=1.0909e+05 exceptions=23 excepted_endpoints=3319 max_delays_ns=37

The premises are asserted by ``make column-release``
(``tests/unit/top/mpa_column_release_tb.sv``): the controller, the reset
generation and four stages, wired as in the top, with the PLL model, random
controller settings (divider 2 to 12, bypass, power-down) and random core,
reference and fabric resets. It asserts that a column's reset rises only with
a core clock edge and its stage register high, that a stage register rises no
earlier than the third core edge at which the request is high, and that the
applied bypass changes only with the core enable low since the previous
reference edge (or in the controller's own reset, which clears both).
``make column-release-faults`` builds it with a planted fault for each
assertion (gates held open, a stage loading the request, the bypass forced
while the core runs) and requires each to fail.

The first version of the bench failed on two faults of the bench itself:
it counted a core edge that coincided with the request's release as later
than the release, where the synchroniser's first stage took it, and it
failed a bypass change that the controller's own reset made together with
the enable's fall. A fault that left the stage register without the
request's clear was not caught, since every reset in the bench lasts longer
than a core period and the register loads the low synchroniser output
before the release; it was replaced by the open-gate fault.

Results
=======

.. list-table:: Column release bench (``make column-release``, ``make column-release-faults``)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Seed
     - Column releases
     - Request releases
     - Bypass changes
     - Failures
   * - 1
     - 704
     - 186
     - 46
     - 0
   * - 2
     - 696
     - 188
     - 40
     - 0
   * - 3
     - 756
     - 209
     - 56
     - 0

Each of the three faults failed the bench at its first event (515 to 518 ns).

Flat timing on RL3's layouts with the new constraints (``make flat-timing-top
FLAT_TIMING_MODES=func``, 12 minutes at 8 threads):

.. code-block:: text

   Flat timing: func slow setup worst 6.7 ps, total 0.0 ps
   Flat timing: func slow hold worst 20.9 ps, total 0.0 ps
   PASS  flat timing in func mode at the slow corner
   Flat timing: func fast setup worst 245.0 ps, total 0.0 ps
   Flat timing: func fast hold worst 2.8 ps, total 0.0 ps
   PASS  flat timing in func mode at the fast corner

The worst setup path is now the release from ``core_rst_n`` through
column 0's gate into ``u_slice4/u_ingress.desc_write[1]``: 2,028.2 ps against
2,034.8 ps. The port's delay places its edge at the registers' mean clock
arrival (533.5 ps at SS), so the bound counts from there and is that much
tighter than two periods after the port's edge; 590 ps of the path is the
buffer chain from the port to the request gate. The path from the
controller's flags into ``u_slice4``'s clock gate enable, +0.3 ps with a
first version that bounded only the rising edge, is inside the new bound.
The worst hold, +2.8 ps at FF, is unchanged from RL3 and below +5 ps: from
the port ``in_data[483]`` into ``u_ingress_port.skid_beat[483]``, a register
whose clock arrives 70.4 ps after the mean clock arrival (295.2 ps) from
which the port's zero minimum delay counts. Two hold buffers (HB3, HB2)
carry the path to 382.6 ps against 379.8 ps required.

The slice's timing model under-states this path
===============================================

At the top alone, sta with the slice's model gives ``u_slice4/rst_n`` a setup
of 90.1 ps (falling) and 98.1 ps (rising), and the bypass path arrives there
at 787.0 ps. Read flat, the same rising reset passes 288 ps of buffers inside
the slice (two of them hold buffers) before the registers' clears, whose
recovery is 34.8 ps. The model keeps
one check for the port, so the top's own sign-off saw 1,123 ps of slack where
flat timing saw -70.9 ps under the old bound. Reset paths into the slices are
therefore judged by flat timing, and the integration notes say so.

Not run
=======

Flat timing in shift mode and the other own checks were not rerun on RL3's
layouts here; the release run that follows runs them all on its own
layouts.
