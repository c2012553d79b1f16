==================================================================
F1: one streaming group across an FPDU boundary, 12:15 UTC
==================================================================

The testbench's small run gained a connection of 20-byte FPDUs in 1,416-byte
segments back to back, measured as in the single run. On the frozen RTL
(commit ``2902b65``) it gives 9.99 bytes per cycle, against 15.92 for the
single run's one-FPDU segments of the same length, both over the testbench's
windows from the first to the last beat taken.

Cause
=====

A streaming group carried the words of one FPDU. The delineator cut a group at
an FPDU boundary, sent the words before the cut and sent the rest in the next
cycle while the serialiser and the marker strip waited. A 20-byte FPDU is five
words, so four groups in every five held a boundary and took two cycles: eight
cycles for 80 bytes.

Fix
===

A group can now end one FPDU and begin the next. The smallest FPDU is longer
than a group, so a group holds one boundary at most. The delineator passes the
words after the cut, rotated so that the new header is word 0, with the group,
and takes its delineation state from that header. The CRC engine has a second
word step, which starts the new FPDU's CRC from the initial value, and its
result becomes the running CRC. The packer starts the next beat with the new
FPDU's ULPDU bytes. The cut still waits for the next cycle when the range ends
in the group, so that the new FPDU's partial beat does not meet the last beat
of the FPDU before, and when the new header's length or the marker after it
fails its check, so that the connection error is raised from a group at a
header as before.

The reference model's unit test now cuts a stream of 30 FPDUs of 20 bytes, at
three marker phases, into two segments at every word and checks every FPDU's
bytes, last flag, status and verdict. With one byte of each segment flipped on
its way to the model, the test fails.

Result
======

::

  FIGURE connection_bytes_per_cycle 13.16
  [tb 10592250] window: 920 beats, 56640 bytes in 4305 cycles
  Note: [FLOW-040] 47015 cells, 16589 of them registers, area 14906.2

Every testbench run and unit bench passed. The window took 0.67 output beats
per cycle, three beats for every four to five cycles: the egress credit loop,
not the stream, held the rate (run F2).

.. list-table:: Commit ``2902b65`` against ``867c673``, synthesis and placement at 4 threads
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - F1
   * - small, 20-byte FPDUs (bytes per cycle, window)
     - 9.99
     - 13.16
   * - single, workload (bytes per cycle, windows)
     - 15.92, 64.00
     - 15.92, 64.00
   * - First-beat latency (cycles)
     - 21
     - 21
   * - Synthesized cells, registers
     - 45,446, 16,319
     - 47,015, 16,589
   * - Synthesized area (um², SRAMs included)
     - 14,571.8
     - 14,906.2
   * - Placed standard cells
     - 53,319
     - 55,288
   * - Placed WNS, TNS (ps)
     - -44.64, -95.56
     - -108.13, -349.05
   * - Worst placed slack at the delineator, CRC engine, packer (ps)
     - +28.3, +44.7, +6.9
     - +54.0, +20.9, +33.1

The 270 new registers carry the second part from the delineator (136) and its
ULPDU bytes from the CRC engine (134). The worst placed paths of both layouts
end in the marker locator (``verdict_accept``), the serialiser's sequence
counter and the token queue, which this change does not touch. Their slack
moves by up to 63 ps from one placement to the next. The second multiplexer in
front of the running CRC cost that register about 24 ps.

The placement ran with the synthesis and placement threads at 4. SO5's record
gives 45,441 cells for the same RTL at 8 threads.

Not run
=======

No layout past placement, no sign-off check, no protocol model (the pipeline
model follows segments, not groups, so the change lies outside it) and no
four-state simulation (no reset changed).
