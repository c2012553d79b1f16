=============================================
HO4: the slice's views for the top's sign-off
=============================================

RL7's hand-off read the top's functional constraints at SS back with 16.182 ps
of setup, where the top's sign-off run had 10.874 ps, and failed its 1 ps
rule (``runs/RL7-release-run.rst``). The two runs read different timing
models of the slice: the sign-off run the views that the layout flow writes
(``build/flow/mpa_slice/views``), the hand-off its own models of each mode.
HO4 finds where those models part, and makes one set of slice views serve
the top's sign-off and its hand-off.

The runs below were made on 2026-12-26 (UTC) on RL7's build folder (a clean
clone of ``acfa456``), whose layouts are release 1.1's.

The two models
==============

The flow writes its views from its final constraints without their driving
cells (``scan_en`` free), on the flow's own extraction (``6_final.spef``), in
one session a corner. The hand-off writes a model of each mode from the
stand-alone constraints without driving cells, on the sign-off run's
extraction, and both finish their models with the adders' arcs (MA1).

The first entry of every table of the two SS models was compared, pin by pin
(a scratch script, not in the project). The flow's view differs from the
hand-off's functional model by -16.53 to +18.33 ps, at SS, on the arcs of
the data pins; by -11.10 to +12.21 ps at TT and -7.72 to +8.41 ps at FF:

.. code-block:: text

   scan_in[0]    hold  rise  flow view  12.45   hand-off model  28.98 ps
   scan_in[0]    setup rise  flow view  71.46   hand-off model  53.13 ps
   in_data[142]  hold  rise  flow view  90.23   hand-off model 105.56 ps
   in_data[142]  setup rise  flow view -21.10   hand-off model -38.38 ps

The hand-off's functional and shift models are equal on every arc that
both have, but for ``reg_req_valid`` and the minimum period, so the mode's
constraints are not what parts the two. RL7's record put the gap down to
those constraints; that reading was wrong.

The two paths from ``scan_in[0]`` and ``in_data[142]`` were then timed in
OpenSTA on the slice's final netlist with the stand-alone functional
constraints at SS, once on each extraction (a scratch session). The
capturing clock arrives within 0.7 ps of itself in both, but the data path
is longer on the flow's extraction: 185.2 against 169.3 ps from
``scan_in[0]``, 83.4 against 72.9 ps from ``in_data[142]``; the first net
of the scan path loads its buffer with 12.58 fF against 11.19 fF. The flow's
views therefore ask up to 16.5 ps less hold and up to 18.3 ps more setup
than the slice shows on the sign-off run's parasitics. The top was signed
off on those views in RL7, so its hold figures at the slices' inputs rested
on the flow's extraction.

Change
======

``make signoff-views-slice`` writes the slice's sign-off views, one for each
corner, the way the hand-off writes its models, on the slice's sign-off
run's parasitics, once that run is shown to have read the final layout, and
from the flow's final constraints, so that ``scan_en`` stays free and one
model serves both modes. The top's sign-off reads them (``slice_libs`` in
``signoff/mpa_top.toml``), and ``make signoff`` writes them between the two
levels' sign-off runs. The hand-off copies them next to the slice's models
of each mode, once the top's sign-off report shows it read them, and times
the top on them: its constraints, models and read-backs.
``handoff-signed-layouts`` checks the copies. The top's synthesis and layout
keep the flow's views, which exist before the slice's sign-off does.

Results
=======

The three views were written from 17:38 to 17:40 (70 s, three sessions side by side).
Against the hand-off's functional models their table entries differ by
-0.27 to +1.05 ps at SS (``evt_credit`` setup), at most 0.59 ps at TT and
0.37 ps at FF, and they keep ``scan_en``'s arcs, which the functional model
has not.

The top's record on RL7's layouts with the new views (``signoff run
signoff/mpa_top.toml --only bench,size,placement,routing,power,slack,
constrained,exceptions --record``, 17:40 to 18:07) passed every group and
gave setup +16.182 ps at SS, as RL7's read-back on the hand-off's models did,
hold +5.001 ps at FF, as before, and 186.23 mW. The top's layout then
changed after this (runs K2 and K3 in ``runs/CK1-clock-trunk.rst``), and
the release's figures were recorded again on K3's layout, on the same
views.

The new check fails on a bad input: on RL7's build, whose top sign-off read
the flow's views, ``make handoff-signed-layouts`` stopped with (the build
machine's folder left out of the report's path)

.. code-block:: text

   handoff: build/flow/mpa_slice/signoff_views/mpa_slice_slow.lib is not among the inputs of build/signoff/mpa_top/report.json
   handoff: build/handoff/mpa_slice/mpa_slice_ss.lib differs from build/flow/mpa_slice/signoff_views/mpa_slice_slow.lib
   make: *** [tools/handoff.mk:331: handoff-signed-layouts] Error 1

A first form of the fix, which timed the top's hand-off on the flow's views
instead, passed all 12 read-backs (gaps under 0.001 ps) and all 12 model
comparisons on RL7's build (17:25 to 17:32), but it would have handed off
top models resting on the flow's extraction, and was not kept.

Still open
==========

The flat checks (flat timing, clock insertion, clock-tree slew) read both
levels' flow extractions, as in release 1.0, so their figures compare with
1.0's; on the flow's extraction the slice's data paths are longer, which
flatters hold inside the slices in those checks. The slice's own sign-off
judges its hold on the sign-off run's extraction. A trial session of the
project's flat timing in mode ``func`` on K3's layouts (19:45 to 20:00, not
a project target), with the top's SPEF from K3's sign-off record run and
the slice's from RL7's sign-off run, on the same slice layout, gave setup
+31.9 ps at SS and hold +5.5 ps at FF, against +31.1 and +5.9 ps on the
flow's extractions.
