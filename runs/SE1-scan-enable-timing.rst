=========================
SE1: scan enable timing
=========================

``scan_en`` is held at 1 in shift mode and at 0 in functional mode, and the
layout constraints cut its paths, so the delay of its tree from the top's
port across the die and into every slice was timed in no run. When it
changes between shift and capture, a scan cell that sees it late takes the
wrong input on the first capture edge.

The check
=========

``make scan-enable-timing`` runs ``scripts/scan_enable_timing.tcl`` in sta at
the slow corner, once on the top read flat with its eight slices (the top's
final netlist and parasitics and the slice's for each copy, as flat timing
reads them) and once on the slice alone. Each run reads the shift
constraints of its level, removes the case analysis on ``scan_en`` and keeps
the port's input delay (40% of the 10 ns shift period, from the mean clock
arrival). It then times the port into every endpoint that it reaches: the
SE pin of every scan flop, D of every flop behind a scan multiplexer, the SE
pin of every clock gate and any pin of a lockup latch. The margin of an
endpoint is the timer's setup slack, that is the 6 ns left inside the port
less the arrival from the port and the endpoint's setup, with the clock
latency at the endpoint and the uncertainty counted.

The check fails on a scan flop, multiplexed flop or clock gate that
``scan_en`` does not reach, on a reached endpoint without a setup check, on a
negative margin, and on a missing file or an unread report.
``SCAN_ENABLE_PERIOD_PS`` gives a trial period, which moves the period and
the 40% outside with it. ``make signoff`` runs the check among the project's
own checks.

Results
=======

.. list-table:: Scan enable at SS, shift period 10 ns (``make scan-enable-timing``)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Endpoints
     - Top, flat
     - Top, worst margin
     - Slice alone
     - Slice, worst margin
   * - Scan flop SE
     - 149,875
     - 3,477.5 ps
     - 15,763
     - 5,520.0 ps
   * - Scan multiplexer
     - 5,024
     - 3,481.0 ps
     - 556
     - 5,502.9 ps
   * - Clock gate SE
     - 2,166
     - 3,724.8 ps
     - 262
     - 5,475.1 ps
   * - Lockup latch
     - 0
     -
     - 0
     -
   * - All
     - 157,065
     - 3,477.5 ps
     - 16,581
     - 5,475.1 ps

The worst endpoint of the top is ``u_egress_port.output_beat[520]`` (arrival
2,351.2 ps from the port, setup 64.2 ps). The tree reaches the far side of
the die in about 2.4 ns, which leaves 3.5 ns of the 6 ns budget. The port's
arrival is its 4 ns input delay after the core clock's mean arrival at the
registers. In the slice
alone the worst endpoints are clock gates (arrival 283.9 ps, setup 79.8 ps).
``scan_en`` reaches none of the top's three lockup latches, on D or on the
enable: their D is the chain and their enable the clock. The slice has no
lockup latch.

::

  Scan enable: 157065 endpoints reached, 539 s
  Scan enable: port arrival 4739.8 ps, 157065 paths timed, 721 s
  PASS  scan_en reaches 157065 endpoints of the top within the budget, worst margin 3477.5 ps
  Scan enable: port arrival 4242.4 ps, 16581 paths timed, 56 s
  PASS  scan_en reaches 16581 endpoints of the slice within the budget, worst margin 5475.1 ps

Seen to fail
============

``make scan-enable-timing SCAN_ENABLE_LEVELS=slice SCAN_ENABLE_PERIOD_PS=800``
times the slice at a trial period of 800 ps, which leaves 480 ps inside the
port. It failed as it should, and make stopped with an error:

::

  Scan enable: period 800 ps, 480 ps inside the port, design read in 38 s
  Scan enable: worst clock gate SE: arrival 283.9 ps, setup 79.8 ps, margin -44.9 ps at clockgate$_62/SE
  FAIL  93 endpoints of scan_en miss the 480 ps budget, the worst by 44.9 ps

No run was made with a netlist in which ``scan_en`` is cut, so the failure on
an unreached scan cell or clock gate has not been seen.

What failed or went unchecked
=============================

The check times a change of ``scan_en`` against the shift clocks at 10 ns,
as the shift constraints give them. It does not time the change against
functional clock periods, and it runs at the slow corner only. Hold of
``scan_en`` is not checked. The figures above are from the run with the flat
checks' clock gate copies of the libraries (SC1), which took 13 minutes on
one thread, 9 of them to read the flat design. An earlier run with the kit's
libraries gave margins 4.7 to 5.1 ps larger, as the mean clock arrival that
the port's delay counts from moved.
