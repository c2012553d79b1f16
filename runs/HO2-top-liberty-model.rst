==============================================
HO2: the top's timing model against its timing
==============================================

HO1 left the top's SS models outside the 2% rule in both modes. HO2 read the
model's arcs and the timer's paths side by side for each failing port, found
three causes, and reran the comparison on HO1's hand-off views (the layouts
of SO5 and TS3). The constraints of the top were rebuilt too, because they
read the slice's model, and came out the same files as HO1's.

Causes and fixes
================

Joint input timing in the model writer
--------------------------------------

The hold gaps of ``ahb_hready``, ``ahb_hsel`` and ``ahb_htrans[1]`` (6.14 ps
each) and both gaps of ``ahb_hwdata[0]`` come from the model writer. The three
hold paths share ``_056170_`` (AND4) and ``rebuffer23260`` and end in an AO32
(``_056176_`` for ``ahb_hready``, entered at B2). The model writer by default
times the inputs of such a gate as switching together, and its delay report
for that arc showed the correction: 5.65 ps off the early delay (37.05 against
42.70 ps in the timer). The setup path of ``ahb_hwdata[0]`` ends in
``_056644_``, an AO32 whose A2 and A3 share one net, where the writer added
10.15 ps to the late delay (63.67 against 53.52 ps). The hold path of
``ahb_hwdata[0]`` (13.34 ps) was not traced, and closed with the same setting.
The sign-off timer times each input alone, and the read-back equals its
figures, so the model now does the same. The writer's setting is in
``tools/handoff_model.tcl``, which ``make`` passes to
``scripts/handoff_liberty.tcl``. With it, the five arcs came within 0.22 ps.

The slice's functional SS model moved by less than 0.4 ps: its minimum period
from 916.30 to 915.90 ps, and a few port tables by under 0.3 ps.

Exceptions set against ordinary arcs
------------------------------------

In shift mode ``fabric_rst_n`` reaches registers of all three clocks. Towards
the core and reference clocks it crosses the synchronisers, which the
constraints bound with ``set_max_delay -ignore_clock_latency`` of one shift
period and exclude from hold. The comparison took the port's worst slack over
every clock, so its timer figures (setup 510.21 ps, hold 9.97 ps) were the
data delay under that bound and the fabric clock's hold. The model carries the
same crossing as ordinary arcs against ``ref_clk`` with the clock latency in
them (setup 221.86 ps, hold 513.22 ps), and no Liberty arc can carry the
exception.

The comparison now times each input against each clock. A figure whose worst
path is under ``set_max_delay``, or that has a setup path but no hold check
in the constraints, is listed as not comparable with the reason and counted.
``fabric_rst_n`` against the fabric clock compares (setup 352.11 against
352.02 ps, hold 9.97 against 10.01 ps). In functional mode ``fabric_rst_n``
and ``ref_rst_n``, which HO1 listed as without a path, are found by the
search towards each clock and listed the same way.

Shift-mode core ports left out
------------------------------

In shift mode the core clock is ``ref_clk`` passed through the PLL's bypass
(``create_generated_clock -divide_by 1`` from the port), and the model carries
the core ports against ``ref_clk``. The comparison had left them out as timed
against a clock made inside the level. It now compares a clock passed on
undivided from a port as that port's clock. The zero port delays of both steps
are set against ``ref_clk``. A first trial set them against ``core_clk`` in the
timer, and every core port came out 147.8 ps off in setup and 174.2 ps in hold.
A delay against ``core_clk`` starts after that clock's source latency from
``ref_clk``, so the offset is taken to be that latency, late and early. It was
not measured on its own.

Cell list
---------

In a fresh build folder the flow could not list the standard cells, because
its work folder did not exist. The comparison then ran on black boxes, and its
timer step still wrote a table. The make include now makes that folder first,
and stops any hand-off session whose cell list is empty.

Results
=======

Both modes at SS, comparison of the models rebuilt in HO2 (``make
handoff-liberty-one`` for each level and mode):

.. list-table:: Models against each level's own timing, SS
   :header-rows: 1
   :widths: 10 8 18 14 20 30

   * - Level
     - Mode
     - Arcs compared (HO1)
     - Beyond 2%
     - Largest gap
     - Not comparable
   * - top
     - func
     - 26 (26)
     - 0 (5)
     - 0.28 ps (13.3 ps)
     - 21 core-clock ports, 10 reset figures
   * - top
     - shift
     - 58 (16)
     - 0 (4)
     - 3.29 ps, 0.33% (505 ps)
     - ``fabric_rst_n`` setup and hold against ``ref_clk``
   * - slice
     - func
     - 62 (62)
     - 0 (0)
     - 0.48 ps (0.48 ps)
     -
   * - slice
     - shift
     - 56 (56)
     - 0 (0)
     - 0.48 ps (0.48 ps)
     -

Ports without a path in the netlist nor the model are listed as before: at
the top ``ahb_haddr[31]`` and ``ahb_htrans[0]`` in functional mode and nine
AHB inputs in shift mode, in the slice three in shift mode. The largest gaps in
shift mode are on the core outputs, where the model's earliest time is about
3 ps later and its latest about 3 ps earlier than the timer's. Lines from the
top's comparison in functional mode::

    ahb_hwdata[0]                hold  fabric_clk timer    -60.72 ps  model    -60.91 ps  gap   -0.19 ps (-0.31%)  pass
    fabric_rst_n                 hold  fabric_clk not comparable: no hold check in the constraints (a false path), which an arc can't carry
    in_data[0]                   all   core_clk   not comparable: timed against a clock that starts inside the level, which no arc can refer to
  Liberty comparison: 26 arcs compared, 0 failed, 10 figures and 21 ports not comparable, 2 ports without a path
  PASS  the func ss model of mpa_top within 2% of its timing, with 31 items not comparable

and from shift mode::

    fabric_rst_n                 setup ref_clk    not comparable: bounded by set_max_delay, which a check arc can't carry
  Liberty comparison: 58 arcs compared, 0 failed, 2 figures and 0 ports not comparable, 9 ports without a path

The top's constraints, rebuilt after the slice's models, gave the sign-off
figures in the session that writes them (26.572 and 27.898 ps in functional
mode at SS), and the SS files of both modes and the functional FF file are
the same bytes as HO1's. The read-back of both SS files equalled TS3's setup
and hold to 0.000 ps.

The shift-mode constraints have since changed on the main line: the three
clocks are timed as one, the crossings' maximum delays are gone, and the hold
from ``fabric_rst_n`` to the core clock is cut. Those constraints were read on
the same layout (a constraint session, a model and both comparison steps,
outside make), and the comparison passed with 59 arcs and one figure not
comparable, the hold of ``fabric_rst_n`` against ``ref_clk``. ``fabric_rst_n``
against ``ref_clk`` now compares in setup. The layout, built for the earlier
constraints, misses hold by 426.6 ps under them, which the comparison doesn't
judge.

What the model can't carry
==========================

The top's models give no arc for the ports of the functional core clock,
which starts at ``u_pll/clk_out`` inside the block. You time those ports from
the stand-alone constraints, ``mpa_top_func_<corner>.sdc``, whose port delays
name their reference register, on the hand-off netlist and parasitics, or with
the port budgets of the integration notes. This is a known weakness of the
hand-off.

Two ways to give those ports arcs were considered. A model was written with the
core clock generated from ``ref_clk`` through the PLL (``-multiply_by 10``) in
place of the clock on ``clk_out``. The writer then gave ``in_data[0]`` a hold
arc of 510.35 ps and a setup arc of -234.34 ps against ``ref_clk``. Those arcs
count the PLL's bypass arc as latency, which the locked PLL doesn't add, and a
timer checks them against the 10 ns reference cycle instead of the 1 ns core
cycle, so the model was not kept. A model with the core clock on a pin of its
own would need a clock pin that the block doesn't have, and was not tried.

The resets' crossings and their exceptions are also outside the models. In
functional mode the models carry ``fabric_rst_n`` and ``ref_rst_n`` as
ordinary setup arcs against ``fabric_clk`` and ``ref_clk`` (and no hold
arcs), and in shift mode ``fabric_rst_n`` towards ``ref_clk`` as ordinary
setup and hold arcs, all with the clock latency in them. No exception that an integrator adds on
the model's pins removes that latency, so time the reset ports from the
stand-alone constraints too.

Failing input
=============

The comparison was run once with HO1's functional SS model of the top, which
was written with joint input timing (``LIBERTY_MODEL=...``), and failed on the
five arcs that HO1 reported::

    ahb_hwdata[0]                hold  fabric_clk timer    -60.72 ps  model    -47.38 ps  gap   13.34 ps (21.97%)  FAIL
  Liberty comparison: 26 arcs compared, 5 failed, 10 figures and 21 ports not comparable, 2 ports without a path
  FAIL  the func ss model of mpa_top differs from its timing

The same comparison with an empty cell list on the command line
(``HANDOFF_CELLS_ss=``) stopped before any session::

  handoff: the flow listed no standard cells for ss

Failed or unchecked
===================

* ``make handoff-liberty`` compares the SS models only. The FF models were
  compared once by hand (``handoff-liberty-one STEM=func_ff`` and
  ``shift_ff``) and passed at both levels, the top with 26 and 58 arcs and the
  same items not comparable, largest gap 1.98 ps (``scan_out[67]``, 0.32%).
  The TT models were not compared.
* The read-back ran for the top at SS in both modes. The slice's read-back and
  the top's at TT and FF were not rerun.
* Outputs are still compared over all clocks together, not clock by clock,
  against the clock of their port delays.
* A clock is compared as a port's clock only where it is generated from that
  port undivided. Any other generated clock counts as made inside the level.
* The model writer leaves out exceptions given with ``-through`` or ``-to``
  pins, such as the lock's ``set_max_delay -through u_pll/lock`` and the
  shift-mode false hold to the core crossing's payload flops. The comparison
  lists a figure as not comparable only where the exception covers the whole
  clock. A partial one would show as a gap, with the model the tighter.
* The top's sign-off reads the slice's views from the flow, which are written
  with the writer's default joint input timing. The hand-off slice models were
  not compared with them.
* The make targets ``handoff-liberty`` and ``make handoff`` were not run,
  since they would rebuild the layouts. Each comparison ran as
  ``handoff-liberty-one``, and the models and constraints as their own files,
  with the layout files marked up to date (``-o``).
