=====================================================
TR1: per-connection rates from the traces, 19:20 UTC
=====================================================

TR1 ran the testbench's ``single`` and ``small`` runs on the RTL of
``a73e9f2``, whose RTL, testbench and generated cases are those of release
1.2 (``ca63636``), on 2026-12-27. Each ran in the simulator as the
testbench's make target runs it (seed 1, reference clock 10 ns, width 16),
with the plusarg ``+trace`` added, which prints each segment as the bench
begins to offer it, at the clock edge that took the bench's previous beat. Both ended with ``BENCH PASS``. The trace is
not part of make; its logs were kept in the build folder only.

The specification (Throughput) defines the per-connection rate as the bytes
of ``n`` segments over the cycles between the first beats of the first and
of the ``n + 1``\ th segment, with no stall, in steady state. The
testbench's ``FIGURE`` lines divide the bytes of a window's segments by the
cycles from its first to its last beat taken, both included. Both figures
are given below.

Short in-order segments
=======================

Each of the three windows holds the 121st to the 360th of 360 in-order
segments of one connection, one beat each. The bench printed the same
window lines in TR1 as in RL10's gate-level runs of the slice's sign-off:

.. code-block:: text

   FIGURE short_segment_48_bytes_per_cycle 12.04
   window: 240 beats, 11520 bytes in 957 cycles
   FIGURE short_segment_32_bytes_per_cycle 8.03
   window: 240 beats, 7680 bytes in 957 cycles
   FIGURE short_segment_44_bytes_per_cycle 11.03
   window: 240 beats, 10560 bytes in 957 cycles

A window of 957 cycles, first and last cycle included, puts 956 cycles
between the first beats of its first and its 240th segment: 239 segments
at 4 cycles each, one in-order decision a segment. As the specification
defines the rate that is 239 x 48 / 956 = 12.00 bytes per cycle at 48
bytes, 8.00 at 32 and 11.00 at 44. The window figures divide the bytes of
240 segments by 957 cycles, which hold 239 decisions and one cycle, so they
read 12.04, 8.03 and 11.03.

The trace agrees. Over the 239 intervals from the 121st to the 360th
segment the bench's offers were 4 cycles apart 235 times and 3 and 5
cycles apart twice each at 48 bytes, and 4 cycles apart 231 times and 3
and 5 cycles apart four times each at 32 and at 44 bytes; every run sums to
956 cycles. Until the ingress buffer had filled, after about 72 segments,
the offers were a cycle apart.

Release 1.1's window figures in DF1 (11.10 at 48 bytes, 10.15 at 44) were
printed without their window lines. 11,520 bytes give 11.10 only over a
window of 1,038 cycles, and 10,560 bytes give 10.15 only over 1,040, so the
first beats of those windows' first and 240th segments were 1,037 and
1,039 cycles apart: 11.06 and 10.12 bytes per cycle. These two figures are
worked from DF1's rounded figures, not from a trace.

1,416-byte segments
===================

The bench offers a segment at the edge that took the previous segment's last
beat, so the offers below are spaced as the segments' last beats were
taken.

- ``single``, one FPDU a segment: after 22, 23, 23 and 92 cycles, every
  offer from the 6th segment to the 48th followed the previous by 89 cycles;
  the 39 segments from the 9th take 3,471 cycles, 15.91 bytes per cycle.
  The window, segments 9 to 48, reads 15.92 (56,640 bytes in 3,557 cycles).
- ``small``, 20-byte FPDUs: of the offers from the 10th segment to the
  48th, 32 followed the previous by 89 cycles and 7 by 90, so the 39
  segments from the 9th take 3,478 cycles, 15.88 bytes per cycle. The window reads 15.89 (56,640 bytes in
  3,564 cycles). F3 counted 7 segments of the same window whose last group
  also begins an FPDU, which takes one more cycle; whether the 90-cycle
  intervals are those segments was not checked.

What changed
============

The README's targets table and the release notes give the rates above as
the specification defines them, each with its window figure named as one.
The design review's case 7, the run table and the records F1 to F3 and RL1
name their figures as window figures. The testbench, its generated cases
and ``runs/signoff.csv`` are unchanged; the record still holds the benches'
window figures under their ``bench_`` names.
