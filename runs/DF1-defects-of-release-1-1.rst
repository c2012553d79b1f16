=====================================
DF1: defects of release 1.1 and tests
=====================================

Eight faults of release 1.1's function were found in simulation of the RTL of
``7ff3975`` at ``DATAPATH_BYTES`` 16 and 12. Each was mended at its cause, and
each has a test in the project's own testbench that fails on the RTL of
``7ff3975`` and passes on the mended RTL. The design review gives each failing
case (cases 18 to 25); this record gives the runs. The runs were made on
2026-12-27 between 06:40 and 08:00 UTC.

Faults, mends and tests
=======================

.. list-table::
   :header-rows: 1
   :widths: 5 22 22 25 26

   * - Case
     - Cause
     - Mend (commit)
     - Test
     - Result on ``7ff3975``
   * - 18
     - The marker fetch's row offset from the oldest unread row had 6 bits
       and wrapped 64 rows on
     - first row and row step passed apart, distance in 7 bits
       (``0dfe737``)
     - markers run: a range behind three 40-beat segments of another
       connection, marker 0 to 508 bytes in; ooo run: six losses behind 92
       beats
     - ``unexpected event: conn 19 code 6 info 16629`` (DROP_NOT_DELINEABLE)
       for every marker in beats 6 to 8
   * - 19
     - the CRC field's bytes were reversed before the compare
     - field word taken in stream order (``14b098d``); model and cases
       (``aa6c651``)
     - every run; errors run: an FPDU whose CRC32c is 0x8A9136AA, with its
       field ``aa 36 91 8a`` and reversed, whole and as a folded tail
     - ``got ... status 2`` on good FPDUs; every run failed
   * - 20
     - beats taken after a core reset before a first beat made buffer rows
       that no descriptor counted
     - such beats are discarded at the ingress port (``553c342``)
     - resets run, step 30: core resets of 8 to 28 ns after 2 to 20 beats of
       a 24-beat segment, beat held through the reset, then a new set-up
     - ``unexpected event: conn 1945 code 12 info 32759``
       (CONN_ERROR_LENGTH)
   * - 21
     - the fabric reset cleared each crossing's answering side at any phase
       of its clock
     - own domain's reset and a synchroniser of the fabric reset
       (``22e2d04``)
     - register crossing bench (``make reg-crossing``): 82 fabric resets at
       every phase of issue, waiting and acknowledge
     - 234 errors, the first ``reference side: issue changed to 0 0.200 ns
       after a reference clock edge``
   * - 22
     - a tear-down wrote the context as a set-up
     - read, then write back with valid 0 (``753f737``)
     - regs run: tear-down after CONN_SEQ and the phase field are changed,
       then all three fields read
     - ``next sequence 1306355910 phase 452 valid 0, expected 394736284
       phase 352 valid 0``
   * - 23
     - the misalignment check left out the next sequence
     - its low bits compared with the phase (``bc04914``)
     - regs run: set-up two bytes off a header, then FPDUs and ranges on the
       phase
     - ``unexpected beat: conn 410``
   * - 24
     - a forwarded segment waited for a write-back
     - issued during a write-back (``26bfe2a``)
     - single run (48 and 32 bytes) and small run (44 bytes): 360 segments,
       the last 240 measured against a minimum rate
     - 48 bytes: ``11.10 bytes per cycle, below the minimum of 11.90``;
       44 bytes: 10.15 against 10.90; 32 bytes (width 12 only): 7.40
       against 7.90
   * - 25
     - the controller's core enable fell on a reference edge while the core
       clock ran
     - hold request through a core-clock synchroniser; core reset requested
       in the Hold step's last cycle (``2041273``)
     - pll run, step 31: PLL_CTRL changes with all three outputs at 1, each
       first fall checked against the core clock edges seen at the ports
     - ``in_ready/out_valid/evt_valid fell -0.500 ns from the nearest core
       clock edge``

On the mended RTL every one of the eleven runs, the CRC, slice, top, column
release, register crossing and reference model benches and both lints passed
(``make sim``, ``make units``, ``make lint-slice lint-top`` on ``737a0ab``).
The rate windows read 12.04 (48 bytes), 8.03 (32 bytes) and 11.03 (44 bytes)
bytes per cycle at width 16. The eleven runs were also built by hand at width
12, and passed.

Two faults of the project's own checks were mended on the way. The slice's
unit bench and lint had not built since the SRAM wrappers gained their clock
gate, because their file list lacked the gate's wrapper (``14a4bff``). The
top's unit bench drove random ``first`` bits and expected every beat after a
core reset, which the mend of case 20 rightly discards (``79a694f``).

Constraints and sign-off configuration
======================================

The crossing-reset AND gates are gone, so the test-mode reset proof checks 9
kept cells by name instead of 13. The sign-off configuration lists the fabric
reset's two new synchronisers and the PLL controller's hold request as
synchroniser crossings, and its waiver from ``fabric_rst_n`` now names only
the fabric domain's registers. Shift mode lost its hold-only exception from
``fabric_rst_n`` into the core clock, which no longer reaches a core-clock
clear.

Trial layouts before the release run, from the same sources:

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - L1
     - slice to GDS, sign-off ``--only slack,size,placement,routing,power,constrained,exceptions``
     - setup +33.8 ps, hold +6.9 ps, 47,144 synthesized and 56,557 placed
       cells; power failed only because its workload ran the cases with
       big-endian CRC fields, which were regenerated afterwards
   * - L2
     - top to GDS on the flow's slice views, sign-off ``--only`` every
       logic and timing group but bench, power, ir, drc and lvs
     - size, structure, placement, equiv, crossings (11 of 11), rtl,
       parasitics, electrical, slack and corners passed; stopped before
       sdc, clocks, constrained and exceptions ended, for the record runs
   * - L2
     - test-mode reset proof on the synthesized and final netlists
     - PASS, with the 9 kept reset and lock gates

What was not checked
====================

* The tear of case 21 cannot be shown in zero-delay simulation. The bench
  checks the property that prevents it, and its torn-write and lost-request
  outcomes are seen only through two planted faults.
* Case 20 is exercised with ``core_rst_n`` alone, not with a held segment
  across a PLL change, a loss of lock or the reference reset.
* Case 25's check learns the core clock from the outputs' edges and judges
  only each output's first fall after the write.
* The rate windows allow 1% below 4 cycles a segment, so a fifth cycle on
  fewer than about 1 in 30 segments would pass.
* The model recomputes each CRC from the stored bytes, so only the
  testbench's fold cases check the RTL's complete-tail residue.
