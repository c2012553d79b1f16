==========================================
GC2: the slice's gated clock trees
==========================================

GC2 found why release 1.2's first layouts (RC3, RC4, RL9) missed the clock
insertion check, and laid the slice out again with three changes, then the
top on the new slice's views. The trials ran on 2026-12-27 from 12:28 to
13:00 UTC, each in a build folder of its own copied from the main build's
synthesis and placement; the changes were committed at ``8594ddd``, and
both levels were laid out again from the committed files in the main build
from 13:08 to 13:19 and recorded (RC5 and RC6).

Cause
=====

A stand-alone timing of RL9's routed slice (its sign-off run's SS
parasitics, the slice's functional constraints, every register clock pin,
the clock path traced back to the port) gave clock arrivals from 227.8 to
308.6 ps. By the cells on the way:

.. list-table::
   :header-rows: 1

   * - Registers
     - Clock gates on the way
     - Buffers on the way
     - Arrivals, ps
   * - 888 and 464
     - none
     - 8 and 9
     - 233.5 to 258.8, 259.3 to 274.4
   * - 1,460
     - one
     - 6
     - 227.8 to 258.3
   * - 7,732
     - one
     - 7
     - 241.6 to 275.3
   * - 5,798
     - one
     - 8
     - 259.8 to 295.1
   * - 252
     - one
     - 9
     - 284.1 to 308.6

The latest register of RL9's flat check, ``u_tokens.tokens[865]``, had
three of the clock-tree hook's repeaters on its way (about 27 ps each):
one on the trunk, one in front of its clock gate and one behind it. The
tree builder had balanced the tree to 33.4 ps before the hook; the hook then
put repeaters on 53 groups of pins whose long wires were over 50 ps of
transition, and those are not balanced against the rest. The wires were
long because the slice's clock gates stood where placement had left them,
often at one end of the 55 to 64 registers that each drives.

Changes
=======

- Each register clock gate of the slice moves to the mean position of the
  registers that it drives before the tree is built, and the placement is
  legalised (the step of trial GC1, whose patch
  ``runs/patches/GC1-centre-clock-gates.patch`` applies at ``74bfef1``; it
  stands in ``flow/hooks/cts_prepare.tcl`` from ``9891bee``).
- The slice's tree builder places its buffers at most 60 um apart
  (``tools/flow.mk``), so that it buffers the long wires itself and
  balances them.
- The slice's hold repair keeps 13 ps instead of 10
  (``flow/mpa_slice/config.mk``).
- Both levels' final setup ECO routes again any net whose wires the
  threshold swap dropped, and stops if one stays open
  (``flow/hooks/eco_rewire.tcl``): in trial C the swap of one scan mux
  left its output net without wires, and extraction stopped on it.

Trials
======

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Tree builder's latency
     - Repeated groups
     - Slice view's clock insertion
     - Flow's final setup and hold
   * - RL9
     - none
     - 234.3 to 267.7 ps
     - 53
     - 184.6 to 273.2 ps
     - +44.1 ps, +4.8 ps
   * - A
     - buffers at most 60 um apart
     - 243.4 to 271.3 ps
     - 13
     - 204.7 to 269.0 ps
     - +30.8 ps, -2.6 ps (an SRAM input, with the flow's 15 ps of extra SRAM margin)
   * - B
     - A, and the gates moved
     - 237.6 to 265.2 ps
     - 8
     - 196.0 to 250.5 ps
     - +18.4 ps, +4.0 ps
   * - C
     - B, and 13 ps of hold margin
     - 237.6 to 265.2 ps
     - 8
     - 196.0 to 250.5 ps
     - +28.7 ps, +8.0 ps

Trial B's routed slice, timed as RL9's above but on the flow's own
extraction, clocked its registers from 236.7 to 278.9 ps (42.2 ps of
spread against 80.8). Trials A and B ran with 7 threads, C with 8; C's
final DEF equals that of the main build from the committed files
(checksums compared).

Two top trials ran on trial B's slice timing views:

.. list-table::
   :header-rows: 1

   * - Trial
     - Top's change
     - Top's final setup and hold (flow)
     - Top's registers at SS (flat)
   * - T1
     - none
     - +46.5 ps, +6.5 ps
     - 500.4 to 548.3 ps
   * - T2
     - the top's trees bounded to 30 ps of skew, buffers at most 60 um apart
     - +35.0 ps, +5.7 ps
     - 501.3 to 557.7 ps

T2 spread the top's registers wider and lost setup, so the top's tree
stays as it was. The project's clock insertion check on T1's top with trial
C's slice netlist and parasitics (both with the same tree) read 548.3 ps of
insertion and 55.3 ps of skew at SS (493.1 to 548.3 ps), and 362.0 ps and
37.3 ps at FF.

Top hold margin
===============

The main build's first top on the committed slice (hold margin 7 ps, from
13:14 to 13:19) gave in the flow's final report setup +15.6 ps and hold
+4.5 ps, with 3,296 hold delay cells. The project's clock insertion check
read 566.6 ps and 83.4 ps of skew at SS (483.2 to 566.6 ps; latest a
column 0 ingress station register) and 382.8 ps and 64.9 ps at FF. Flat
timing in the functional mode read setup +36.2 ps at SS and hold +3.5 ps at
FF, on the path from the ``out_ready`` input to
``u_egress_port.u_skid.read_pointer``, under the 5 ps that release 1.1
kept. Its record run was stopped. The top's hold repair now keeps 10 ps
(``flow/mpa_top/config.mk``, ``8cae0d5``); the top laid out again from
14:00 to 14:06 gave setup +18.7 ps and hold +8.5 ps in the flow, with 4,028
hold delay cells.

Records
=======

Both levels, laid out from the committed files in the main build, were
recorded with ``--record``:

- RC5, the slice's whole sign-off run, from 13:14 to 13:50: SIGNOFF PASS,
  28 checks; setup +36.4 ps, hold +8.2 ps; static IR drop VDD 0.21%, VSS
  0.25%; clock slew 36.0 ps at TT; 20.52 mW; the census counts 57,506
  placed cells and 2,293 hold delay cells.
- RC6, the top's record groups (bench, size, placement, routing, power,
  slack, constrained, exceptions, sdc, clocks, electrical and crossings) on
  the slice's sign-off views, from 14:07 to 14:39: all twelve passed; setup
  +47.0 ps, hold +8.483 ps; 186.58 mW; the census counts 69,069 placed
  cells and 4,028 hold delay cells.

The project's clock insertion check on these layouts read 576.0 ps of
insertion and 90.7 ps of skew at SS (485.3 to 576.0 ps; latest the same
column 0 station register as above, 9.4 ps later than on the first top), and
389.1 ps and 67.1 ps at FF. Flat timing in the functional mode read setup
+48.2 ps and hold +4.1 ps at SS, from ``out_ready`` to
``u_egress_port.u_skid.count[1]``, and hold +8.1 ps at FF; in shift mode
hold +33.8 ps at SS.
