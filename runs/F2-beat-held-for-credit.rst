======================================================
F2: a beat held for an egress credit, 12:19 UTC
======================================================

After F1 the connection of 20-byte FPDUs in the small run took 0.67 output
beats per cycle. Each FPDU gives a beat of 14 bytes, so 16 bytes per cycle
needs 0.8.

Cause
=====

The slice has three egress credits. A beat loaded into the output register at
edge ``t`` returns its credit to the slice's counter at edge ``t + 3``, and the
stream then stopped for every cycle in which the counter read zero, whether or
not the next group had a beat to send. Every stall also took a group out of
the stream, so the slice sent three beats in four to five cycles.

Fix
===

The stream no longer stops when the credits run out. A beat that finds no
credit goes into the packer's held register, and the stream stops only when
the next group could find no place for its beats: a held beat without a credit,
or a beat being assembled with more than 48 bytes (only such a group can give
two beats) while either the held register is taken or no credit is left. A
held beat is sent with the next credit, in the same cycle as a new beat goes
into the held register.

Placement first stopped in the scan stitch, which did not know the clock
inverter (CKINVDCx20) that placement's repair had put into the scan enable's
tree. The stitch script now counts clock inverters, and looks for a flop's
scan multiplexer behind any buffer between the two.

Result
======

::

  FIGURE connection_bytes_per_cycle 14.98
  small          BENCH PASS      0.9 s

Every testbench run and unit bench passed. With the stop for a two-beat group
taken out of the RTL, the ooo and markers runs failed on their first long
FPDU (``beat mismatch ... offset 128 count 2``), so the testbench covers that
rule.

.. list-table:: F1 (``867c673``) against F2 (``7559747``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - F1
     - F2
   * - small, 20-byte FPDUs (bytes per cycle, window)
     - 13.16
     - 14.98
   * - single, workload (windows), first-beat latency
     - 15.92, 64.00, 21
     - 15.92, 64.00, 21
   * - Synthesized cells
     - 47,015
     - 47,830
   * - Placed standard cells
     - 55,288
     - 56,004
   * - Placed WNS, TNS (ps)
     - -108.13, -349.05
     - -48.70, -179.11
   * - Worst placed slack at the delineator, CRC engine, packer (ps)
     - +54.0, +20.9, +33.1
     - +66.8, +17.5, -1.5

The rate now sits at the credit loop's limit: a credit comes back four edges
after its beat, so three credits give three beats in four cycles, 0.75 per
cycle, about 15 bytes per cycle for this traffic. The plan at ``fbe3e7b``
limited the per-connection rate to FPDUs of 24 bytes and longer. That sentence
was withdrawn in F3, because the specification's rate holds for every FPDU.

Not run
=======

No layout past placement, no sign-off check, no protocol model and no
four-state simulation.
