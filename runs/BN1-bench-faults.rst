==================================
Faults found by the testbench, BN1
==================================

The self-checking testbench of ``mpa_top`` runs eleven cases from the reference
model's generator and compares every beat and event with the model. Its runs
before 01:00 found three faults in the slice's RTL, each of which was fixed in
the RTL of the working tree of that day, before the commit that adds the slice.
BN1, at 01:00, then ran the sign-off command's bench and coverage checks on the
RTL of about 00:55 and passed both. The testbench runs used Verilator.

F1, a marker just after a header found inside a segment
=======================================================

A marker 4 or 8 bytes after a header that delineation had found inside the same
segment was taken as bad. A minimal case from the generator has connection 80
set up at 4096 with marker phase 24, and one in-order segment [4096,4228) with
an FPDU of length 14 at 4096, an FPDU of length 100 at 4116 and a marker at 4120
with FPDUPTR 4, which names 4116. By the specification's rule 7 and the marker
format under Stream format, this is no error. The RTL raised
CONN_ERROR_MARKER at 4120 and left the connection's later segments to
DROP_NOT_SETUP. Markers 12 bytes or more after the header passed. The delineator
was changed at about 00:40, and the minimal case and the markers run pass.

F2, a fold started with a tail length of zero
=============================================

When a block's trailing partial became entry 0 (rule 8, with no fold because
the block did not begin with a tail), the fold unit was still started, with a
tail length of 0. Its own assertion stopped the ooo run at 2,584 ns::

  mpa_crc32c_fold.sv:105: Assertion failed in ...u_slice6.u_writeback.u_fold.tail_length: fold tail length 0 is not 4 to 4096 in whole words

With assertions off, the ooo, errors and backpressure runs passed, so the
outputs were right and only the fold's start was wrong. With the RTL of about
00:50 the fault is no longer seen, and these runs pass with assertions on.

F3, a context still valid after a connection error
==================================================

After CONN_ERROR_MARKER or CONN_ERROR_LENGTH in an in-order segment, the events
came as expected, but a read of the connection afterwards still gave
CONN_INFO valid 1, and its next sequence had moved over the dropped segment::

  [tb 4723500] ERROR: read op: conn 1761 valid 1, expected 0

An error inside an out-of-order range cleared the bit as it should, so only the
in-order path was wrong. With the RTL of about 01:00 the fault is no longer
seen, and the markers run passes.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 16 42 42

   * - Fault
     - Before
     - After
   * - F1
     - markers, ooo, small, errors, backpressure and resets runs fail
     - pass, RTL of about 00:40
   * - F2
     - ooo, markers, backpressure and resets runs stop at the fold's assertion
     - pass with assertions on, RTL of about 00:50
   * - F3
     - markers run fails its read-back
     - pass, RTL of about 01:00

BN1 reported the bench at 15 of 15 items passed, and coverage at 98.3% of
lines and 97.9% of branches.

Not checked
===========

BN1 ran only the bench and coverage checks of the sign-off command. At that time
the testbench did not stop the reference clock, held ``scan_en`` and ``scan_in``
at 0, did not time the marker decision or the fold stalls in cycles, and sent no
segment longer than 4,096 bytes. The mutant checks that followed are in
`MU1-mutants.rst <MU1-mutants.rst>`_.
