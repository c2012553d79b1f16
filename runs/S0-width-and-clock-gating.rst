==============================================
Slice datapath width and clock gates, S0 to S2
==============================================

The first synthesis of ``mpa_slice`` was made at each of the three values of
``DATAPATH_BYTES`` (8, 12 and 16), each from a copy of the package under
``build/flow/synth/``. Synthesis was flat, at the slow corner with LVT, RVT and
SLVT cells, against the slice's functional constraints, with every register
kept. S0 ran at about 00:29, S1 at 00:35 and S2 at 00:59, all on the working
tree of that day, before the commits that carry the slice's RTL and its
synthesis script.

Cause
=====

S0 showed that the width moves the cell count by about 7% only, and that the
slice came out at 2.6 to 2.8 times the 25,000 cells of the plan. The
registers are spread over the units as below (16 bytes).

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Unit
     - Registers
   * - ``u_ingress``
     - 8,180
   * - ``u_tokens``
     - 2,532
   * - ``u_packer``
     - 1,892
   * - ``u_lookup``
     - 1,401
   * - ``u_delineator``
     - 700
   * - ``u_crc``
     - 406
   * - each of the others
     - under 310

The register count alone did not explain the cells. About 14,700 of them were
AO32 cells that hold the value of a register with an enable, because no
register had a clock gate, and about 12,900 were inverters behind flops that
have only a QN output.

Fix
===

S1 let synthesis infer clock gates (``ICGx1_ASAP7_75t_R``, 8 to 64 bits a
gate), which are otherwise barred. Synthesis ties the gates' test enable low,
so scan insertion must join it to ``scan_en``. The RTL had changed between S0
and S1, so S1 is compared with a run of the same RTL without gates made at
00:34. Synthesis estimated that S1 met the period with no margin to spare. The
clock gates were adopted in ``tools/synth_mpa_slice.tcl``.

.. list-table:: Slice at 16 bytes, before and after the clock gates
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Without gates (00:34)
     - With gates (S1)
   * - Cells
     - 74,057
     - 45,247
   * - Registers
     - 17,753
     - 17,618
   * - Clock gates
     - 0
     - 285, for 16,855 bits
   * - Area, SRAMs included (um²)
     - 17,328
     - 14,740
   * - Share of the plan's 25,000 cells
     - 2.96
     - 1.8

S2 repeated the width trial with the gates, on the RTL as of about 00:53.

.. list-table:: Cell counts by width
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``DATAPATH_BYTES``
     - S0 cells
     - S2 cells
     - S2 area (um²)
   * - 8
     - 65,043
     - 41,344
     - 13,940
   * - 12
     - 69,396
     - 42,736
     - 14,195
   * - 16
     - 69,569
     - 44,212
     - 14,484

The areas include 6,475 um² of SRAMs from their Liberty. The package was left
at 16 bytes.

The top's own logic, with the slices and the PLL as boxes, came to 79,159 cells
and 47,388 registers in the same session as S0, against 16,000 cells in the plan
and the specification's ceiling of 32,000. The egress station FIFOs, 4,608-bit
entries in 20 copies, make up most of it.

Not checked
===========

Timing in these runs is synthesis's own estimate with ideal clocks, and no
equivalence check was run on these trial netlists. The slice at 45,247 cells is
still 1.8 times the plan's figure. The width was not chosen again from S2's
counts. By the rule that the specification gives for it, 12 bytes (42,736
cells, with the latency at its limit) comes nearer 25,000 cells than 16 bytes
(44,212 cells).
