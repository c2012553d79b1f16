========================================
MA1: the adder arcs that the models lost
========================================

Release run RL5's hand-off (``make handoff`` on 7b98eb9's layouts) stopped
at its first model comparison: the slice's func SS model gave the input
``evt_credit`` 69.59 ps of setup against ``core_clk`` where the timer on the
routed netlist and the sign-off run's SS parasitics gave 83.62 ps (-16.8%,
against 2%). Every other sampled arc of that model was within 1.7%. The
runs below were made on 2026-12-26 (UTC), on RL5's hand-off files unless
named otherwise.

Cause
=====

OpenSTA, zero input delay at ``evt_credit``, the hand-off constraints
without port delays or driving cells (the comparison's timer step), 02:21:

.. code-block:: text

   evt_credit (in) v  input974/Y (HB1xp67)  _064487_/Y (INVx1)  _064488_/CON (FAx1)
   _064489_/Y (INVx1)  _064490_/CON (FAx1) v  _064490_/SN (FAx1) ^  scan_mux_164/Y (AO22x1)
   hold9523/Y  hold11726/Y  u_events.credits[1]/D ^      arrival 251.13 ps
   clock latency 188.52 ps, library setup 21.01 ps        slack 916.38 ps (setup 83.62 ps)

The path leaves the second full adder through the arc from its output CON
to its output SN. The kit's ``FAx1`` and ``HAxp5`` carry such arcs
(``related_pin : "CON"`` on pin SN); they are the only arcs in the kit that
start at an output pin. Timed each way from each input edge to each edge
at the register, the port gave setup constraints of 70.00 ps (rise to
rise), 83.47 (rise to fall), 83.62 (fall to rise) and 61.24 (fall to
fall): the model's 69.59 and 68.74 are the paths that do not pass CON to SN.

With ``set_disable_timing -from CON -to SN`` on both cells the same session
gave 70.00 ps (rise) and 69.16 ps (fall) of setup and 99.82 and 89.02 ps of
hold, against the model's 69.59, 68.74, 100.70 and 89.91: within 0.9 ps,
as close as the model's other arcs are to the timer. The model writer
leaves those arcs out; the place-and-route tool's own timer does follow
them (916.79 ps of slack on the same path). The model that OpenSTA's
``write_timing_model`` wrote gave 60.5 ps, as one value for
every slew, and was no alternative. The writer's setting for inputs that
carry one signal into one gate changed nothing.

The other three comparisons of RL5's hand-off ran for the first time
(02:23 to 02:27) and passed: the slice in shift mode (56 arcs), the top in
func mode (26 arcs; 10 figures and 21 ports not comparable, each with its
reason) and in shift mode (59 arcs).

Fix
===

Each written model is finished by ``scripts/handoff_model_arcs.tcl`` and
``scripts/liberty_shift.py``. The first loads the netlist, parasitics and
constraints that the writer read, finds every library arc that starts at an
output pin and the design's cells that use one (1,092 in the slice, 18 at
the top), and takes the ports in the fan-in or fan-out of those cells. Each
such port is timed on both edges, with the arcs on and with them disabled,
and every difference is written to a table. The second adds each
difference to the port's setup or hold table of that edge (or to its late
or early clock-to-output table), and stops where it finds no table or more
than one.

In the slice only ``evt_credit`` reaches such a cell; at the top, in
functional mode at SS, no port does (``evt_ready``, the one port whose
fan-in holds one, is timed against the PLL's core clock, which the top's
model has no arc for). The differences added to the slice's views:

.. code-block:: text

   corner   setup rise  setup fall  hold rise  hold fall    (ps)
   slow       +12.84      +14.18      +1.01      +5.03
   typical     +7.88      +10.26      +0.63      +4.06
   fast        +4.00       +7.37      +0.40      +0.07

and to the hand-off's func SS model +13.47, +14.46, +0.96 and +4.83 ps.

Where the finished views go
===========================

The top's sign-off and the hand-off read the finished views. At the top,
on RL5's layout and SS parasitics, the finished model takes the worst setup
slack at a slice's ``evt_credit`` from 219.7 to 206.2 ps
(``u_slice7``) and the worst hold slack from 274.7 to 273.0 ps.

The top synthesized on the finished slow view (02:47) was byte for byte
RL5's netlist. Placed and routed on the finished views (02:47 to 02:51),
the top came out different throughout (its DEF, netlist and parasitics),
with +12.6 ps of setup and +9.0 ps of hold in the sign-off command's slack
group (``--only slack``, 02:53 to 02:57), against +8.2 and +10.1 ps on
RL5's layout. The other groups were not run on it. The top's synthesis and
layout therefore keep reading the views as written
(``*_written.lib``); rebuilt so (02:59 to 03:05), its DEF, netlist,
parasitics and database were byte for byte RL5's.

Check
=====

In a clean clone of ``b5fb774`` with RL5's slice netlist, parasitics and
stand-alone func SS constraints (03:06 to 03:07), make wrote the model,
found the four differences above and finished it. The comparison then
passed, and failed on the written model, as in RL5:

.. code-block:: text

   evt_credit   hold  core_clk   timer    100.78 ps  model    101.66 ps  gap    0.88 ps ( 0.87%)  pass
   evt_credit   setup core_clk   timer     83.62 ps  model     83.20 ps  gap   -0.42 ps (-0.50%)  pass
   Liberty comparison: 62 arcs compared, 0 failed, 0 figures and 0 ports not comparable, 0 ports without a path
   PASS  the func ss model of mpa_slice within 2% of its timing, with 0 items not comparable

   (the written model)
   FAIL  the func ss model of mpa_slice differs from its timing

The release run RL6 builds every model this way and compares all four.
