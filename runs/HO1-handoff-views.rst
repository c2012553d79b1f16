=====================================================
HO1: hand-off views, SDC read-back and model checks
=====================================================

``make handoff`` builds the views that chip integration receives into
``build/handoff``, one folder for ``mpa_slice``, ``mpa_top`` and
``core_pll``, each with a ``MANIFEST`` that names every file, what it is, the
make target that made it and the source commit. HO1 ran it on the signed-off
layouts of the last session, the slice of SO5 and the top of R22 with the
sign-off runs SO5 and TS3, between 12:17 and 13:15 UTC, with three threads.

What a level's folder holds
===========================

=========================  =====================================================
File                       Content
=========================  =====================================================
``<level>.gds``            the final GDS (the top's has the eight slices merged
                           in and the PLL as its abstract only)
``<level>.lef``            the abstract (see below for the top's)
``<level>.def``, ``.odb``  the final database, as DEF and as the router wrote it
``<level>.v``              the final netlist without fill, tap and decap cells
                           (tie cells stay, since they drive nets)
``<level>_physical.v``     the final netlist with every cell of the layout
``<level>_<c>.spef``       the sign-off run's extraction, at SS, TT and FF
``<level>_<m>_<c>.sdc``    stand-alone constraints of each mode and corner
``<level>_<m>_<c>.lib``    the timing model of each mode and corner
=========================  =====================================================

The slice's folder adds ``budgets.rst`` and ``mpa_slice_budgets.sdc`` (the
clock, port delays, drivers and loads of the functional mode at SS). The top's
folder adds ``flat_timing/``, the flat timing reports of both modes at SS and FF
with the list of netlists and parasitics that they read. The PLL's folder holds
its committed LEF and Liberty, and the top's sign-off configuration now compares
them (``[[rebuilt]]``) with a fresh run of their generator, which ``make
signoff`` makes before the top's run.

The parasitics are the sign-off run's own extraction, so the hand-off follows
``make signoff``. Each copy is made only after the DEF that the run read is
shown to be the one handed off, by its checksum in the run's ``report.json``.
The flow's own extraction put the slice's setup slack 7 ps from the sign-off
figure (46.4 against 53.5 ps at SS), too far for a 1 ps read-back. The sign-off
run writes one extraction under each corner's name, so the three SPEF files of
a level are the same file, and the corner comes from the libraries.

The top's abstract is written by OpenROAD from the final DEF with every used
layer obstructed, and ``scripts/block_lef.py`` then replaces its supply pins:
VDD and VSS on M9 and M8 where each stripe runs under a bump of the bump plan
(172 VDD and 170 VSS bumps, 516 and 680 pin shapes), AVDD and AVSS on the M9
stripes over the PLL and the PLL's own M8 straps, and the rest of the M8 and
M9 grid as obstructions. M1 to M7 are obstructed over the whole block.

Stand-alone constraints
=======================

The project's constraints count port delays from the mean clock arrival at the
registers, through a procedure of the sign-off installation. The hand-off SDC of
each mode and corner is the project's SDC read on the final DEF and the
sign-off parasitics in OpenROAD and written back with ``write_sdc``, so each
delay names its reference register and nothing is sourced. Two causes kept the
first attempts off the sign-off figures:

* Read from the netlist in OpenSTA alone, the SRAMs and slices were not known as
  macros and counted in the mean, which chose another reference register.
  Reading the DEF fixed it.
* In shift mode OpenSTA passes no clock edge through a clock gate whose test
  enable is held at 1, so the registers behind the slice's 262 and the top's 70
  gates had no clock arrival, the mean moved and their hold paths were lost
  (slice shift SS: setup 5663.2 against 5653.1 ps, hold 28.4 against 26.2 ps).
  The hand-off constraints hold each gate's test enable at 0, which leaves the
  gate to its functional enable, so the clock passes and the enable is
  checked. In functional mode that is the value ``scan_en`` gives anyway.

Read-back
=========

``make handoff-readback`` reads each hand-off SDC in a fresh OpenSTA session
with the hand-off netlist and parasitics (at the top, with the slices' and the
PLL's hand-off Liberty of the same mode and corner), and compares the worst
setup and hold slack with the figures in ``build/signoff/<level>/report.json``.
It fails where the report is missing, did not pass, lacks a figure, or where the
SDC sources a file or calls that procedure.

Every read-back equalled the sign-off figure to the printed 0.001 ps, in both
modes at all three corners (slack in ps, read back and in ``report.json``
alike):

.. list-table:: Read-back against SO5 and TS3
   :header-rows: 1
   :widths: 16 10 10 16 16 16 16

   * - Level
     - Mode
     - Corner
     - Setup
     - Hold
     - Setup gap
     - Hold gap
   * - slice
     - func
     - SS, TT, FF
     - 53.512, 148.255, 200.118
     - 26.227, 14.005, 3.569
     - 0.000
     - 0.000
   * - slice
     - shift
     - SS, TT, FF
     - 5653.066, 5750.080, 5801.261
     - 26.227, 14.005, 3.569
     - 0.000
     - 0.000
   * - top
     - func
     - SS, TT, FF
     - 26.572, 164.841, 230.767
     - 27.898, 17.470, 10.187
     - 0.000
     - 0.000
   * - top
     - shift
     - SS, TT, FF
     - 4708.629, 4791.357, 4837.161
     - 27.898, 17.470, 10.187
     - 0.000
     - 0.000

Before the two fixes above, the slice's shift mode read 5663.187 and 28.366 ps
at SS, and the top's 4748.116 and 48.123 ps.

Timing models
=============

The models are written by the router, a session for each mode and corner, from the
hand-off SDC without its driving cells and with no clock uncertainty, which is
the integrator's margin. A first trial wrote them with OpenSTA's
``write_timing_model``, which on the slice put the clock-to-output times 7 to
91 ps from the slice's own timing and the setup constraints 39 to 52 ps off:
its one clock-tree delay stands for every register's own latency. The router's
model of the same session came within 0.12%.

``make handoff-liberty`` compares each level's SS models of both modes with the
level's own timing. The sample is the first and last bit of every bus and every
single-bit port, less the clock ports, the ports held constant by the mode
(``scan_en``, ``test_mode``) and, at the top, the ports timed against the core
clock: that clock starts at the PLL's output inside the block, so no arc of a
model can refer to it, and those ports are listed in the log. Each sampled port
is timed with zero port delays twice, on the routed netlist with its parasitics
and the mode's constraints, and on the model alone with its clock propagated
and the level's global derates, which the model leaves to the instantiating
level. An input's setup and hold constraints and an output's latest and earliest
clock-to-output times must agree within 2% of the netlist's figure, or 1 ps
below 50 ps.

.. list-table:: Models against each level's own timing, SS
   :header-rows: 1
   :widths: 12 10 14 14 20 30

   * - Level
     - Mode
     - Arcs compared
     - Beyond 2%
     - Largest gap
     - Ports left out
   * - slice
     - func
     - 62
     - 0
     - 0.48 ps; 0.69% of the arcs over 50 ps
     - ``scan_en`` (held)
   * - slice
     - shift
     - 56
     - 0
     - 0.48 ps; 0.13%
     - ``scan_en`` (held); no path in either for ``evt_credit``,
       ``in_valid``, ``out_credit``
   * - top
     - func
     - 26
     - 5
     - 13.3 ps (``ahb_hwdata[0]`` hold)
     - ``scan_en``, ``test_mode`` (held); 21 core-clock ports; no path in
       either for ``ahb_haddr[31]``, ``ahb_htrans[0]`` (unread) and the
       fabric and reference resets
   * - top
     - shift
     - 16
     - 4
     - 505 ps (``fabric_rst_n`` hold)
     - as in func; no path in either for 9 ports

The slice's models pass. The top's fail: the hold constraints of
``ahb_hready``, ``ahb_hsel`` and ``ahb_htrans[1]`` are 6.1 ps above the
netlist's, ``ahb_hwdata[0]`` is 10.3 ps off in setup and 13.3 ps in hold,
and ``fabric_rst_n`` in shift mode is 157 ps off in setup and 505 ps in hold.
``fabric_rst_n`` is under the constraints' reset exceptions (``set_max_delay
-ignore_clock_latency`` and ``set_false_path -hold``), which a model's arcs
can't carry. The other gaps were not traced to a cause. The worst hold path
from ``ahb_hready`` ends at a register with an asynchronous set and reset
behind a scan multiplexer (``u_reg_block.u_ahb.address_word[1]``).

Failing inputs
==============

Each check was run once on a bad input, and each failed:

* The read-back of the slice's functional SS constraints with the maximum
  input delay of ``in_data[0]`` raised from 600 to 800 ps (``make
  handoff-readback-one LEVEL=mpa_slice STEM=func_ss READBACK_SDC=...``)::

      Read-back: mpa_slice func ss setup   -45.615 ps, sign-off    53.512 ps, gap -99.127 ps  FAIL
      FAIL  read-back of .../bad_port_delay.sdc is more than 1.0 ps from the sign-off run

* The read-back of the project's own ``flow/mpa_slice/func.sdc``, which is not
  stand-alone::

      FAIL  .../flow/mpa_slice/func.sdc line 28 needs something outside the file: source /opt/signoff/sdc.tcl

* The model comparison of the slice's functional SS timing with the FF model
  in place of the SS one (``LIBERTY_MODEL=...``): 61 of 62 arcs failed, such as
  ``evt_data[0]`` clock-to-output 238.6 against 425.1 ps.

* The sign-off run's ``rebuilt`` check with one value of the freshly built
  ``core_pll_ss.lib`` raised by 20% (``--only rebuilt``, its own ``--out``)::

      FAIL  rebuilt      3 of 4 items passed, 0 s
              fail views/core_pll_ss.lib: 1 entries differ from build/pll_views/core_pll_ss.lib:
              core_pll/clk_out/timing/cell_rise/values (63.552 against 76.2624)

  With the generator's own output it passed 4 of 4.

Times
=====

====================================================  ================  =========
Step (HO1, last session's layouts)                    Jobs              Time
====================================================  ================  =========
Constraints (OpenROAD) and models (the router), 24 files  2 side by side    12 min 11 s
Read-back, 12 sessions                                2 side by side    4 min 50 s
Model comparison, 4 levels and modes                  2 side by side    1 min 55 s
Flat timing, 4 sessions of one thread                 one at a time     about 43 min
``make -k -j3 handoff`` with every view up to date    3                 5 min 9 s
====================================================  ================  =========

A constraint session took about a minute on the slice and two and a half on the
top, a model from the router about 15 s on the slice, and the netlist with every cell
and the top's abstract under half a minute each. The flat timing ran with one
thread because the session had three. ``flat-timing-top`` takes
``HANDOFF_THREADS`` (3 by default) from ``make handoff``.

Failed or unchecked
===================

* ``make handoff`` fails on last session's build, on two counts. The top's
  models fail their comparison (above). The slice's GDS in the build
  (``6_final.gds`` and its copy in the views folder, written at 11:28) is not
  the file that SO5 and TS3 read, though its DEF is, so
  ``handoff-signed-layouts`` refuses it. The top's GDS is the one TS3 read. A
  whole ``make signoff`` on the rebuilt layouts makes both runs read the GDS
  that is handed off.
* The top's models carry no arc for its 21 sampled core-clock ports: the core
  clock starts at the PLL's output inside the block. Integration times those
  ports from the SDC, whose reference registers are fixed, on the netlist and
  parasitics.
* The hand-off SDC holds the clock gates' test enables at 0 (262 in the slice,
  70 at the top), which the project's constraints don't. A timer that passes the
  clock through a gate held open needs no such line.
* ``flat-timing-top`` reads the project's shift constraints in OpenSTA, so in
  shift mode it leaves the registers behind clock gates untimed too: its shift
  figures (setup 4745.5 ps at SS, hold 12.4 ps at FF) are not the whole design.
  It was run as it stands and not changed here.
* The top's LEF was read back into OpenROAD (951.696 by 314.82 um, 1443 pins,
  516 VDD and 680 VSS shapes, 1532 obstructions) but not used by a router or a
  chip-level check. The slice's LEF is the flow's abstract, with VDD and VSS on
  M6. The netlists with every cell were not simulated or compared by LVS.
* Make was told to take the layout files as up to date (``-o``), since they
  were copied from last session's build; the layout rules themselves did not
  run.
* Only SS models were compared; TT and FF models and the budgets SDC were not
  checked against anything.
